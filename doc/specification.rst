========================
Bangka-DSV specification
========================

Design
======

Bangka-DSV is the depth-stencil view unit of one SM's texture path. A sampler
sends it 2x2 quads of texel reads on a packed depth-stencil surface, and it
returns four 32-bit texels a quad, either plane, read in place without a copy
pass. Decoded 8x8 tiles are kept in four identical slices, interleaved by tile
index. Missing tiles are fetched from the texture L1 over a credited refill
link and decoded on the way in. Eight view descriptors, written over APB, name
the surface, its format, its plane and its clear values.

The block is built on ASAP7 for 1.0 GHz at the slow corner in two levels. The
slice ``dsv_slice`` is hardened once and placed four times as ``u_slice0`` to
``u_slice3``, with no parameter override. The top ``dsv_top`` holds the
slices, two metadata SRAMs and the shared logic. ``core_clk`` runs at 1.0 ns
and ``apb_clk`` at 10 ns, asynchronous to it. The ports, the registers and the
outcome of every meeting of requests are given in the Bangka-DSV interface
specification. Sizes and widths follow the package ``dsv_pkg``.

.. list-table:: Sizing parameters
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``OUTSTANDING_MISSES``
     - 12 (4 to 12 accepted)
     - miss entries per slice, chosen from the first synthesis counts
       (section Budgets)
   * - ``QUEUE_DEPTH``
     - 24
     - hit-under-miss queue entries per slice, twice ``OUTSTANDING_MISSES``
   * - ``TAG_SLOTS``
     - 16
     - tiles held per slice
   * - ``SLICE_REQUEST_ENTRIES``
     - 4
     - slice request buffer, and the top's request credits per slice
   * - ``SLICE_RETURN_ENTRIES``
     - 5
     - top return buffer per slice, and the slice's return credits
   * - ``REFILL_CREDITS``
     - 8
     - refill request credits, the depth of the L1's request queue

Units
=====

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - input skid
     - Two entries. Captures the request at the north pins together with the
       format, stencil flag and depth base of its view's descriptor.
       ``req_ready`` is driven from a flop.
   * - distributor
     - Forms the tile key from the head's stored depth base and tile, and
       sends the request to slice ``tile[1:0]`` against that slice's request
       credits.
   * - metadata cache
     - Two ways of ``dsv_sram_256x64`` with valid bits in flops. Holds the
       4-bit metadata entry of every cached tile.
   * - refill arbiter
     - Takes one slice miss at a time, looks up the metadata, sends the slice
       its fill command and the L1 its refill request, and fans each returned
       beat out to its slice.
   * - return merge
     - A buffer per slice, then round-robin into the return output register,
       which has a skid register for ``ret_ready``.
   * - APB bridge and registers
     - A held transfer handed to ``core_clk`` by a synchronized request and
       acknowledge. Descriptors, staging, control, status and eight event
       counters, all in the core domain.
   * - drain control
     - Closes the request port and waits for the block to empty before a
       descriptor commit, an invalidate or the clear after an APB reset.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - request buffer
     - Four entries, the slice's first register on the request path.
   * - tag array
     - 16 slots in flops, each with a 24-bit key, valid, pending and
       replacement state. All 16 are compared in one cycle.
   * - miss table
     - ``OUTSTANDING_MISSES`` (12) entries, each naming the slot that its
       fill writes.
   * - hit-under-miss queue
     - ``QUEUE_DEPTH`` (24) requests waiting on a pending slot, each with its
       miss entry and slot, and a replay register that holds the request
       being replayed.
   * - read scheduler
     - Stage 3. Issues one read cycle per distinct row and takes return
       credits.
   * - fill path
     - Fill command table, raw beat landing with the pairing register, the
       decode buffer and the decoder (clear, 8-bit and 16-bit deltas).
   * - depth banks
     - Four ``dsv_sram_128x64`` (``u_depth_bank0`` to ``u_depth_bank3``).
   * - stencil bank
     - One ``dsv_sram_128x64`` (``u_stencil_bank``), used by D32F_S8X24 only.
   * - crossbar and conversion
     - Stage 4 selects each texel's bank, lane and byte. Stage 5 widens D24 to
       FP32 and loads the slice return register.

The slice is split between ``dsv_slice`` (control: request buffer, tags, miss
table, queue, replay, read scheduling, credits, events, idle) and
``dsv_slice_datapath`` (the five SRAMs and their port priority, the fill path,
stages 4 and 5). Every slice port is registered inside the slice.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - content
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - in
     - clock, the top's synchronized core reset (used synchronously), clock
       gate test enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains, stitched after synthesis
   * - ``sreq_valid``, ``sreq_data``
     - in
     - request (``slice_request_t``), written straight into the buffer
   * - ``sreq_credit``
     - out
     - one pulse when the buffer head leaves
   * - ``sret_valid``, ``sret_data``
     - out
     - return (``slice_return_t``) from the slice return register
   * - ``sret_credit``
     - in
     - one return credit per pulse
   * - ``smiss_valid``, ``smiss_data``
     - out
     - new miss (``slice_miss_t``: entry, view, tile)
   * - ``scmd_valid``, ``scmd_data``
     - in
     - fill command (``fill_command_t``), before the first beat of its entry
   * - ``sbeat_valid``, ``sbeat_data``
     - in
     - fill beat (``fill_beat_t``: entry, beat index, 256 bits), no
       backpressure
   * - ``sinvalidate``
     - in
     - pulse, clears every valid bit and the replacement state
   * - ``sidle``
     - out
     - registered. High when the request buffer, pipeline, queue and miss
       table are empty.
   * - ``sevents``
     - out
     - pulses for a lookup hit, a new miss, a join, and each extra read cycle

Hit pipeline
============

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - stage
     - register loaded at its end
     - work
   * - 0
     - top input skid
     - request handshake at the north pins, descriptor read
   * - 1
     - slice request buffer
     - tile key, slice select against the credits, trunk to the slice
   * - 2
     - lookup register
     - 16-way tag compare on the buffer head
   * - 3
     - SRAM inputs (the macro's own)
     - slot state read again, hit, join or miss, bank rows and enables,
       return credit taken
   * - 4
     - texel register
     - SRAM read and crossbar
   * - 5
     - slice return register
     - conversion
   * - 6
     - top return output register
     - merge

Latency is counted from the clock edge of the request handshake to the clock
edge of the return handshake, with ``ret_ready`` high. A hit without
contention takes 7 cycles, two under the 9 allowed. One quad per cycle is
sustained on such hits, also when every quad goes to one slice.

Both directions of the slice boundary run on credits sized for the registered
round trip. A request credit is used in stage 1, the head leaves the buffer at
the end of stage 2, ``sreq_credit`` pulses in the next cycle and the top's
counter takes it at the end of that cycle, so the credit is used again one
cycle later. The loop is 3 cycles, so the four entries leave one for stalls of
the buffer head. The top does not use a credit in the cycle it arrives,
because ``sreq_valid`` and the skid's pop would then wait on a wire from the
far slices. A return credit is taken in stage 3,
the entry leaves the top's buffer into the output register at the end of stage
6, and the credit is usable in the slice 2 cycles later. The loop is 5
cycles, which the five return entries cover at one return per cycle. The top's
return buffer is bypassed when it is empty, so a hit keeps its 7 cycles.
Stages 3 to 5 never stall, because a read is issued only against a held return
credit.

Conflicts and contention
========================

Two enabled texels conflict when they need different rows of one SRAM. A
request needs as many read cycles as the largest number of distinct rows that
one used SRAM must give, counted over its enabled texels, and at least one.
Depth views and the stencil views of D24S8, D24X8 and D32F read the four depth
banks. The stencil view of D32F_S8X24 reads the stencil bank alone. Texels in
one row of one SRAM, such as repeated offsets, share a read, and masked texels
are ignored. Each read after the first holds the request in stage 3 for one
cycle and stalls stage 2 behind it. It is contention for that single-port
SRAM, counted by event counter 7, and adds one cycle to the latency.

In the depth banks every 2x2 footprint places one texel in each bank, so it
needs one read. The stencil bank holds one 4x2 block per 64-bit word. A
footprint at (x, y) needs two reads when it crosses the block boundary at
x = 3 to 4 or starts on an odd row, and four when it does both. No layout of
the 8 stencil bytes avoids this, because one word holds at most 3 of a tile's
49 footprints and the 16 tiles fill the SRAM exactly.

.. list-table:: Separate-plane stencil footprints (49 per tile)
   :header-rows: 1

   * - reads
     - footprints
     - latency of a hit
   * - 1
     - 24 (x not 3, y even)
     - 7 cycles
   * - 2
     - 22
     - 8 cycles
   * - 4
     - 3 (x = 3, y odd)
     - 10 cycles

Spread evenly over a tile these average 80 / 49 = 1.63 reads, or 612 quads per
1,000 cycles from one slice. The rate and latency limits hold for every quad
without contention: every 2x2 footprint of depth views and packed stencil
views, and every separate-plane stencil footprint inside one 4x2 block, which
includes every aligned quad. The README states this limit.

The banks are also taken by fill writes and the decoder, in the priority
order fill beat write, decoder, lookup read. A read waits while the banks are
taken. A raw beat takes the banks for one cycle, a clear fill for 8 cycles and
a compressed fill for its 3 or 5 row reads plus 8 block writes.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper (macro)
     - in the block
     - content
   * - slice ``u_depth_bank0..3``
     - ``dsv_sram_128x64`` (``fakeram7_128x64``)
     - 16
     - depth words, 8 rows per slot
   * - slice ``u_stencil_bank``
     - ``dsv_sram_128x64`` (``fakeram7_128x64``)
     - 4
     - D32F_S8X24 stencil, 8 rows per slot
   * - top ``u_meta_way0..1``
     - ``dsv_sram_256x64`` (``fakeram_256x64``)
     - 2
     - metadata words, one way each

Slot s owns rows 8s to 8s+7 of every slice SRAM. Texel (x, y) of block b
lives in depth bank k = 2 y[0] + x[0], row 8s + b, lane x[1] (bits
``[32*lane +: 32]``). A 4x2 block is therefore one row in each of the four
banks, 256 bits, and a block write writes all four banks at one row. The
stencil bank holds the stencil of texel i of block b at row 8s + b, byte i.

A metadata word is ``{10'b0, G[29:8], nibbles}``, where G is the group
address of the Refill section and the 32 bits hold the eight 4-bit entries of
one 4-byte group. The set is G[7:0]. Each way has a valid bit per set in
flops.

The SRAM views are typical only and are derated by 10% at sign-off, so the
figures that rest on them are estimates. The 128x64 has a clock-to-output of
218 ps, 240 ps with the derate, and 50 ps of setup and of hold at every input.
The SRAM read and the crossbar take about 500 ps of stage 4 at SS.

Formats and tiles
=================

.. list-table::
   :header-rows: 1

   * - code
     - format
     - texel
     - tile size
   * - 0
     - D24S8
     - 32 bits, depth [23:0], stencil [31:24]
     - 256 bytes
   * - 1
     - D24X8
     - 32 bits, depth [23:0], [31:24] unused
     - 256 bytes
   * - 2
     - D32F
     - 32-bit float depth
     - 256 bytes
   * - 3
     - D32F_S8X24
     - 64 bits, depth [31:0] (float), stencil [39:32]
     - 512 bytes

A tile is 8x8 texels. Texel (x, y) belongs to block b = (y >> 1) * 2 + (x >> 2),
one of eight 4x2 blocks, at index i = (y & 1) * 4 + (x & 3) within it. Its
stream number is n = 8b + i. The tile's byte address is ``depth_base +
tile_index * size`` modulo 2^32, where ``depth_base`` is 512-byte aligned. The
slice's key is address bits [31:8]. Beat k of a tile is the 32 bytes at the
tile address plus 32k, byte j at bits ``[8*j +: 8]``.

.. list-table:: Tile layouts in memory
   :header-rows: 1
   :widths: 22 10 68

   * - layout
     - beats
     - content
   * - raw, 32-bit formats
     - 8
     - beat b holds block b, texel i at bits ``[32*i +: 32]``
   * - raw, D32F_S8X24
     - 16
     - beat 2b + h holds row h (y & 1 = h) of block b, texel x & 3 at bits
       ``[64*(x&3) +: 64]``
   * - base + 8-bit deltas
     - 3
     - beat 0 bits [31:0] hold the base (the rest is reserved). Beats 1 and 2
       form a stream with delta n at bits ``[8*n +: 8]``.
   * - base + 16-bit deltas
     - 5
     - as above, beats 1 to 4, delta n at bits ``[16*n +: 16]``
   * - clear
     - 0
     - no data, the texels take the descriptor's clear values

A compressed word n is the base plus the zero-extended delta n, modulo 2^32.
For the 32-bit formats the word is the whole packed word, stencil bits
included. For D32F_S8X24 it is the depth word, and the stencil plane is the
clear value (compressed tiles of this format have the stencil clear flag set).

The metadata entry of tile t is a nibble of the byte at ``meta_base + (t >> 1)``,
the low nibble for an even tile.

.. list-table:: Metadata entry
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - mode: 0 clear, 1 base + 8-bit deltas, 2 base + 16-bit deltas, 3 raw
   * - [2]
     - stencil clear flag
   * - [3]
     - reserved, ignored

Fill rules
==========

Both planes of a tile are always filled together, so a request that joins a
pending tile always finds its plane, and a tile is never written by two fills.
For packed formats the L1 request is skipped only when both planes are clear.
Otherwise the tile is fetched and the cleared plane's bits are replaced as
each word is written. The top turns the format and metadata entry into a fill
command.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 38

   * - format
     - mode
     - flag
     - fill kind, beats
     - words written
   * - D24S8
     - clear
     - 1
     - clear, 0
     - ``{stencil_clear, depth_clear[23:0]}``
   * - D24S8
     - clear
     - 0
     - raw32, 8
     - stored word, bits [23:0] replaced by ``depth_clear[23:0]``
   * - D24S8
     - delta
     - f
     - delta, 3 or 5
     - decoded word, bits [31:24] replaced by ``stencil_clear`` if f
   * - D24S8
     - raw
     - f
     - raw32, 8
     - stored word, bits [31:24] replaced by ``stencil_clear`` if f
   * - D24X8
     - clear
     - any
     - clear, 0
     - ``{8'h00, depth_clear[23:0]}``
   * - D24X8, D32F
     - delta, raw
     - any
     - delta or raw32, 3, 5 or 8
     - as stored
   * - D32F
     - clear
     - any
     - clear, 0
     - ``depth_clear``
   * - D32F_S8X24
     - clear
     - 1
     - clear, 0
     - depth ``depth_clear``, stencil ``stencil_clear``
   * - D32F_S8X24
     - clear
     - 0
     - raw64, 16
     - depth ``depth_clear``, stencil as stored
   * - D32F_S8X24
     - delta
     - 1
     - delta, 3 or 5
     - depth decoded, stencil ``stencil_clear``
   * - D32F_S8X24
     - delta
     - 0
     - raw64, 16
     - as stored (a writer never stores this pair, so the tile is read raw)
   * - D32F_S8X24
     - raw
     - f
     - raw64, 16
     - as stored, stencil ``stencil_clear`` if f

The fill command (``fill_command_t``) carries the kind, ``separate`` (the
format is D32F_S8X24), ``depth24`` (the depth field is [23:0], else [31:0]),
``replace_depth``, ``replace_stencil`` and both clear values. The slice forms
each 32-bit word from the fetched or decoded word, or zero for a clear fill.
With ``replace_depth`` the depth field takes ``depth_clear``. With
``replace_stencil`` bits [31:24] take ``stencil_clear`` on packed formats, and
every stencil byte is ``stencil_clear`` on the separate plane. A D24X8 clear is
sent with ``replace_depth`` alone, which leaves the upper byte zero.

Raw 32-bit beats are written as they land, beat b into row 8s + b of all four
banks. A raw 64-bit beat 2b + h is written to the two depth banks with
y[0] = h at row 8s + b. The stencil half of beat 2b waits in one pairing
register and is written with that of beat 2b + 1 as one stencil word. One
register is enough only because the L1 returns each request's beats in
address order and never interleaves them with another request's beats. The
slice asserts that the pairing register is empty at each even beat of a raw
D32F_S8X24 fill. Compressed beats land unchanged in the pending slot's own
rows, beat k in row 8s + k, bank j taking beat bits ``[64*j +: 64]``. After the last beat the decoder, which takes one
tile at a time, reads those 3 or 5 rows into its decode buffer and writes the
8 decoded blocks (and 8 stencil words on the separate plane). A clear fill is
8 block writes with no reads. No fill room is reserved by the top, so the
number of outstanding compressed misses is bounded only by
``OUTSTANDING_MISSES``.

Depth conversion
================

Depth of D24S8 and D24X8 is returned as the FP32 value of d / (2^24 - 1),
rounded to nearest even, for d = word[23:0]. D32F and D32F_S8X24 depth is
returned as stored. The stencil view returns word[31:24] zero-extended for the
32-bit formats, and the stencil byte zero-extended for D32F_S8X24. A masked
texel returns zero.

The conversion has an exact closed form. It is 0x00000000 for d = 0 and
0x3F800000 for d = 0xFFFFFF. Otherwise, with lz the leading zeros of d in 24
bits, it is ``{1'b0, 8'(126 - lz), 23'((d << lz) + 1)}``, the mantissa being
the low 23 bits of the 24-bit sum. Because 1 / (2^24 - 1) is 2^-24 (1 +
2^-24 + 2^-48 + ...), the binary expansion of the quotient repeats d every 24
bits. The 24 significant bits are d << lz, the bit after them is the leading 1
of the next copy of d, and some later bit is also 1. The guard bit is therefore
always 1 with a nonzero remainder below it, so the value is always rounded up
and is never a tie. The sum never carries out, because d << lz is below
0xFFFFFF when d is.

Misses
======

Stage 2 compares the buffer head with the key of every valid or pending slot
and records the matching slot number in the lookup register. In stage 3 that
slot's valid and pending bits are read again, and the request is handled as
follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - state of the matching slot
     - action in stage 3
   * - valid, not pending
     - hit, read.
   * - pending
     - join. The request enters the queue with the slot's miss entry and
       slot number. If that entry completes in this cycle, the request is not
       queued. It holds one cycle and is then read as a hit. If the queue is
       full, it stalls.
   * - no match
     - miss. The request needs a free miss entry, a free queue entry and a
       victim slot, all in the same cycle, and stalls until it has all three.
       The victim's key is written, pending is set and valid cleared, the
       request enters the queue with the new entry and slot, and a miss
       message (entry, view, tile) goes to the top.

The victim is a slot that is neither pending nor named by a queued or
replaying request. A slot that is neither valid nor pending is taken before
any valid slot. The replacement state is a not-recently-used bit per slot
or a round-robin pointer, the designers' choice, and the reference model
accepts any slot that is neither pending nor named.

In a cycle with an allocation the lookup register is not loaded, and the
buffer head is compared again in the next cycle against the new key. Two
requests to one missing tile on consecutive cycles therefore give one miss
and one join, and no request can hit the victim's old key.

A fill completes when its last raw beat is written, or when the decoder has
written the last block of a compressed or clear tile, and never earlier. At
most one fill completes in a cycle, because the decoder does not write in a
cycle in which a beat lands. At completion the slot becomes valid and not
pending, the entry is freed, and every queue entry marked with that entry
that was present at the start of the cycle becomes ready. A request that
joins in the completion cycle would miss this marking, which is why it holds
and reads as a hit instead. Because the entry is freed before its requests
replay, each queue entry holds the slot number as well as the entry.

Ready requests move one at a time into the replay register and replay into
stage 3 without a new lookup. A replay goes ahead of the lookup register
whenever the banks are free, also while the lookup register stalls for a
miss entry, a queue entry or a victim. The slice would otherwise deadlock,
because the queue entries that such a stall waits for are freed only by
replays. Replays leave in any order. Returns of one slice may pass each
other, and returns of different slices always may.

Invalidate is sent to the slices only after the drain, when no miss entry is
busy and no id is outstanding at the L1, so no miss is cut short. It clears
every valid bit and the replacement state.

These rules were settled by the Murphi models (Model checking of the miss and
refill protocol, section Rules settled by the models).

Refill
======

The arbiter takes the slices' misses round-robin from a FIFO per slice of
depth ``OUTSTANDING_MISSES``, one miss at a time. A slice never has more misses
outstanding than that, so the FIFO never overflows. For each miss it looks up
the metadata entry, and on a metadata miss it fetches the group and tries
again. It then sends either a clear fill command alone, or the fill command
and an L1 request. The command is sent no later than the request, so it
always reaches the slice before the first beat of its entry.

The metadata group address is G = (``meta_base`` + (tile >> 1)) >> 2, 30 bits,
eight entries per group. The index is G[7:0] and the tag G[29:8]. A miss
fetches one beat at beat address G >> 3 with id 0x80 and takes 32-bit word
G[2:0] of it. The victim way is an invalid one, else the way named by one
round-robin bit shared by all sets, which changes after each fill into a set
whose two ways are valid.

The refill request carries the beat address (byte address [31:5]), the beat
count (1 to 16) and an id. A tile fill uses id ``{2'b00, slice[1:0],
entry[3:0]}`` with entry 0 to 11, so 48 tile ids and the metadata id can be
outstanding together.

The block holds a credit counter that resets to ``REFILL_CREDITS``. The
arbiter takes a credit only in the cycle in which it sends a request, for a
metadata fetch or a tile fetch, and never holds one for a miss that waits for
its metadata. A credit reserved ahead of the metadata lookup can deadlock the
link when the fetch that the lookup needs finds no credit left. Each
``rfq_credit`` pulse returns one credit. The L1 returns a credit when the
request leaves its request queue, well before the request's beats return, so
more than ``REFILL_CREDITS`` fills can be in flight.

The L1 returns every beat of a request in address order with its id, at most
one beat per cycle, and never interleaves the beats of two requests. The top
keeps an outstanding table per id with the expected and received beat counts,
forwards each beat to its slice with its index, and frees the id with the last
beat. A beat whose id is not outstanding is dropped and counted. Beats reach
the slices through one registered stage per slice pair (slices 0 and 1,
slices 2 and 3). The block puts no bound on the L1's latency.

Descriptors and drain
=====================

A descriptor holds the format, the plane, ``depth_base``, ``meta_base``,
``depth_clear`` and ``stencil_clear``. Software writes the five staging
registers, then writes COMMIT with the view number. A descriptor commit, an
invalidate and the clear after an APB reset share one drain. The drain closes
``req_ready``, waits until the skid is empty, every slice is idle, the
arbiter is idle and no id is outstanding at the L1, allows a few cycles for the
registered idle flags, acts, and reopens the port. A commit copies all five
staging words into the descriptor at once, so every request sees the whole
old or the whole new descriptor.

The skid reads the descriptor of a request's view in the cycle in which the
request is accepted, and stores its format, stencil flag and depth base with
the request. The distributor forms the key from those stored values. They are
the descriptor as left by the last drain that acted, with its commit or its
clear after an APB reset (the clear wins when both are pending). A drain acts
only after the skid has been empty for five cycles in a row, and ``req_ready``
is low from the second cycle of the drain until after the act. A request
accepted in the drain's first cycle fills the skid and restarts that count, so
no accepted request waits in the skid while a descriptor changes, and a
request leaves the skid with the values that a read at its departure would
give.

The refill arbiter does not use the stored values. For a miss it reads the
descriptor of the miss's view from the registers. It gets the values of the
request's acceptance because the drain also waits until every slice and the
arbiter are idle and no id is outstanding at the L1, so no miss is open while
a descriptor changes. A drain that waited for the skid alone would break the
ordering rule for misses.

Clear values belong to the surface. Every view of one surface must hold the
same format, metadata base and clear values, and software must invalidate
after changing them or the surface's contents.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through ``dsv_reset_sync``. There are three synchronizers: the core
reset into ``core_clk``, and the APB reset into ``apb_clk`` and into
``core_clk``. Each has two outputs.

.. list-table:: Reset synchronizer outputs
   :header-rows: 1
   :widths: 18 30 52

   * - output
     - timing
     - used by
   * - ``rst_async_n`` (direct)
     - asserts at once through the asynchronous clear of two flops, releases
       on the second clock edge after the pin rises
     - the D logic of the handshake output flops: ``req_ready`` (core reset
       only), ``ret_valid`` and its skid, ``rfq_valid``, the refill beat
       capture, and the APB side's request, ``apb_pready``, ``apb_pslverr``
       and ``apb_prdata``; the slices' ``core_rst_n`` (ANDed with the
       synchronous output); the top's assertions, which stay off while it is
       low
   * - ``rst_sync_n`` (synchronous)
     - the direct output through two more plain flops, so it asserts and
       releases only on clock edges, two edges after the direct output
     - every synchronous reset, write enable and clock gate enable of the
       top, the drain control, the bridge's core-side
       handshake (APB reset in ``core_clk``) and ``req_ready`` during an APB
       reset alone

The synchronous output exists because a reset assertion has no timing
relation to the clock. An asynchronous edge inside a clock gate's setup window
can let a short clock pulse load some bits of a register and not others, and
setup analysis does not cover it. A descriptor survives a core reset, so a
partly loaded descriptor would stay in use. Through the two plain flops every
assertion reaches the synchronous logic as a timed path. In scan mode both
outputs follow the reset pin. The bypass of each output is a cell of its own
(``dsv_scan_mux``, an AO22 and an inverter of the kit), which synthesis and
layout keep, so that timing analysis with ``scan_mode`` at 0 stops the reset
pin at that cell.

The slices take the core reset's assertion at once and its release on the
synchronous output. Every slice register is cleared by the core reset and
none outlives it, so a partly loaded register is cleared again on the next
edges. With the synchronous output alone, the slices would run for two edges
after power-up on whatever state they started in, before the reset reached
them.

Handshake output flops drop on the first clock edge after a reset that they
depend on asserts, because they take the direct output into their D logic.
``req_ready``, ``ret_valid``, ``rfq_valid`` and the beat capture drop with
the core reset, and the APB outputs with the APB reset. The sampler keeps
running through an APB reset alone, so ``req_ready`` then drops on the APB
reset's synchronous output in ``core_clk``, on the third edge.
These flops hold no state that outlives the reset. For two cycles after that edge the rest of the
core still runs on the synchronous output, and anything it offers at the
ports then (a return or a refill request) is not sent. The synchronous reset
then clears the state behind it, credit counters included.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - cleared
     - kept
   * - core alone
     - tags, miss tables, queues, request and return buffers, credit
       counters (to 4 request and 5 return credits per slice and 8 refill
       credits), the outstanding table, metadata valid
       bits, miss FIFOs, the skid, CONTROL, drain state (a pending commit is
       dropped), counters
     - descriptors, staging, the bridge's handshake, SRAM contents
       (unreachable until refilled)
   * - APB alone
     - the APB side of the bridge at once, and its core side on the
       synchronized reset. In the core domain the event is
       latched, the port is drained, and then descriptors and staging are
       cleared.
     - tags, metadata, counters, CONTROL (an invalidate in progress finishes)

No port accepts a transfer while the logic behind it is in reset. The ports'
behaviour during and after each reset is given in the interface
specification, section Resets. While the APB reset is asserted, and until its
clear is done, the core acts on no APB transfer. The bridge's handshake is
reset by the APB reset alone, so a core reset neither loses nor repeats an
answer. While the core domain is in reset, the core answers every request
with an error and no effect.

Core reset also resets the L1's port to this block, that is its request
queue, the requests it has accepted and any credit pulse in flight, and the
sampler's outstanding tags. The refill credit counter then returns to
``REFILL_CREDITS`` in step with an empty L1 queue, and a beat on an id that is
not outstanding cannot occur in normal operation.

Counter freeze (metal ECO)
==========================

Release 1.3 adds a freeze bit to the event counters, bit 1 of CONTROL. It is
taken at the top as a metal-only ECO on spare cells, so only the metal ECO
design has it. The RTL of the base design is unchanged, and its CONTROL bit 1
reads 0 and ignores writes.

Freeze is cleared by the core reset and loaded from bit 1 of every write to
CONTROL. Bit 0 keeps its meaning, so a write of 2 freezes the counters without
starting an invalidate, a write of 3 does both, and a write of 0 or 1 clears
the freeze. A CONTROL read returns ``invalidate_busy`` in bit 0 and freeze in
bit 1. While freeze is 1 the eight counters keep their values and the events
of those cycles are not counted. An APB reset keeps freeze as it keeps the
rest of CONTROL.

The rules below are in ``core_clk`` cycles. A CONTROL write is performed in
the one cycle in which the registers take it from the bridge. A counter read
performed in cycle R returns the events of cycles up to R - 2.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - rule
   * - event in cycle t
     - Sampled into its event register at the end of cycle t and added to its
       counter at the end of cycle t + 1. If freeze is 1 in cycle t + 1, the
       event register samples none, so the event is not counted.
   * - write of bit 1 as 1, performed in cycle W
     - Freeze is 1 from cycle W + 1. The event of cycle W is the first that
       is not counted.
   * - write of bit 1 as 0, performed in cycle C
     - Freeze is 0 from cycle C + 1. The event of cycle C is the first that
       is counted again, so the events of cycles W to C - 1 are lost, and
       every counter holds one value from cycle W + 1 to cycle C + 1.
   * - write while a drain is in progress
     - Waits until the drain has acted, as every CONTROL write does. Freeze
       takes bit 1 in the cycle in which the write is performed, and events
       are counted until then.
   * - write with bit 0 set, performed in cycle W
     - The invalidate's drain has its first cycle in W + 2, so ``req_ready``
       is low from cycle W + 3. In a stream of one request a cycle, the
       requests of cycles W, W + 1 and W + 2 are the last three accepted
       before ``req_ready`` falls. After a write of 3 they are the first
       requests not counted, and after a write of 1 that clears a freeze they
       are the first counted again.
   * - core reset
     - Clears freeze, the counters and the event registers together, in
       every cycle in which the synchronized core reset is asserted. Events
       from the first cycle after the reset has ended in the core domain are
       counted (interface specification, section Resets).

Software takes a consistent set of counters by setting freeze, reading them
and clearing it. All eight stop at the same cycle, and a second read gives the
same values. The relation of the interface specification, counters 0 and 1
equal to each other and to the sum of counters 2, 3 and 4, holds in that
snapshot when freeze was set while the block was idle (STATUS.idle 1 and no
request sent since). With requests in flight, a request can be counted as
accepted and not yet as decided or returned. The events of the frozen cycles
are lost, each from its own counter, so after a freeze with traffic the
relation need not hold again until the next core reset.

Clock gating and scan
=====================

Clock gates (``dsv_clock_gate``) cover register groups with a common enable:
tag slots, queue entries and the replay register, miss table entries, the
fill command table, the decode buffer and decoder output, request buffer
entries, return buffer entries and descriptors. The test enable is
``scan_en``. Where the registers behind a gate have a reset, the gate's
enable includes the domain's synchronous reset so that the reset reaches
them, and the tag gates also include invalidate. Gates in front of data-only
registers need not include it, and those of the return buffer entries leave
it out. The descriptor gates take only a commit and the clear after an APB
reset, because descriptors keep their contents through a core reset.

At the top, synthesis also turns the remaining register enables into clock
gates of the kit's ``ICGx1_ASAP7_75t_L``, with up to 64 registers behind
one gate: the refill arbiter's miss FIFO entries, beat pairs, beat counts,
command and current-miss registers, the metadata result and tag registers,
and the descriptor staging registers (168 gates for 2,872 registers). Only
the staging registers have a clear, and it is part of their gate's enable.
Registers on the ports' paths keep their
multiplexers and stay on the free clock, so that they stay near the tree's
mean arrival, from which the port budgets count: the request skid, the
return output and skid registers and both buffers' pointers, the refill
request register and FIFO pointers, the arbiter's state, the event
counters, the drain control and the APB bridge. Synthesis ties each new
gate's test enable low, and the floorplan step connects it to ``scan_en``.
The RTL is unchanged by these gates, and the equivalence checks prove them
as enables with ``scan_en`` at 0.

Only the reset synchronizers and the bridge's acknowledge use an asynchronous
clear, bypassed by ``scan_mode``. Chains stay within one clock domain and
never end on a synchronizer's first stage. In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 10 ns.

The chains are stitched by location after global placement. Each domain's
scan flops are ordered along alternating rows and cut into chains of equal
length. Once the clock tree is built, a slice reorders each chain leaf by
leaf, keeping its flops, its head and its end. The top lays its core chains
again over all of the domain's flops: the flops are walked leaf by leaf and
cut into pieces whose lengths differ by one at most, and each chain takes
the piece nearest its
head and its end. Most links then join flops on one leaf, and shift paths
need few hold buffers. The flops of the two
``dsv_sync`` instances and the plain stages of the three ``dsv_reset_sync``
instances (ten flops) stay off the chains, so no chain begins or ends at a
synchronizer, and the six asynchronously cleared stages are not scan flops.
A core chain of the top enters slice s at its ``scan_in[c]`` straight from the
port, as the RTL connects it, and continues from the slice's ``scan_out[c]``
through the top's own flops to ``scan_out[4s+c]``, so the slices' pins keep
the connections that the equivalence checks compare.

.. list-table:: Scan chains (lengths as stitched, run r28)
   :header-rows: 1

   * - chains
     - clock
     - content
     - length
   * - slice chains 0 to 3
     - ``core_clk``
     - a quarter of the slice's 4,928 scan flops each
     - 1,232
   * - top 4s + c (16 chains)
     - ``core_clk``
     - chain c of ``u_slice<s>``, then 513 or 514 of the top's 8,210
       ``core_clk`` scan flops
     - 1,745 or 1,746
   * - top 16
     - ``apb_clk``
     - the 78 scan flops of the bridge's APB side
     - 78

The chain count is fixed by the ports (``SLICE_SCAN_CHAINS`` = 4 a slice and
``TOP_SCAN_CHAINS`` = 17), and the longest chain shifts in 1,746 cycles,
17.5 us at 10 ns.

Floorplan and clocking
======================

RTL freeze is declared at commit dba0749. The outlines below follow from the
synthesized netlist of that RTL and are the ones both levels are laid out at
(runs r32 and r33). A later RTL change needs a reason from a report, a review
finding or a failing test, and keeps these outlines.

Slice outline
-------------

Utilization is standard-cell area, with every flop counted as its scan twin,
plus SRAM area, over core area, and is 54%. The slice is 150 um wide, which
holds the five SRAMs with their pin channels and leaves the top a band tall
enough for the metadata SRAMs, and its height follows from the area.

.. list-table:: Slice area at RTL freeze
   :header-rows: 1

   * - item
     - derivation
     - area (um2)
   * - standard cells as synthesized (15,929 cells without the SRAMs)
     - from the synthesized netlist
     - 2,603.5
   * - scan twins
     - 4,928 flops x (0.3645 - 0.2916), SDFHx1 for DFFHQNx1
     - 359.3
   * - SRAMs, 16.72 x 21.6 um
     - 5 x 361.2
     - 1,805.8
   * - total
     - 
     - 4,768.6

The core area is 4,768.6 / 0.54 = 8,830.7 um2. With 1.08 um margins the core
is 147.80 um wide, so it takes 222 rows of 0.27 um, 59.94 um, at 53.8%. The
slice outline at freeze is 149.958 x 62.10 um. The routed slice holds 19,560
cells, at 58% of its core with its hold and repair buffers (run r32).

The five SRAMs stand in a row along the south edge, unrotated, with their
pins on the west edges facing the logic. A channel of 12.8 um west of each
holds its pin access and the hold buffers at its inputs. Tags and queue sit in
the middle, the decoder under the fill pins, and the crossbar and conversion
under the return pins. Every pin is on the north edge, on M3 and M5. The
slice routes on M1 to M6.

.. list-table:: Slice pins (north edge)
   :header-rows: 1

   * - group
     - pins
     - span
   * - ``sreq_*``, ``sreq_credit``
     - 94
     - west 42% of the width
   * - ``sret_*``, ``sret_credit``
     - 140
     - west 42% of the width
   * - clock, reset, scan
     - 11
     - 42% to 50%
   * - ``sinvalidate``, ``sidle``, ``sevents``
     - 6
     - 42% to 50%
   * - ``smiss_*``
     - 32
     - east half
   * - ``scmd_*``
     - 52
     - east half
   * - ``sbeat_*``
     - 265
     - east half
   * - total
     - 600
     - 

The densest span, 349 pins over the east 75 um, has a pin every 0.21 um, or
0.43 um per layer when they alternate between M3 and M5, 12 M3 or 9 M5
tracks. Three pins of the miss, command and beat groups grow with
``OUTSTANDING_MISSES`` from 8 to 12, one entry bit each.

Top outline
-----------

The slices stand in a 2x2 array under a band along the north edge.
``u_slice0`` and ``u_slice1`` form the north row and ``u_slice2`` and
``u_slice3`` the south row, so slices 0 and 1 are next to the band. All four
are placed unrotated. The channels between the columns and between the rows
are about 10 um, within the 12 um allowed, and the die has a 1.08 um margin.

.. list-table:: Top outline at RTL freeze
   :header-rows: 1

   * - item
     - derivation
     - size
   * - width
     - 2 x 149.958 + 10 + 2 x 1.08, on the site grid
     - 312.12 um
   * - height at 1.6:1
     - 312.12 / 1.6, on the row grid
     - 195.21 um (1.599:1)
   * - slice array height
     - 62.10 + 10.26 + 62.10, on the row grid
     - 134.46 um
   * - band
     - 193.05 um of core height less the slice array and a 10.26 um channel
     - 48.33 um
   * - metadata SRAMs
     - 2 x 16.72 + 8 um gap at the east end
     - 41.4 um of the band's length

The channel between the slice columns is 10.04 um and the one between the
rows 10.26 um, within the 12 um allowed.

The band holds the top logic and every north pin. The two 16.72 x 42 um
metadata SRAMs stand unrotated at its east end, beside the refill arbiter and
the L1 pins, because over an SRAM only M6 runs east to west and the band's
middle carries the buses. The 8 um gap between them gives the eastern SRAM's
west pins their access. The band's area outside the SRAMs is about
13,600 um2, against 4,687 um2 of top cells with scan twins at freeze, so the
band is sized by its buses and pins rather than its cells. The band stays
taller than the metadata SRAMs as long as a slice is below about 64 um tall.

The far slices are reached over the near slices on M7, which runs north to
south and is unused inside the slices. A slice's 600 signals take about a
quarter of the 2,343 M7 tracks over a 150 um slice. The top routes on M1 to
M7 and uses M8 and M9 for power.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - content
     - pins
     - spacing
   * - north, west half
     - sampler: ``req_*``, ``ret_*``
     - 270
     - 0.58 um over 156 um
   * - north, east half
     - L1: ``rfq_*``, ``rfr_*``
     - 331
     - 0.47 um over 156 um
   * - west, beside the band
     - APB (81), clocks and resets (4), scan (36)
     - 121
     - 0.43 um over 52 um

North pins alternate between M5 and M7, so pins on one layer are at least
0.94 um apart, 19 M5 or 14 M7 tracks. West pins alternate between M4 and M6,
at least 0.86 um apart on one layer.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, after the 30
ps setup uncertainty. The north external delays leave the top's side of each
interface the following, with the capture or launch register in the band
under its pins.

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - top's side
     - estimated need
   * - request in
     - 450 ps
     - 520 ps
     - about 250 ps (pin buffer, descriptor read by view, setup)
   * - return out
     - 500 ps
     - 470 ps
     - about 150 ps (clock to output, skid select, pin buffer)
   * - refill return in
     - 400 ps
     - 570 ps
     - about 90 ps
   * - refill request out
     - 450 ps
     - 520 ps
     - about 110 ps

Across the slice boundary a top register in the band launches and the slice's
first register captures in one cycle, over at most about 100 um of M7 and the
channel (about 81 um from the band to a far slice's north edge, plus the run
inside the band). The slice is constrained with an input delay of 600 ps and an output
delay of 500 ps on every data port, which leaves it 370 ps from pin to its
first register and 470 ps from its last register to the pin. The larger share
goes to the top on the request side because stage 1 also adds the tile offset
to the stored depth base before the trunk. The descriptor read by view is done
on the port side of the skid, where the 450 ps external delay leaves room for
it and not for the add as well.

The trunk itself is small. 100 um of M7 is 1.25 kohm and 14.7 fF (16.2 fF after
the kit update) with the platform's RC, about 7 ps of distributed delay. At
SS an LVT flop's clock to output is about 49 ps, and a BUFx4 driving 16.5 fF
takes about 50 ps, so a launch register, two buffers and the wire take about
150 ps of the top's 500 or 600. These are estimates from the kit's Liberty and
RC figures, to be replaced by placed timing.

Power and IR drop
-----------------

The 3% static drop limit is split into 0.5% inside the slice and 2.5% at the
top, because the drops add. The slice's grid uses M1 and M2 rails and M5 and M6
straps, and its M6 straps are its power pins. The top has its own rails and M5
and M6 straps in the band and channels, M7 straps at a 5.4 um pitch over the
whole core, which reach the slices' M6 pins, and M8 and M9 straps at a 10.8 um
pitch. The M9 straps are the top's power pins, and sign-off feeds each supply
over them. M7 to M9 have 0.4 ohm a square in the kit and the slices' current
enters through the M6-M7 vias, so the M7 pitch sets most of the drop at the
slices. An analysis of one layout with the kit's resistances gave 4.0% with
M7 at 10.8 um and M8 and M9 at 21.6 um, and 1.55% with the pitches above. For
IR analysis each 128x64 SRAM counts 3 mW and each 256x64 counts 5 mW, and each
slice counts with the power of its own sign-off run.

Clocking
--------

``core_clk`` enters on the west edge and is balanced at the top against the
slices' internal insertion delay, so the band's registers and the slices'
first registers see the same mean arrival. SRAM clock pins hang on the
register tree. ``apb_clk`` clocks only the APB side of the bridge at the west
end of the band. The setup uncertainty is 30 ps and the hold uncertainty 8 ps,
with 5% derates on cells and nets and 10% on the SRAMs. Every SRAM input keeps
50 ps of hold at every corner, about four small buffers an input in the gap
west of each SRAM. Each crossing between the clocks has a ``set_max_delay`` of
1.0 ns and a ``set_false_path -hold`` with its reason in the constraints.

Kit update
----------

After first sign-off the kit bans every xp33 cell in all Vt flavors and all
SLVT flops and latches, and raises wire capacitance per unit length by 10% on
M1 to M7 with resistance unchanged. ``flow/eco/kit_update.py`` applies the
capacitance to copies of the kit's extraction rules and of the layer RC, and
the ECO's sign-off configurations (``signoff/dsv_slice_eco.toml`` and
``signoff/dsv_top_eco.toml``) extract with those rules at every corner.

The banned cells have been on the list of unused cells since the first
synthesis, and an integrated clock gate counts as a latch there, so neither
signed-off level holds one. The ECO is therefore a timing ECO. It is a script
on each level's signed-off database and leaves the RTL, the constraints and
the scripts that build that database as they are:

#. Banned instances are counted. An SLVT flop or latch would take the LVT cell
   of the same footprint, and an xp33 cell would stop the ECO, because no
   cell of its size replaces it.
#. The fillers are taken out, and setup is repaired to 5 ps and hold to the
   level's routed margin of 10 ps on the new extraction, with the router
   mending what the repair moved.
#. The flow lays the fillers again and writes the final views and GDS.

The slice is done first and its views are written again on the new wires;
the top runs on them and merges the ECO slice's GDS. The outlines, pins, pin
order, macro placement and logic stay as they are, which the sign-off's
``frozen`` check and the ECO's targets (``make targets-eco``) hold, and the
instances that the ECO adds, removes, resizes or moves stay under 6% of each
level's cells. The before and after figures of both levels are written to the
ECO record (``make signoff-eco``).

Spare cells
-----------

Both levels carry spare cells, so that a late functional change can be made
in the metal layers alone, with every cell, its place and the fill as they
are. A spare cluster holds 15 LVT cells, chosen for a fix in a register
block, a counter or a control state machine, and none of them is banned by
the kit update:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 2
     - polarity, and a flop's output taken true
   * - ``BUFx2``
     - 1
     - fan-out of a new signal
   * - ``NAND2x1``, ``NOR2x1``, ``NOR3x1``
     - 1 each
     - decode and gating
   * - ``AND2x2``
     - 2
     - enables, and gating of a bit by a common signal
   * - ``AND3x1``
     - 1
     - address decode
   * - ``OR2x2``
     - 2
     - gating, and a bit added into a read multiplexer
   * - ``AO22x1``
     - 1
     - a register's load multiplexer
   * - ``XOR2x1``
     - 1
     - counters and compares
   * - ``SDFHx1``
     - 1
     - a register bit, on a scan chain
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low

Every input is tied low and every output is left open. The gates are marked
dont-touch, so that no repair sizes or removes them. The flop is clocked by
``core_clk`` and its scan enable is ``scan_en``, so the clock tree and the
scan chains take it in like any other flop, and a flop that a change uses
keeps full scan. Its data input is tied low.

The clusters are placed after global placement, ahead of the scan stitching,
by ``flow/spare_cells.tcl``. It reads the rows, the macros and the hard
placement blockages from the database and lays a square grid of 24 um over
the core. Each grid square takes one cluster at the free spot nearest its
centre, tried in steps of 1.5 um up to 12 um each way, in two rows and clear
of the macros by 2 um. A square with no free spot takes none, so a square
over a slice or an SRAM gives its cluster to a channel beside it if one lies
in reach. No cluster goes where four macros lie within 24 um in the slice or
30 um at the top, which is where two channels cross and their trunk
repeaters crowd the global route. The gates are placed firm, and the
clusters' flops are legalized with the rest. Clusters can sit in the slice's
channels between the banks.

The grid follows from the wire that a fix can afford. A spare gate put into
a path adds its own delay and two wires, from the driver to the cluster and
back. At the slow corner an ``OR2x2`` slows by 2.6 ps per fF, and a signal
wire after the kit update has 0.19 fF and 32 ohm per um, so a wire of length
d costs about 0.49 d + 0.0031 d^2 ps. Allowing 50 ps of the 1,000 ps period
for the two wires gives d = 40 um. Every standard cell that is not a spare
must lie within 40 um (Manhattan) of a cluster. A 24 um grid leaves room for
that, since the farthest point of a square is 24 um from its centre, and a
cluster leaves the centre only where a macro or a crossing is in the way. The derivation takes an ``x2`` driver. The
``x1`` kinds slow by about twice as much per fF, so a fix on a path with
little slack should use the ``x2`` kinds (``INVx2``, ``BUFx2``, ``AND2x2``,
``OR2x2``). The targets script measures the reach on each level's final
layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of the level's cells
     - Farthest cell from a cluster
   * - ``dsv_slice``
     - 20
     - 300
     - 1.52% of 19,748 (run r165)
     - 24.4 um
   * - ``dsv_top``
     - 55
     - 825
     - 2.44% of 33,798 (run r166)
     - 29.5 um

The spares count among the placed cells, and the cell and area figures are
given with and without them. The kit update's ECO holds every spare as it
is.

Metal-only ECO
--------------

The counter freeze (section Counter freeze) is taken at the top as a
metal-only ECO, the level ``dsv_top_metal_eco``. It starts from the kit
update's ECO database of the top, which is the layout handed off in release
1.2's form, so that it is timed on the kit update's wire capacitance and uses
no banned cell. The RTL, testbench and model changes are the patches in
``eco/``. ``make metal-eco-source`` applies them to a copy under the build
folder, and the copy's RTL is synthesized as the top is, for the equivalence
check. The base design's RTL, testbench and model stay as they are.

Synthesis keeps two nets of the register block whole, with their names, for
such a change: the write strobe ``u_registers.write`` and bit 1 of the read
data, ``u_registers.access_read_data[1]``. The strobe is high in the one cycle
in which a write is performed, after any wait for a drain, since the bridge's
``access_valid`` is low while ``access_hold`` is high. The other signals that the change
needs are the outputs of named registers (the bridge's address, write flag
and write data, and the event registers) and of the core reset
synchronizer's bypass cell.

``flow/metal_eco/freeze.tcl`` makes the change on the routed database. Each
gate of the change takes the nearest free spare cell of its kind, its inputs
move from the cluster's tie net to the signals, and its output gets a new
net:

#. A spare flop next to the event registers holds freeze.
#. Each of the 20 event registers' data inputs takes the nearest free
   ``AND2`` or ``AND3`` (its inputs joined), ahead of the other gates, since
   the registers lie close together and these gates end the longest new
   paths. The decode below is ready long before the write strobe, so it can
   take spares further away.
#. Three ``AND3`` gates, a fourth over them, an inverter and an ``AND2``
   decode CONTROL (address bits 11 to 2 equal to 0x080) from the bridge's
   inverted address outputs, and an inverter gives the decode's complement.
#. An ``AO22`` selects what a write would load, inverted: the bridge's
   inverted write data bit 1 for CONTROL, else the flop's inverted output.
#. The write strobe comes last, so it passes only the final select: an
   inverter rebuilds the strobe and an ``AO22`` chooses between that and
   the flop's inverted output, which gives the inverted next state. One
   such select beside the flop feeds an inverter and an ``AND2`` with the
   synchronized core reset (the output of the reset synchronizer's bypass
   cell, active low), which drive the flop's data input.
#. The event gates are taken eight at a time, in order of place, within each
   48 um square that holds some of them, and each eight has a select of its
   own at their mean place, so that an event register samples none while
   freeze will be 1 in the cycle that adds it. Two ``BUFx2`` beside the
   flop carry the flop's inverted output and what a write would load (the
   ``AO22`` above) to the selects. Gating the registers' outputs instead
   would put two gates at the head of the counters' carry chains, where a
   trial missed setup by 136 ps.
#. The strobe reaches the selects through two inverters beside its driver,
   one for the western half of them and one for the eastern, so that its
   own net, which also enables clock gates, keeps its load. The selects
   take their spares right after the event gates, ahead of the decode.
#. An inverter, an ``AND3`` and an ``OR2`` put freeze into bit 1 of the read
   data for a read of CONTROL.

No cell is added, removed, resized or moved. Only the nets whose pins change
lose their wires, and the router routes them again from an incremental global
route. The flow then writes the final views and GDS as the variant
``metal_eco``. The sign-off configuration freezes the base layers, pins, pin
order and outline against the kit update's ECO database, and proves the
layout equal to the patched RTL's synthesis. The ECO record (``make
metal-eco-record``) lists the spares used, the nets rerouted, the wiring
changed on each layer and the figures before and after.

Budgets
=======

Cells are counted as placed. Hold buffers at the 22 SRAMs' inputs, scan-shift
hold buffers, port buffers and repeaters are added after synthesis, so the
synthesized counts are lower. The budgets of the plan are about 24,000 placed
cells a slice (about 21,000 synthesized), 13,000 at the top (11,000) and
109,000 for the block (95,000).

The size bars in the limits, 48,000 cells for the slice and 26,000 for the
top, are twice these estimates, since synthesis settings alone move the count
by half. As built, the planned size of each level is corrected to what the
layouts give: the slice 15,929 cells synthesized (4,928 registers) and 19,560
placed (run r32), the top 24,809 synthesized and 37,816 placed of its own
(run r44), and the block 116,056 placed. The top's share is larger than the
plan's because it holds 8,304 registers of its own, for the request and
return queues, the miss FIFOs and outstanding table that grow with
``OUTSTANDING_MISSES``, and the refill arbiter, and because its trunk
repeaters and port buffers fall at placement.

``OUTSTANDING_MISSES`` was chosen from the first synthesis of both levels at 8
and at 12, the ends of the accepted range (run record Run r03: cell counts
against the sizing parameter). The parameter can not bring both levels to
their budgets. Each step of four entries adds about 1,300 cells to a slice and
3,400 to the top, where the miss FIFOs and the outstanding table grow with
it. A slice is short of its budget at either value and the top is over its
budget at either value. At 12 the slice and the block come nearest their
budgets, so 12 is used.

.. list-table::
   :header-rows: 1

   * - level
     - budget, placed
     - synthesized at 8
     - synthesized at 12
     - placed at 12 (estimate)
   * - slice
     - 24,000
     - 14,338
     - 15,615
     - about 17,000
   * - top, own cells
     - 13,000
     - 21,753
     - 25,148
     - about 36,000
   * - block (4 slices and top)
     - 109,000
     - 79,105
     - 87,608
     - about 104,000

The placed estimates scale the counts at 12 by the growth seen in placement
at 8, about 10% in the slice and 45% at the top, where the trunk repeaters
and port buffers fall (Runs r09 to r11: both levels placed on the derived
floorplan, section Results). The top is over its budget by about 23,000 cells
and the slices are under theirs by about 7,000 each.

.. list-table:: Slice flops at ``OUTSTANDING_MISSES`` = 12 (estimate)
   :header-rows: 1

   * - unit
     - flops
   * - request buffer (4 x 92 bits)
     - 375
   * - lookup register and stage 3
     - 150
   * - tag array (16 x 27)
     - 430
   * - miss table (12 x 5) and miss port
     - 100
   * - hit-under-miss queue (24 x 51) and replay register
     - 1,270
   * - fill command table (12 x 47) and fill input registers
     - 880
   * - decode buffer (5 x 256)
     - 1,280
   * - pairing register and decoder state
     - 60
   * - texel register and slice return register
     - 290
   * - credits, events, idle
     - 20
   * - total
     - about 4,860

Synthesis at 12 counts 4,927 registers in the slice (run record Run r03: cell
counts against the sizing parameter).

.. list-table:: Top flops at ``OUTSTANDING_MISSES`` = 12 (estimate)
   :header-rows: 1

   * - unit
     - flops
   * - input skid (2 x 94 bits with the stored descriptor fields, reserved bits not stored)
     - 190
   * - distributor and request launch (4 x 93)
     - 390
   * - descriptors (8 x 98) and staging
     - 880
   * - APB bridge and reset synchronizers
     - 180
   * - event counters (8 x 32)
     - 260
   * - metadata valid bits (2 x 256) and lookup
     - 600
   * - miss FIFOs (4 x 12 x 31) and their pointers
     - 1,540
   * - arbiter, fill command, refill request and credits
     - 190
   * - outstanding table (48 ids x 9)
     - 435
   * - beat input and pair registers
     - 800
   * - return buffers (4 x 5 x 138)
     - 2,760
   * - return output and skid registers
     - 280
   * - drain and control
     - 30
   * - total
     - about 8,490

Synthesis at 12 counts 8,254 registers at the top. The first plan gave the
top 4,500 flops. The return buffers, sized for the credit round trip, and the
miss FIFOs, which grow with ``OUTSTANDING_MISSES``, take most of the
difference.

SLVT cells are at most 28% of the cells at each level. Flops, latches, clock
gates and clock buffers are LVT, so the banned SLVT sequential cells of the
kit update are never used. xp33 cells are on the dont-use list from the first
synthesis, while the scan flops and ICGs that the platform also bars are
allowed.

The kit update bans every xp33 cell and every SLVT flop and latch, and raises
wire capacitance on M1 to M7 by 10%, resistance unchanged. With the banned
cells never used, the ECO changes only the cells that timing repair touches,
which must stay under 6% of each level. A placed path at the period has about
15 to 20 stages. Each net carries a few fF of wire, and 10% of that costs a
small driver about 1 ps a stage, so the update costs about 20 ps on such a
path. A setup margin of 20 ps is therefore kept at SS after extraction, so
that the ECO repairs few paths.
