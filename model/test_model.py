import random
from fractions import Fraction
from multiprocessing import Pool

import pytest

import dsv_model as m

D24_MAX = (1 << 24) - 1
CHUNK = 1 << 20


def fp32_nearest_even(value):
    if value == 0:
        return 0
    p, q = value.numerator, value.denominator
    exponent = p.bit_length() - q.bit_length()
    if (p << max(0, -exponent)) < (q << max(0, exponent)):
        exponent -= 1
    shift = 23 - exponent
    if shift >= 0:
        p <<= shift
    else:
        q <<= -shift
    significand, remainder = divmod(p, q)
    if 2 * remainder > q or (2 * remainder == q and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    return ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def d24_mismatches(start):
    return [
        d
        for d in range(start, min(start + CHUNK, 1 << 24))
        if m.d24_to_fp32(d) != fp32_nearest_even(Fraction(d, D24_MAX))
    ]


# conversion

def test_reference_rounding():
    assert fp32_nearest_even(Fraction(1, 3)) == 0x3EAAAAAB
    assert fp32_nearest_even(Fraction(1, 10)) == 0x3DCCCCCD
    assert fp32_nearest_even(Fraction(1)) == 0x3F800000
    assert fp32_nearest_even(1 + Fraction(1, 1 << 24)) == 0x3F800000
    assert fp32_nearest_even(1 + Fraction(3, 1 << 24)) == 0x3F800002
    assert fp32_nearest_even(Fraction((1 << 24) - 1, 1 << 24)) == 0x3F7FFFFF


def test_d24_edges():
    edges = {0, 1, 2, 3, D24_MAX, D24_MAX - 1, 0x800000, 0x7FFFFF, 0x800001, 0xAAAAAA, 0x555555}
    edges |= {1 << k for k in range(24)} | {(1 << k) - 1 for k in range(1, 25)} | {(1 << k) + 1 for k in range(24)}
    for d in edges:
        assert m.d24_to_fp32(d) == fp32_nearest_even(Fraction(d, D24_MAX)), hex(d)
    assert m.d24_to_fp32(0) == 0
    assert m.d24_to_fp32(D24_MAX) == 0x3F800000


def test_d24_guard_bit_is_one():
    rng = random.Random(7)
    for d in [1, 2, 0x800000, D24_MAX - 1] + [rng.randrange(1, D24_MAX) for _ in range(2000)]:
        lz = 24 - d.bit_length()
        scaled = Fraction(d, D24_MAX) * (1 << (24 + lz))
        significand = scaled.numerator // scaled.denominator
        assert significand == d << lz
        remainder = scaled - significand
        assert Fraction(1, 2) < remainder < 1


def test_d24_exhaustive():
    with Pool(4) as pool:
        mismatches = [d for part in pool.map(d24_mismatches, range(0, 1 << 24, CHUNK)) for d in part]
    assert mismatches == []


def test_conversion_by_view():
    word = 0xA5123456
    assert m.convert(m.D24S8, m.PLANE_DEPTH, word) == m.d24_to_fp32(0x123456)
    assert m.convert(m.D24X8, m.PLANE_DEPTH, word) == m.d24_to_fp32(0x123456)
    assert m.convert(m.D32F, m.PLANE_DEPTH, word) == word
    assert m.convert(m.D32F_S8X24, m.PLANE_DEPTH, word, 0x3C) == word
    for fmt in (m.D24S8, m.D24X8, m.D32F):
        assert m.convert(fmt, m.PLANE_STENCIL, word, 0x3C) == 0xA5
    assert m.convert(m.D32F_S8X24, m.PLANE_STENCIL, word, 0x3C) == 0x3C


# layouts

def test_request_round_trip():
    rng = random.Random(1)
    for _ in range(500):
        offsets = tuple((rng.randrange(8), rng.randrange(8)) for _ in range(4))
        tag, view, tile, mask = rng.randrange(1024), rng.randrange(8), rng.randrange(1 << 24), rng.randrange(16)
        word = m.pack_request(tag, view, tile, offsets, mask)
        assert word >> 68 == 0
        assert m.unpack_request(word) == m.Request(tag, view, tile, offsets, mask)
    assert m.unpack_request(m.pack_request(1, 2, 3, ((0, 0),) * 4, 1) | (0xFFF << 100)).tag == 1


def test_texel_numbering():
    seen = set()
    for n in range(64):
        x, y = m.texel_at(n)
        assert m.stream_index(x, y) == n
        seen.add((x, y))
    assert len(seen) == 64


@pytest.mark.parametrize("slot", [0, 5, 15])
def test_bank_locations_cover_slot(slot):
    depth = set()
    stencil = set()
    for y in range(8):
        for x in range(8):
            bank, row, lane = m.depth_location(slot, x, y)
            assert 8 * slot <= row < 8 * slot + 8
            depth.add((bank, row, lane))
            stencil.add(m.stencil_location(slot, x, y))
    assert len(depth) == 64
    assert len(stencil) == 64


def random_words(rng, count=64, width=32):
    return [rng.randrange(1 << width) for _ in range(count)]


def no_replacement(kind, separate=False):
    return m.FillCommand(kind, separate, False, False, False, 0, 0)


def test_raw32_round_trip():
    rng = random.Random(2)
    for slot in (0, 9, 15):
        words = random_words(rng)
        beats = m.encode_raw32(words)
        formed, _ = m.form_tile(no_replacement(m.FILL_RAW32), beats)
        assert formed == words
        image = {}
        for index, beat in enumerate(beats):
            image.update(m.land_raw32_beat(slot, index, beat))
        assert image == m.bank_image(slot, words)


def test_raw64_round_trip():
    rng = random.Random(3)
    for slot in (0, 6, 15):
        words = random_words(rng)
        stencil = random_words(rng, width=8)
        beats = m.encode_raw64(words, stencil, upper=random_words(rng, width=24))
        formed, formed_stencil = m.form_tile(no_replacement(m.FILL_RAW64, separate=True), beats)
        assert formed == words
        assert formed_stencil == stencil
        image = {}
        for block in range(8):
            low_writes, low_bytes = m.land_raw64_beat(slot, 2 * block, beats[2 * block])
            high_writes, high_bytes = m.land_raw64_beat(slot, 2 * block + 1, beats[2 * block + 1])
            image.update(low_writes)
            image.update(high_writes)
            paired = low_bytes + high_bytes
            image[("S", 8 * slot + block)] = sum(b << (8 * i) for i, b in enumerate(paired))
        assert image == m.bank_image(slot, words, stencil)


@pytest.mark.parametrize("width", [8, 16])
def test_compressed_round_trip(width):
    rng = random.Random(width)
    kind = m.FILL_DELTA8 if width == 8 else m.FILL_DELTA16
    for slot in (0, 15):
        base = rng.randrange(1 << 32)
        deltas = random_words(rng, width=width)
        beats = m.encode_delta(base, deltas, width)
        assert len(beats) == (3 if width == 8 else 5)
        image = {}
        for index, beat in enumerate(beats):
            writes = m.land_compressed_beat(slot, index, beat)
            assert all(8 * slot <= row < 8 * slot + 8 for _, row in writes)
            image.update(writes)
        gathered = m.gather_compressed_beats(slot, image, len(beats))
        assert gathered == beats
        formed, _ = m.form_tile(no_replacement(kind), gathered)
        assert formed == [(base + delta) & m.MASK32 for delta in deltas]


def test_delta_wraps():
    beats = m.encode_delta(0xFFFFFFF0, [0x20] * 64, 8)
    formed, _ = m.form_tile(no_replacement(m.FILL_DELTA8), beats)
    assert formed == [0x10] * 64


def test_metadata_addressing():
    rng = random.Random(4)
    for _ in range(300):
        desc = m.Descriptor(meta_base=rng.randrange(1 << 32))
        tile = rng.randrange(1 << 24)
        byte_address = m.meta_byte_address(desc, tile)
        group = m.meta_group(desc, tile)
        (beat_address, count, refill_id), word_index = m.meta_fetch(group)
        assert (count, refill_id) == (1, m.META_ID)
        assert beat_address == byte_address >> 5
        assert word_index * 4 + (byte_address & 3) == byte_address & 31
        assert m.meta_sram_word(group, 0) >> 54 == 0
        assert m.meta_set(group) | (m.meta_tag(group) << 8) == group
    assert m.meta_nibble(0xB4, 6) == 0x4
    assert m.meta_nibble(0xB4, 7) == 0xB


def test_tile_address_and_routing():
    desc = m.Descriptor(format=m.D32F_S8X24, depth_base=0xFFFFFE00 | 0x1FF)
    assert m.tile_address(desc, 0) == 0xFFFFFE00
    assert m.tile_address(desc, 1) == 0
    assert m.tile_key(m.tile_address(m.Descriptor(depth_base=0x12345600), 3)) == 0x123459
    assert [m.slice_of(t) for t in range(6)] == [0, 1, 2, 3, 0, 1]
    assert m.tile_fill_id(3, 7) == 0x37
    word = m.pack_refill_request(0x5ABCDEF, 16, 0x80)
    assert m.unpack_refill_request(word) == (0x5ABCDEF, 16, 0x80)
    assert word >> 40 == 0


# fill table

FILL_TABLE = [
    # format, mode, flag, kind, replace_depth, replace_stencil
    (m.D24S8, m.MODE_CLEAR, 1, m.FILL_CLEAR, True, True),
    (m.D24S8, m.MODE_CLEAR, 0, m.FILL_RAW32, True, False),
    (m.D24S8, m.MODE_DELTA8, 0, m.FILL_DELTA8, False, False),
    (m.D24S8, m.MODE_DELTA8, 1, m.FILL_DELTA8, False, True),
    (m.D24S8, m.MODE_DELTA16, 0, m.FILL_DELTA16, False, False),
    (m.D24S8, m.MODE_DELTA16, 1, m.FILL_DELTA16, False, True),
    (m.D24S8, m.MODE_RAW, 0, m.FILL_RAW32, False, False),
    (m.D24S8, m.MODE_RAW, 1, m.FILL_RAW32, False, True),
    (m.D24X8, m.MODE_CLEAR, 0, m.FILL_CLEAR, True, False),
    (m.D24X8, m.MODE_CLEAR, 1, m.FILL_CLEAR, True, False),
    (m.D24X8, m.MODE_DELTA8, 0, m.FILL_DELTA8, False, False),
    (m.D24X8, m.MODE_DELTA8, 1, m.FILL_DELTA8, False, False),
    (m.D24X8, m.MODE_DELTA16, 0, m.FILL_DELTA16, False, False),
    (m.D24X8, m.MODE_DELTA16, 1, m.FILL_DELTA16, False, False),
    (m.D24X8, m.MODE_RAW, 0, m.FILL_RAW32, False, False),
    (m.D24X8, m.MODE_RAW, 1, m.FILL_RAW32, False, False),
    (m.D32F, m.MODE_CLEAR, 0, m.FILL_CLEAR, True, False),
    (m.D32F, m.MODE_CLEAR, 1, m.FILL_CLEAR, True, False),
    (m.D32F, m.MODE_DELTA8, 0, m.FILL_DELTA8, False, False),
    (m.D32F, m.MODE_DELTA8, 1, m.FILL_DELTA8, False, False),
    (m.D32F, m.MODE_DELTA16, 0, m.FILL_DELTA16, False, False),
    (m.D32F, m.MODE_DELTA16, 1, m.FILL_DELTA16, False, False),
    (m.D32F, m.MODE_RAW, 0, m.FILL_RAW32, False, False),
    (m.D32F, m.MODE_RAW, 1, m.FILL_RAW32, False, False),
    (m.D32F_S8X24, m.MODE_CLEAR, 1, m.FILL_CLEAR, True, True),
    (m.D32F_S8X24, m.MODE_CLEAR, 0, m.FILL_RAW64, True, False),
    (m.D32F_S8X24, m.MODE_DELTA8, 1, m.FILL_DELTA8, False, True),
    (m.D32F_S8X24, m.MODE_DELTA16, 1, m.FILL_DELTA16, False, True),
    (m.D32F_S8X24, m.MODE_DELTA8, 0, m.FILL_RAW64, False, False),
    (m.D32F_S8X24, m.MODE_DELTA16, 0, m.FILL_RAW64, False, False),
    (m.D32F_S8X24, m.MODE_RAW, 0, m.FILL_RAW64, False, False),
    (m.D32F_S8X24, m.MODE_RAW, 1, m.FILL_RAW64, False, True),
]

DEPTH_CLEAR = 0x3EC0FFEE
STENCIL_CLEAR = 0x5A


@pytest.mark.parametrize("fmt, mode, flag, kind, replace_depth, replace_stencil", FILL_TABLE)
def test_fill_table_command(fmt, mode, flag, kind, replace_depth, replace_stencil):
    command = m.fill_command(fmt, mode, flag, DEPTH_CLEAR, STENCIL_CLEAR)
    assert command.kind == kind
    assert (command.replace_depth, command.replace_stencil) == (replace_depth, replace_stencil)
    assert command.separate == (fmt == m.D32F_S8X24)
    assert command.depth24 == (fmt in (m.D24S8, m.D24X8))


def test_fill_table_covers_every_input():
    listed = {(fmt, mode, flag) for fmt, mode, flag, *_ in FILL_TABLE}
    assert listed == {(fmt, mode, flag) for fmt in m.FORMATS for mode in m.MODES for flag in (0, 1)}
    assert len(FILL_TABLE) == 32


def test_metadata_reserved_bit_ignored():
    desc = m.Descriptor(meta_base=0x100)
    assert m.tile_metadata(m.Memory({0x101: 0xE6}), desc, 2) == (m.MODE_DELTA16, 1)
    assert m.tile_metadata(m.Memory({0x101: 0xE6}), desc, 3) == (m.MODE_DELTA16, 1)
    assert m.tile_metadata(m.Memory({0x101: 0x62}), desc, 3) == (m.MODE_DELTA16, 1)


def stored_beats(fmt, kind, rng):
    words = random_words(rng)
    stencil = random_words(rng, width=8)
    if kind == m.FILL_RAW32:
        return m.encode_raw32(words), words, stencil
    if kind == m.FILL_RAW64:
        return m.encode_raw64(words, stencil), words, stencil
    if kind in (m.FILL_DELTA8, m.FILL_DELTA16):
        width = 8 if kind == m.FILL_DELTA8 else 16
        base = rng.randrange(1 << 32)
        deltas = random_words(rng, width=width)
        return m.encode_delta(base, deltas, width), [(base + d) & m.MASK32 for d in deltas], stencil
    return [], [0] * 64, [0] * 64


@pytest.mark.parametrize("fmt, mode, flag, kind, replace_depth, replace_stencil", FILL_TABLE)
def test_fill_table_words(fmt, mode, flag, kind, replace_depth, replace_stencil):
    rng = random.Random(fmt * 100 + mode * 10 + flag)
    command = m.fill_command(fmt, mode, flag, DEPTH_CLEAR, STENCIL_CLEAR)
    beats, stored, stored_stencil = stored_beats(fmt, command.kind, rng)
    assert len(beats) == m.fill_beats(command)
    words, stencil = m.form_tile(command, beats)

    for n in range(64):
        if fmt == m.D24S8 and mode == m.MODE_CLEAR and flag:
            want = (STENCIL_CLEAR << 24) | (DEPTH_CLEAR & 0xFFFFFF)
        elif fmt == m.D24S8 and mode == m.MODE_CLEAR:
            want = (stored[n] & 0xFF000000) | (DEPTH_CLEAR & 0xFFFFFF)
        elif fmt == m.D24S8 and flag:
            want = (stored[n] & 0xFFFFFF) | (STENCIL_CLEAR << 24)
        elif fmt == m.D24X8 and mode == m.MODE_CLEAR:
            want = DEPTH_CLEAR & 0xFFFFFF
        elif fmt in (m.D32F, m.D32F_S8X24) and mode == m.MODE_CLEAR:
            want = DEPTH_CLEAR
        else:
            want = stored[n]
        assert words[n] == want, (n, hex(words[n]), hex(want))

        if fmt != m.D32F_S8X24:
            assert stencil[n] == 0
        elif replace_stencil:
            assert stencil[n] == STENCIL_CLEAR
        else:
            assert stencil[n] == stored_stencil[n]


def test_packed_clear_fetches_both_planes():
    # depth-only clear of a packed tile: stencil comes from memory, depth from the clear value
    command = m.fill_command(m.D24S8, m.MODE_CLEAR, 0, 0x00ABCDEF, 0x11)
    assert m.fill_beats(command) == 8
    words, _ = m.form_tile(command, m.encode_raw32([0x7F000000 | n for n in range(64)]))
    assert {w for w in words} == {0x7FABCDEF}


# conflicts and timing

SEPARATE_READS = {1: 24, 2: 22, 4: 3}


@pytest.mark.parametrize("kind", m.VIEW_KINDS)
def test_footprint_reads(kind):
    counts = {}
    for x, y in m.all_footprints():
        reads = m.reads_needed(m.footprint(x, y), 0xF, kind)
        counts[reads] = counts.get(reads, 0) + 1
        if kind == m.KIND_SEPARATE_STENCIL:
            want = (2 if x == 3 else 1) * (2 if y & 1 else 1)
        else:
            want = 1
        assert reads == want, (x, y)
        assert m.hit_latency(m.footprint(x, y), 0xF, kind) == 6 + want
    assert sum(counts.values()) == 49
    if kind == m.KIND_SEPARATE_STENCIL:
        assert counts == SEPARATE_READS
        assert m.footprint_rate(kind) == pytest.approx(612.5)
        inside_block = [(x, y) for x, y in m.all_footprints() if x != 3 and y % 2 == 0]
        assert m.footprint_rate(kind, inside_block) == 1000
    else:
        assert counts == {1: 49}
        assert m.footprint_rate(kind) == 1000


def test_view_kinds():
    assert m.view_kind(m.D32F_S8X24, m.PLANE_STENCIL) == m.KIND_SEPARATE_STENCIL
    assert m.view_kind(m.D32F_S8X24, m.PLANE_DEPTH) == m.KIND_DEPTH
    for fmt in (m.D24S8, m.D24X8, m.D32F):
        assert m.view_kind(fmt, m.PLANE_STENCIL) == m.KIND_PACKED_STENCIL


def test_repeated_and_masked_texels():
    same = ((2, 3),) * 4
    for kind in m.VIEW_KINDS:
        assert m.reads_needed(same, 0xF, kind) == 1
        assert m.reads_needed(same, 0, kind) == 1
    one_row = ((0, 0), (2, 0), (1, 0), (3, 0))
    assert m.reads_needed(one_row, 0xF, m.KIND_DEPTH) == 1
    assert m.reads_needed(one_row, 0xF, m.KIND_SEPARATE_STENCIL) == 1
    spread = ((0, 0), (4, 0), (0, 2), (4, 4))
    assert m.reads_needed(spread, 0xF, m.KIND_DEPTH) == 4
    assert m.reads_needed(spread, 0b0001, m.KIND_DEPTH) == 1
    assert m.reads_needed(spread, 0b0011, m.KIND_DEPTH) == 2
    assert m.reads_needed(spread, 0b1010, m.KIND_DEPTH) == 2
    assert m.reads_needed(spread, 0xF, m.KIND_SEPARATE_STENCIL) == 4
    assert m.contention_cycles(spread, 0xF, m.KIND_DEPTH) == 3
    assert m.hit_latency(spread, 0xF, m.KIND_DEPTH) == 10


# end to end

def build_surface(fmt, modes, rng, base=0x40000, meta=0x1000):
    memory = {}
    words_by_tile = {}
    for tile, (mode, flag) in enumerate(modes):
        nibble = mode | (flag << 2) | (rng.randrange(2) << 3)
        address = (meta + (tile >> 1))
        memory[address] = memory.get(address, 0) | (nibble << (4 * (tile & 1)))
        command = m.fill_command(fmt, mode, flag)
        beats, _, _ = stored_beats(fmt, command.kind, rng)
        tile_base = base + tile * m.tile_size(fmt)
        m.beats_to_memory(beats, tile_base, memory)
        words_by_tile[tile] = beats
    return memory, words_by_tile


@pytest.mark.parametrize("fmt", m.FORMATS)
@pytest.mark.parametrize("plane", [m.PLANE_DEPTH, m.PLANE_STENCIL])
def test_expected_return(fmt, plane):
    rng = random.Random(fmt * 2 + plane)
    modes = [(mode, flag) for mode in m.MODES for flag in (0, 1)]
    memory_dict, _ = build_surface(fmt, modes, rng)
    memory = m.Memory(memory_dict)
    desc = m.Descriptor(fmt, plane, 0x40000, 0x1000, DEPTH_CLEAR, STENCIL_CLEAR)
    descriptors = [m.Descriptor()] * 8
    descriptors[5] = desc
    for tile in range(len(modes)):
        words, stencil = m.filled_tile(memory, desc, tile)
        offsets = tuple((rng.randrange(8), rng.randrange(8)) for _ in range(4))
        word = m.pack_request(tile * 7, 5, tile, offsets, 0b1011)
        tag, data = m.expected_return(memory, descriptors, word)
        assert tag == tile * 7
        for i, (x, y) in enumerate(offsets):
            texel = (data >> (32 * i)) & m.MASK32
            if i == 2:
                assert texel == 0
                continue
            n = m.stream_index(x, y)
            assert texel == m.convert(fmt, plane, words[n], stencil[n])


def test_memory_callable():
    memory = m.Memory(lambda address: address * 3)
    beat = memory.beat(2)
    assert m.beat_bytes(beat) == [((64 + k) * 3) & 0xFF for k in range(32)]
    assert memory.word32(0x41) == sum((((0x41 + k) * 3) & 0xFF) << (8 * k) for k in range(4))


# order rules and link obligations

def test_lookup_outcomes():
    assert m.lookup_outcome(True, False, True, False) == "hit"
    assert m.lookup_outcome(True, False, False, True) == "hit"
    assert m.lookup_outcome(False, True, True, False) == "join"
    assert m.lookup_outcome(False, True, True, True) == "stall"
    assert m.lookup_outcome(False, True, False, False, completes_now=True) == "hold_then_hit"
    assert m.lookup_outcome(False, False, True, False) == "miss"
    assert m.lookup_outcome(False, False, False, False) == "stall"
    assert m.lookup_outcome(False, False, True, True) == "stall"
    assert m.lookup_outcome(False, False, True, False, victim_free=False) == "stall"
    assert m.lookup_outcome(True, False, False, True, victim_free=False) == "hit"


def test_victim_rule():
    assert not m.victim_allowed(3, {3}, set())
    assert not m.victim_allowed(4, set(), {4})
    assert m.victim_allowed(5, {3}, {4})


def test_beat_rules():
    assert m.beat_outcome(0x12, {0x12, 0x80}) == "forward"
    assert m.beat_outcome(0x13, {0x12}) == "drop_count"
    assert m.beat_outcome(0x12, {0x12}, core_in_reset=True) == "drop"
    checker = m.BeatOrderChecker()
    checker.request(m.pack_refill_request(10, 2, 0x01))
    checker.request(m.pack_refill_request(20, 3, 0x02))
    assert checker.beat(0x02) == 0
    with pytest.raises(RuntimeError):
        checker.beat(0x01)
    assert checker.beat(0x02) == 1
    assert checker.beat(0x02) == 2
    assert checker.beat(0x01) == 0
    assert checker.beat(0x33) == "drop_count"


def test_credits():
    credits = m.RefillCredits()
    for _ in range(m.REFILL_CREDITS):
        credits.send()
    assert not credits.can_send()
    with pytest.raises(RuntimeError):
        credits.send()
    credits.credit()
    assert credits.can_send()
    credits.reset()
    with pytest.raises(RuntimeError):
        credits.credit()


def test_order_is_free_between_returns():
    assert m.returns_ordered(object(), object()) is False
    old, new = m.Descriptor(depth_base=0x200), m.Descriptor(depth_base=0x400)
    assert m.descriptor_seen(True, old, new) is old
    assert m.descriptor_seen(False, old, new) is new


# registers

def test_apb_map():
    regs = m.Registers()
    assert regs.write(0x104, 0x123457FF) == 0
    assert regs.read(0x104) == (0x12345600, 0)
    regs.write(0x100, 0xFF)
    regs.write(0x108, 0xCAFEF00D)
    regs.write(0x10C, 0x3F000000)
    regs.write(0x110, 0x1A5)
    assert regs.read(0x100) == (0x7, 0)
    assert regs.read(0x0A4)[0] == 0
    assert regs.write(0x114, 5) == 0
    assert regs.descriptors[5] == m.Descriptor(3, 1, 0x12345600, 0xCAFEF00D, 0x3F000000, 0xA5)
    assert [regs.read(0xA0 + 4 * k)[0] for k in range(5)] == [7, 0x12345600, 0xCAFEF00D, 0x3F000000, 0xA5]
    assert regs.read(0x107) == regs.read(0x104)
    assert regs.read(0x114) == (0, 1)
    assert regs.read(0x0B4) == (0, 1)
    assert regs.read(0x400) == (0, 1)
    assert regs.write(0x0A0, 1) == 1
    assert regs.write(0x204, 1) == 1
    assert regs.write(0x300, 1) == 1
    assert regs.read(0x204) == (1, 0)
    assert regs.read(0x31C) == (0, 0)
    assert regs.read(0x104, core_in_reset=True) == (0, 1)
    assert regs.write(0x104, 0, core_in_reset=True) == 1
    assert m.apb_outcome(True, 0x114, False) == (0, True)
    assert m.apb_outcome(False, 0x114, False) == (1, False)
    assert m.apb_outcome(True, 0x104, True) == (1, False)


def test_apb_overlapping_core_reset():
    assert m.apb_overlap_outcome(True, True) == (0, True)
    assert m.apb_overlap_outcome(False, True) == (1, True)
    assert m.apb_overlap_outcome(False, False) == (1, False)
    # an acknowledge is only sent for a transfer the core acted on, so pslverr 0 means it took effect
    for acknowledged, acted in ((False, False), (False, True), (True, True)):
        pslverr, effect = m.apb_overlap_outcome(acknowledged, acted)
        assert pslverr == 1 or effect


def test_tile_fill_ids():
    ids = {m.tile_fill_id(s, e) for s in range(m.SLICES) for e in range(m.OUTSTANDING_MISSES)}
    assert len(ids) == m.SLICES * m.OUTSTANDING_MISSES
    assert max(ids) < 0x40 and m.META_ID not in ids
    assert m.QUEUE_DEPTH == 2 * m.OUTSTANDING_MISSES
    with pytest.raises(ValueError):
        m.tile_fill_id(0, m.OUTSTANDING_MISSES)


def test_resets_alone():
    regs = m.Registers()
    regs.write(0x104, 0x200)
    regs.write(0x114, 2)
    regs.counters[3] = 9
    regs.core_reset()
    assert regs.descriptors[2].depth_base == 0x200
    assert regs.staging[1] == 0x200
    assert regs.counters == [0] * 8
    regs.counters[3] = 9
    regs.apb_reset()
    assert regs.descriptors[2] == m.Descriptor()
    assert regs.staging == [0] * 5
    assert regs.counters[3] == 9
