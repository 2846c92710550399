from dataclasses import dataclass, field, replace

# formats, planes, modes
D24S8 = 0
D24X8 = 1
D32F = 2
D32F_S8X24 = 3
FORMATS = (D24S8, D24X8, D32F, D32F_S8X24)

PLANE_DEPTH = 0
PLANE_STENCIL = 1

MODE_CLEAR = 0
MODE_DELTA8 = 1
MODE_DELTA16 = 2
MODE_RAW = 3
MODES = (MODE_CLEAR, MODE_DELTA8, MODE_DELTA16, MODE_RAW)

FILL_CLEAR = 0
FILL_DELTA8 = 1
FILL_DELTA16 = 2
FILL_RAW32 = 3
FILL_RAW64 = 4

# sizing
OUTSTANDING_MISSES = 12
QUEUE_DEPTH = 2 * OUTSTANDING_MISSES
REFILL_CREDITS = 8
TAG_SLOTS = 16
SLICES = 4
VIEWS = 8
COUNTERS = 8
SLICE_REQUEST_ENTRIES = 4
SLICE_RETURN_ENTRIES = 5
META_ID = 0x80

HIT_LATENCY = 7
MASK32 = 0xFFFFFFFF

# view kinds for conflict counting
KIND_DEPTH = "depth"
KIND_PACKED_STENCIL = "packed_stencil"
KIND_SEPARATE_STENCIL = "separate_stencil"
VIEW_KINDS = (KIND_DEPTH, KIND_PACKED_STENCIL, KIND_SEPARATE_STENCIL)


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# texel positions

def block_of(x, y):
    return (y >> 1) * 2 + (x >> 2)


def index_in_block(x, y):
    return (y & 1) * 4 + (x & 3)


def stream_index(x, y):
    return block_of(x, y) * 8 + index_in_block(x, y)


def texel_at(n):
    block, i = divmod(n, 8)
    x = (block & 1) * 4 + (i & 3)
    y = (block >> 1) * 2 + (i >> 2)
    return x, y


# request and return words

@dataclass(frozen=True)
class Request:
    tag: int
    view: int
    tile: int
    offsets: tuple
    mask: int


def pack_request(tag, view, tile, offsets, mask):
    word = tag & 0x3FF
    word |= (view & 7) << 10
    word |= (tile & 0xFFFFFF) << 16
    for i, (x, y) in enumerate(offsets):
        word |= (((y & 7) << 3) | (x & 7)) << (40 + 6 * i)
    word |= (mask & 0xF) << 64
    return word


def unpack_request(word):
    offsets = []
    for i in range(4):
        offset = bits(word, 40 + 6 * i, 6)
        offsets.append((offset & 7, offset >> 3))
    return Request(
        tag=bits(word, 0, 10),
        view=bits(word, 10, 3),
        tile=bits(word, 16, 24),
        offsets=tuple(offsets),
        mask=bits(word, 64, 4),
    )


def pack_return(texels):
    data = 0
    for i, texel in enumerate(texels):
        data |= (texel & MASK32) << (32 * i)
    return data


# descriptors and APB registers

@dataclass(frozen=True)
class Descriptor:
    format: int = D24S8
    plane: int = PLANE_DEPTH
    depth_base: int = 0
    meta_base: int = 0
    depth_clear: int = 0
    stencil_clear: int = 0

    def words(self):
        return (
            (self.format & 3) | ((self.plane & 1) << 2),
            self.depth_base & 0xFFFFFE00,
            self.meta_base & MASK32,
            self.depth_clear & MASK32,
            self.stencil_clear & 0xFF,
        )


def descriptor_from_words(config, depth_base, meta_base, depth_clear, stencil_clear):
    return Descriptor(
        format=config & 3,
        plane=(config >> 2) & 1,
        depth_base=depth_base & 0xFFFFFE00,
        meta_base=meta_base & MASK32,
        depth_clear=depth_clear & MASK32,
        stencil_clear=stencil_clear & 0xFF,
    )


STAGE_BASE = 0x100
COMMIT = 0x114
CONTROL = 0x200
STATUS = 0x204
COUNTER_BASE = 0x300

COUNTER_QUADS_ACCEPTED = 0
COUNTER_QUADS_RETURNED = 1
COUNTER_TILE_HITS = 2
COUNTER_TILE_MISSES = 3
COUNTER_JOINS = 4
COUNTER_META_MISSES = 5
COUNTER_BEATS_DROPPED = 6
COUNTER_CONTENTION = 7


def decode_apb_address(paddr):
    """Returns (name, index, writable, readable) or None for an unmapped address."""
    address = paddr & 0xFFC
    if address < 0x100:
        view, word = divmod(address, 0x20)
        if word <= 0x10:
            return ("DESC", view * 8 + word // 4, False, True)
        return None
    if STAGE_BASE <= address <= STAGE_BASE + 0x10:
        return ("STAGE", (address - STAGE_BASE) // 4, True, True)
    if address == COMMIT:
        return ("COMMIT", 0, True, False)
    if address == CONTROL:
        return ("CONTROL", 0, True, True)
    if address == STATUS:
        return ("STATUS", 0, False, True)
    if COUNTER_BASE <= address < COUNTER_BASE + 4 * COUNTERS:
        return ("COUNTER", (address - COUNTER_BASE) // 4, False, True)
    return None


STAGE_MASKS = (0x7, 0xFFFFFE00, MASK32, MASK32, 0xFF)


@dataclass
class Registers:
    descriptors: list = field(default_factory=lambda: [Descriptor() for _ in range(VIEWS)])
    staging: list = field(default_factory=lambda: [0, 0, 0, 0, 0])
    counters: list = field(default_factory=lambda: [0] * COUNTERS)
    invalidate_pending: bool = False
    drain_pending: bool = False

    def write(self, paddr, pwdata, core_in_reset=False):
        """APB write with any drain it starts taken as done. Returns pslverr."""
        if core_in_reset:
            return 1
        decoded = decode_apb_address(paddr)
        if decoded is None or not decoded[2]:
            return 1
        name, index, _, _ = decoded
        if name == "STAGE":
            self.staging[index] = pwdata & STAGE_MASKS[index]
        elif name == "COMMIT":
            self.descriptors[pwdata & 7] = descriptor_from_words(*self.staging)
        return 0

    def read(self, paddr, core_in_reset=False, idle=True):
        """Returns (prdata, pslverr)."""
        if core_in_reset:
            return 0, 1
        decoded = decode_apb_address(paddr)
        if decoded is None or not decoded[3]:
            return 0, 1
        name, index, _, _ = decoded
        if name == "DESC":
            return self.descriptors[index // 8].words()[index % 8], 0
        if name == "STAGE":
            return self.staging[index], 0
        if name == "CONTROL":
            return int(self.invalidate_pending), 0
        if name == "STATUS":
            return int(idle) | (int(self.drain_pending) << 1), 0
        if name == "COUNTER":
            return self.counters[index] & MASK32, 0
        return 0, 1

    def core_reset(self):
        self.counters = [0] * COUNTERS
        self.invalidate_pending = False
        self.drain_pending = False

    def apb_reset(self):
        self.descriptors = [Descriptor() for _ in range(VIEWS)]
        self.staging = [0, 0, 0, 0, 0]


# addresses and routing

def tile_size(format):
    return 512 if format == D32F_S8X24 else 256


def tile_address(descriptor, tile):
    return ((descriptor.depth_base & 0xFFFFFE00) + tile * tile_size(descriptor.format)) & MASK32


def tile_key(address):
    return address >> 8


def slice_of(tile):
    return tile & 3


def meta_byte_address(descriptor, tile):
    return (descriptor.meta_base + (tile >> 1)) & MASK32


def meta_group(descriptor, tile):
    return meta_byte_address(descriptor, tile) >> 2


def meta_set(group):
    return group & 0xFF


def meta_tag(group):
    return group >> 8


def meta_sram_word(group, word32):
    return (meta_tag(group) << 32) | (word32 & MASK32)


def meta_fetch(group):
    """Refill request of a metadata miss: (beat address, beat count, id) and the word taken from the beat."""
    return (group >> 3, 1, META_ID), group & 7


def meta_nibble(byte, tile):
    return (byte >> (4 * (tile & 1))) & 0xF


def tile_fill_id(slice_number, entry):
    if not 0 <= entry < OUTSTANDING_MISSES:
        raise ValueError(f"miss entry {entry} out of range")
    return ((slice_number & 3) << 4) | entry


def pack_refill_request(beat_address, count, refill_id):
    return (beat_address & 0x7FFFFFF) | ((count & 0x1F) << 27) | ((refill_id & 0xFF) << 32)


def unpack_refill_request(word):
    return bits(word, 0, 27), bits(word, 27, 5), bits(word, 32, 8)


# surface memory: a dict of bytes (absent bytes read zero) or a callable

class Memory:
    def __init__(self, source=None):
        self.source = {} if source is None else source

    def byte(self, address):
        address &= MASK32
        if callable(self.source):
            return self.source(address) & 0xFF
        return self.source.get(address, 0) & 0xFF

    def beat(self, beat_address):
        base = (beat_address & 0x7FFFFFF) << 5
        value = 0
        for k in range(32):
            value |= self.byte(base + k) << (8 * k)
        return value

    def word32(self, address):
        return sum(self.byte(address + k) << (8 * k) for k in range(4))


def beat_bytes(beat):
    return [(beat >> (8 * k)) & 0xFF for k in range(32)]


# fill rules

@dataclass(frozen=True)
class FillCommand:
    kind: int
    separate: bool
    depth24: bool
    replace_depth: bool
    replace_stencil: bool
    depth_clear: int
    stencil_clear: int


FILL_BEATS = {FILL_CLEAR: 0, FILL_DELTA8: 3, FILL_DELTA16: 5, FILL_RAW32: 8, FILL_RAW64: 16}


def fill_command(format, mode, stencil_flag, depth_clear=0, stencil_clear=0):
    """The top's fill command for one tile miss (the fill table)."""
    separate = format == D32F_S8X24
    depth24 = format in (D24S8, D24X8)
    raw_kind = FILL_RAW64 if separate else FILL_RAW32
    delta_kind = FILL_DELTA8 if mode == MODE_DELTA8 else FILL_DELTA16
    flag = bool(stencil_flag)

    if format == D24S8:
        if mode == MODE_CLEAR:
            kind, replace_depth, replace_stencil = (FILL_CLEAR if flag else FILL_RAW32), True, flag
        elif mode == MODE_RAW:
            kind, replace_depth, replace_stencil = FILL_RAW32, False, flag
        else:
            kind, replace_depth, replace_stencil = delta_kind, False, flag
    elif format in (D24X8, D32F):
        if mode == MODE_CLEAR:
            kind, replace_depth, replace_stencil = FILL_CLEAR, True, False
        elif mode == MODE_RAW:
            kind, replace_depth, replace_stencil = FILL_RAW32, False, False
        else:
            kind, replace_depth, replace_stencil = delta_kind, False, False
    else:
        if mode == MODE_CLEAR:
            kind, replace_depth, replace_stencil = (FILL_CLEAR if flag else FILL_RAW64), True, flag
        elif mode == MODE_RAW:
            kind, replace_depth, replace_stencil = FILL_RAW64, False, flag
        elif flag:
            kind, replace_depth, replace_stencil = delta_kind, False, True
        else:
            # a writer never stores this pair, so the tile is read as raw
            kind, replace_depth, replace_stencil = FILL_RAW64, False, False

    return FillCommand(
        kind=kind,
        separate=separate,
        depth24=depth24,
        replace_depth=replace_depth,
        replace_stencil=replace_stencil,
        depth_clear=depth_clear & MASK32,
        stencil_clear=stencil_clear & 0xFF,
    )


def fill_beats(command):
    return FILL_BEATS[command.kind]


def fetched_words(command, beats):
    """Words and stencil bytes in stream order before replacement."""
    words = [0] * 64
    stencil = [0] * 64

    if command.kind == FILL_RAW32:
        for n in range(64):
            words[n] = bits(beats[n // 8], 32 * (n % 8), 32)
    elif command.kind == FILL_RAW64:
        for n in range(64):
            block, i = divmod(n, 8)
            texel = bits(beats[2 * block + (i >> 2)], 64 * (i & 3), 64)
            words[n] = texel & MASK32
            stencil[n] = bits(texel, 32, 8)
    elif command.kind in (FILL_DELTA8, FILL_DELTA16):
        width = 8 if command.kind == FILL_DELTA8 else 16
        base = beats[0] & MASK32
        stream = 0
        for k, beat in enumerate(beats[1:]):
            stream |= beat << (256 * k)
        for n in range(64):
            words[n] = (base + bits(stream, width * n, width)) & MASK32

    return words, stencil


def apply_replacements(command, words, stencil):
    depth_mask = 0x00FFFFFF if command.depth24 else MASK32
    formed = []
    for word in words:
        if command.replace_depth:
            word = (word & ~depth_mask & MASK32) | (command.depth_clear & depth_mask)
        if command.replace_stencil and not command.separate:
            word = (word & 0x00FFFFFF) | (command.stencil_clear << 24)
        formed.append(word)
    if command.separate and command.replace_stencil:
        stencil = [command.stencil_clear] * 64
    elif not command.separate:
        stencil = [0] * 64
    return formed, list(stencil)


def form_tile(command, beats):
    """The 64 depth-bank words and (separate planes) 64 stencil bytes of a filled tile, in stream order."""
    expected = fill_beats(command)
    if len(beats) != expected:
        raise ValueError(f"fill kind {command.kind} takes {expected} beats, got {len(beats)}")
    words, stencil = fetched_words(command, beats)
    return apply_replacements(command, words, stencil)


def tile_beats(memory, address, count):
    first = (address & MASK32) >> 5
    return [memory.beat((first + k) & 0x7FFFFFF) for k in range(count)]


def tile_refill_request(descriptor, tile, command, slice_number, entry):
    return pack_refill_request(
        tile_address(descriptor, tile) >> 5,
        fill_beats(command),
        tile_fill_id(slice_number, entry),
    )


# encoders, the writer's side, for tests and testbench stimulus

def encode_raw32(words):
    beats = [0] * 8
    for n, word in enumerate(words):
        beats[n // 8] |= (word & MASK32) << (32 * (n % 8))
    return beats


def encode_raw64(words, stencil, upper=None):
    beats = [0] * 16
    for n in range(64):
        block, i = divmod(n, 8)
        texel = (words[n] & MASK32) | ((stencil[n] & 0xFF) << 32)
        if upper is not None:
            texel |= (upper[n] & 0xFFFFFF) << 40
        beats[2 * block + (i >> 2)] |= texel << (64 * (i & 3))
    return beats


def encode_delta(base, deltas, width):
    beats = [base & MASK32]
    stream = 0
    for n, delta in enumerate(deltas):
        stream |= (delta & ((1 << width) - 1)) << (width * n)
    for k in range(width // 4):
        beats.append(bits(stream, 256 * k, 256))
    return beats


def beats_to_memory(beats, address, memory_dict):
    for k, beat in enumerate(beats):
        for j, value in enumerate(beat_bytes(beat)):
            memory_dict[(address + 32 * k + j) & MASK32] = value


# slice storage layout

def depth_location(slot, x, y):
    """(bank, row, lane) of a texel's word in the depth banks."""
    return 2 * (y & 1) + (x & 1), 8 * slot + block_of(x, y), (x >> 1) & 1


def stencil_location(slot, x, y):
    """(row, byte) of a texel's stencil in the stencil bank."""
    return 8 * slot + block_of(x, y), index_in_block(x, y)


def bank_image(slot, words, stencil=None):
    """Bank contents of a filled tile: {(bank, row): 64-bit word}, stencil bank as bank 'S'."""
    image = {}
    for n in range(64):
        x, y = texel_at(n)
        bank, row, lane = depth_location(slot, x, y)
        image[(bank, row)] = image.get((bank, row), 0) | ((words[n] & MASK32) << (32 * lane))
    if stencil is not None:
        for n in range(64):
            x, y = texel_at(n)
            row, byte = stencil_location(slot, x, y)
            image[("S", row)] = image.get(("S", row), 0) | ((stencil[n] & 0xFF) << (8 * byte))
    return image


def land_raw32_beat(slot, index, beat):
    """Bank writes of one raw 32-bit beat, before replacement."""
    writes = {}
    for bank in range(4):
        value = 0
        for lane in range(2):
            i = (bank >> 1) * 4 + lane * 2 + (bank & 1)
            value |= bits(beat, 32 * i, 32) << (32 * lane)
        writes[(bank, 8 * slot + index)] = value
    return writes


def land_raw64_beat(slot, index, beat):
    """Depth bank writes of one raw 64-bit beat and its four stencil bytes."""
    block, half = divmod(index, 2)
    writes = {}
    stencil_bytes = []
    for x0 in range(2):
        value = 0
        for lane in range(2):
            texel = bits(beat, 64 * (lane * 2 + x0), 64)
            value |= (texel & MASK32) << (32 * lane)
        writes[(2 * half + x0, 8 * slot + block)] = value
    for column in range(4):
        stencil_bytes.append(bits(beat, 64 * column + 32, 8))
    return writes, stencil_bytes


def land_compressed_beat(slot, index, beat):
    return {(bank, 8 * slot + index): bits(beat, 64 * bank, 64) for bank in range(4)}


def gather_compressed_beats(slot, image, count):
    """The decoder's view: rows 8s..8s+count-1 read back into beats."""
    beats = []
    for index in range(count):
        beat = 0
        for bank in range(4):
            beat |= image[(bank, 8 * slot + index)] << (64 * bank)
        beats.append(beat)
    return beats


# conversion

def d24_to_fp32(d):
    d &= 0xFFFFFF
    if d == 0:
        return 0x00000000
    if d == 0xFFFFFF:
        return 0x3F800000
    lz = 24 - d.bit_length()
    mantissa = ((d << lz) + 1) & 0x7FFFFF
    return ((126 - lz) << 23) | mantissa


def view_kind(format, plane):
    if plane == PLANE_DEPTH:
        return KIND_DEPTH
    if format == D32F_S8X24:
        return KIND_SEPARATE_STENCIL
    return KIND_PACKED_STENCIL


def convert(format, plane, word, stencil_byte=0):
    if plane == PLANE_STENCIL:
        if format == D32F_S8X24:
            return stencil_byte & 0xFF
        return (word >> 24) & 0xFF
    if format in (D24S8, D24X8):
        return d24_to_fp32(word & 0xFFFFFF)
    return word & MASK32


# expected returns

def tile_metadata(memory, descriptor, tile):
    nibble = meta_nibble(memory.byte(meta_byte_address(descriptor, tile)), tile)
    return nibble & 3, (nibble >> 2) & 1


def filled_tile(memory, descriptor, tile):
    mode, flag = tile_metadata(memory, descriptor, tile)
    command = fill_command(descriptor.format, mode, flag, descriptor.depth_clear, descriptor.stencil_clear)
    beats = tile_beats(memory, tile_address(descriptor, tile), fill_beats(command))
    return form_tile(command, beats)


def expected_texels(memory, descriptor, request):
    words, stencil = filled_tile(memory, descriptor, request.tile)
    texels = []
    for i, (x, y) in enumerate(request.offsets):
        if not (request.mask >> i) & 1:
            texels.append(0)
            continue
        n = stream_index(x, y)
        texels.append(convert(descriptor.format, descriptor.plane, words[n], stencil[n]))
    return texels


def expected_return(memory, descriptors, request_word):
    """(ret_tag, ret_data) for a request, with static memory and metadata since the tile was filled."""
    request = unpack_request(request_word)
    texels = expected_texels(memory, descriptors[request.view], request)
    return request.tag, pack_return(texels)


# conflicts and hit timing

def reads_needed(offsets, mask, kind):
    """Read cycles in stage 3: the most distinct rows that one macro must give. At least one."""
    rows = {}
    for i, (x, y) in enumerate(offsets):
        if not (mask >> i) & 1:
            continue
        if kind == KIND_SEPARATE_STENCIL:
            macro = "S"
        else:
            macro = 2 * (y & 1) + (x & 1)
        rows.setdefault(macro, set()).add(block_of(x, y))
    if not rows:
        return 1
    return max(len(r) for r in rows.values())


def contention_cycles(offsets, mask, kind):
    return reads_needed(offsets, mask, kind) - 1


def hit_latency(offsets, mask, kind):
    """Request handshake edge to return handshake edge for a hit, with ret_ready high and nothing else stalling."""
    return HIT_LATENCY + contention_cycles(offsets, mask, kind)


def footprint(x, y):
    return ((x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1))


def all_footprints():
    return [(x, y) for y in range(7) for x in range(7)]


def footprint_rate(kind, footprints=None):
    """Quads per 1,000 cycles when one slice serves the given 2x2 footprints back to back."""
    footprints = all_footprints() if footprints is None else footprints
    cycles = sum(reads_needed(footprint(x, y), 0xF, kind) for x, y in footprints)
    return 1000 * len(footprints) / cycles


# order rules

def lookup_outcome(valid, pending, entry_free, queue_full, completes_now=False, victim_free=True):
    """What stage 3 does with a looked-up request."""
    if pending:
        if completes_now:
            return "hold_then_hit"
        return "stall" if queue_full else "join"
    if valid:
        return "hit"
    # a miss takes a miss entry, a queue entry and a victim in one cycle
    if not entry_free or queue_full or not victim_free:
        return "stall"
    return "miss"


def victim_allowed(slot, pending_slots, queued_slots):
    return slot not in pending_slots and slot not in queued_slots


def beat_outcome(refill_id, outstanding_ids, core_in_reset=False):
    if core_in_reset:
        return "drop"
    if refill_id in outstanding_ids:
        return "forward"
    return "drop_count"


def returns_ordered(first_request, second_request):
    """Returns of any two requests may leave in either order, so match them by tag."""
    return False


def descriptor_seen(accepted_before_drain, old, new):
    """A request accepted before a commit's drain starts uses the old descriptor, every later one the new."""
    return old if accepted_before_drain else new


def apb_outcome(write, paddr, core_in_reset):
    """(pslverr, takes_effect) of an APB transfer that does not overlap a change of reset."""
    if core_in_reset:
        return 1, False
    decoded = decode_apb_address(paddr)
    if decoded is None:
        return 1, False
    allowed = decoded[2] if write else decoded[3]
    return (0, True) if allowed else (1, False)


def apb_overlap_outcome(acknowledged_first, core_acted):
    """(pslverr, takes_effect) of an APB transfer that overlaps the assertion of core_rst_n."""
    if acknowledged_first:
        return 0, True
    return 1, core_acted


class RefillCredits:
    def __init__(self):
        self.count = REFILL_CREDITS

    def can_send(self):
        return self.count > 0

    def send(self):
        if self.count == 0:
            raise RuntimeError("refill request without a credit")
        self.count -= 1

    def credit(self):
        if self.count == REFILL_CREDITS:
            raise RuntimeError("credit returned that was never taken")
        self.count += 1

    def reset(self):
        self.count = REFILL_CREDITS


class BeatOrderChecker:
    """The L1's obligations on the refill return: in-order beats, no interleave."""

    def __init__(self):
        self.expected = {}
        self.received = {}
        self.open_id = None

    def request(self, word):
        _, count, refill_id = unpack_refill_request(word)
        if refill_id in self.expected:
            raise RuntimeError(f"id {refill_id:#x} reused while outstanding")
        self.expected[refill_id] = count
        self.received[refill_id] = 0

    def beat(self, refill_id):
        if refill_id not in self.expected:
            return "drop_count"
        if self.open_id is not None and self.open_id != refill_id:
            raise RuntimeError(f"beat of {refill_id:#x} interleaves {self.open_id:#x}")
        index = self.received[refill_id]
        self.received[refill_id] += 1
        self.open_id = refill_id
        if self.received[refill_id] == self.expected[refill_id]:
            del self.expected[refill_id]
            del self.received[refill_id]
            self.open_id = None
        return index

    def reset(self):
        self.__init__()
