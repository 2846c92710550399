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
     - 8 (4 to 12 accepted)
     - miss entries per slice, set at first synthesis to meet the cell budget
   * - ``QUEUE_DEPTH``
     - 16
     - hit-under-miss queue entries per slice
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
     - refill request credits, the L1's request queue depth

Units
=====

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - input skid
     - Two entries. Captures the request at the north pins. ``req_ready`` is
       driven from a flop.
   * - distributor
     - Reads the descriptor of the request's view, forms the tile address and
       key, and sends the request to slice ``tile[1:0]`` against that slice's
       request credits.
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
     - ``OUTSTANDING_MISSES`` entries, each naming the slot that its fill
       writes.
   * - hit-under-miss queue
     - ``QUEUE_DEPTH`` requests waiting on a pending slot. Each holds its
       miss entry and slot.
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
     - request handshake at the north pins
   * - 1
     - slice request buffer
     - descriptor read, tile address and key, slice select, trunk to the slice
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
the end of stage 2, ``sreq_credit`` pulses in the next cycle and the top uses
the credit in the cycle it arrives. The loop is 2 cycles, so the four entries
leave two for stalls of the buffer head. A return credit is taken in stage 3,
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
register and is written with that of beat 2b + 1 as one stencil word. This
relies on the L1 keeping each request's beats together. Compressed beats land
unchanged in the pending slot's own rows, beat k in row 8s + k, bank j taking
beat bits ``[64*j +: 64]``. After the last beat the decoder, which takes one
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

The buffer head is looked up in stage 2. In stage 3 the slot's state is read
again and the request is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - state of the matching slot
     - action in stage 3
   * - valid, not pending
     - hit, read
   * - pending
     - join. The request enters the queue marked with the slot's miss entry.
       If the entry completes in this cycle, the request holds one cycle and
       is read as a hit. If the queue is full, it stalls.
   * - no match
     - miss. A free miss entry and a victim slot are taken, the key is
       written, pending is set and valid cleared. The request enters the
       queue and a miss message (entry, view, tile) goes to the top. With no
       free entry or a full queue, it stalls.

The victim is a slot that is neither pending nor named by any queue entry.
The request in stage 2 during an allocation is looked up again in the next
cycle, so it can never hit the victim's old key. The replacement state is a
not-recently-used bit per slot or a round-robin pointer, the designers' choice,
and the reference model accepts any slot that the rule allows.

A fill completes when its last raw beat is written, or when the decoder has
written a compressed or clear tile. The slot becomes valid and not pending,
the entry is freed, and every queued request marked with it becomes ready.
Ready requests replay into stage 3 ahead of the lookup register, without a
new lookup, and leave in any order. Returns of one slice may pass each other,
and returns of different slices always may.

Invalidate is sent to the slices only when the block has drained. It clears
every valid bit and the replacement state.

Refill
======

The arbiter takes the slices' misses round-robin from a FIFO per slice of
depth ``OUTSTANDING_MISSES``, one miss at a time. A slice never has more misses
outstanding than that, so the FIFO never overflows. For each miss it looks up
the metadata entry, and on a metadata miss it fetches the group and tries
again. It then sends either a clear fill command alone, or the fill command
and an L1 request, the command no later than the request.

The metadata group address is G = (``meta_base`` + (tile >> 1)) >> 2, 30 bits,
eight entries per group. The index is G[7:0] and the tag G[29:8]. A miss
fetches one beat at beat address G >> 3 with id 0x80 and takes 32-bit word
G[2:0] of it. The victim way is an invalid one, else the way named by a
round-robin bit.

The refill request carries the beat address (byte address [31:5]), the beat
count (1 to 16) and an id. A tile fill uses id ``{2'b00, slice[1:0],
entry[3:0]}``. The block holds a credit counter that resets to
``REFILL_CREDITS``. Each request uses one credit and each ``rfq_credit``
pulse returns one. The L1 returns every beat of a request in address order
with its id, at most one beat per cycle, and never interleaves the beats of two
requests. The top keeps an outstanding table per id with the expected and
received beat counts, forwards each beat to its slice with its index, and
frees the id with the last beat. A beat whose id is not outstanding is dropped
and counted. Beats reach the slices through one registered stage per slice
pair (slices 0 and 1, slices 2 and 3). The block puts no bound on the L1's
latency.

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
old or the whole new descriptor. Clear values belong to the surface. Every
view of one surface must hold the same format and clear values, and software
must invalidate after changing them or the surface's contents.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through ``dsv_reset_sync``, one synchronizer per reset and clock.
Functional registers reset synchronously from the synchronized reset, and
every clock gate's enable includes it, so gated registers are reset too.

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
       dropped), counters, the core side of the bridge
     - descriptors, staging, SRAM contents (unreachable until refilled)
   * - APB alone
     - the APB side of the bridge at once. In the core domain the event is
       latched, the port is drained, and then descriptors and staging are
       cleared.
     - tags, metadata, counters, CONTROL (an invalidate in progress finishes)

No port accepts a transfer while the logic behind it is in reset. The ports'
behaviour during and after each reset is given in the interface
specification, section Resets. While the APB reset is asserted, and until its
clear is done, the core acts on no APB transfer. After a core reset the core
acts only on a bridge request that it has first seen low, and the bridge's
acknowledge is cleared asynchronously. The L1's port to this block and the
sampler's outstanding tags are reset with ``core_rst_n``.

Clock gating and scan
=====================

Clock gates (``dsv_clock_gate``) cover register groups with a common enable:
tag slots, queue entries, miss table entries, the decode buffer, request
buffer entries, return buffer entries and descriptors. The test enable is
``scan_en``. Every enable includes the domain's synchronized reset, and the
tag gates also include invalidate.

Only the reset synchronizers and the bridge's acknowledge use an asynchronous
clear, bypassed by ``scan_mode``. Chains stay within one clock domain and
never end on a synchronizer's first stage. In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 10 ns.

.. list-table:: Scan chains (lengths estimated from the flop budget)
   :header-rows: 1

   * - chains
     - clock
     - content
     - length
   * - slice chains 0 to 3
     - ``core_clk``
     - a quarter of the slice's flops each
     - about 1,050
   * - top 4s + c (16 chains)
     - ``core_clk``
     - a sixteenth of the top's core flops, then chain c of ``u_slice<s>``
     - about 1,530
   * - top 16
     - ``apb_clk``
     - the APB side of the bridge and its synchronizers
     - about 50

One shift of the longest chain takes about 1,530 cycles, 15.3 us at 10 ns.

Floorplan and clocking
======================

RTL freeze is not declared. The outlines below are derived from a cell area
estimate and will be derived again from the synthesized and placed cell area
at freeze.

Slice outline
-------------

Utilization is standard-cell area, with scan flops, plus SRAM area, over core
area, and is 54% at freeze. The standard-cell area is estimated from the
budgets of the Budgets section and the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area each (um2)
     - area (um2)
   * - scan flops (SDFHx1 0.365 and larger)
     - 4,200
     - 0.38
     - 1,600
   * - other cells
     - 19,800
     - 0.12
     - 2,380
   * - clock gates and taps
     - 
     - 
     - 60
   * - standard cells (estimate)
     - 24,000
     - 
     - 4,040
   * - SRAMs 16.72 x 21.6 um
     - 5
     - 361.2
     - 1,806
   * - total
     - 
     - 
     - 5,846

The core area is 5,846 / 0.54 = 10,830 um2, chosen as 154.0 x 70.2 um (260
rows of 0.27 um, 10,811 um2, 54.1%), wide side north. With a 1 um margin the
slice outline is 156 x 72.2 um. An error of 0.03 um2 in the average cell area moves the core by
about 1,100 um2, about 10%.

The five SRAMs stand in a row along the south edge, unrotated, with their pins
on the west edges facing the logic. A gap of about 10 um west of each holds its
pin access and the hold buffers at its inputs, so the row takes 5 x (16.72 +
10) = 134 um of the 154. Tags and queue sit in the middle, the decoder under
the fill pins, and the crossbar and conversion under the return pins. Every
pin is on the north edge, on M3 and M5. The slice routes on M1 to M6.

.. list-table:: Slice pins (north edge)
   :header-rows: 1

   * - group
     - pins
   * - ``sreq_*``, ``sreq_credit``
     - 94
   * - ``sret_*``, ``sret_credit``
     - 140
   * - ``smiss_*``
     - 31
   * - ``scmd_*``
     - 51
   * - ``sbeat_*``
     - 264
   * - ``sinvalidate``, ``sidle``, ``sevents``
     - 6
   * - clock, reset, scan
     - 11
   * - total
     - 597

597 pins over 154 um is one pin per 0.26 um, or 0.52 um per layer when they
alternate between M3 and M5, 14 M3 or 10 M5 tracks.

Top outline
-----------

The slices stand in a 2x2 array under a band along the north edge.
``u_slice0`` and ``u_slice1`` form the west column and ``u_slice2`` and
``u_slice3`` the east column, the even slice on the north row, so each beat
pair register feeds one column. All four are placed unrotated. The channels
between the columns and between the rows are 10 um, within the 12 um allowed,
and the die has a 2 um margin.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - width
     - 2 x 156 + 10 + 2 x 2
     - 326 um
   * - height at 1.6:1
     - 326 / 1.6
     - 203.75 um
   * - slice array height
     - 2 + 72.2 + 10 + 72.2
     - 156.4 um
   * - band
     - 203.75 - 156.4
     - 47.35 um
   * - metadata SRAMs
     - 2 x 16.72 + 8 um gap + 2 um margin at the east end
     - 43.4 um of the band's length

The band holds the top logic and every north pin. The two 16.72 x 42 um
metadata SRAMs stand unrotated at its east end, beside the refill arbiter and
the L1 pins, because over an SRAM only M6 runs east to west and the band's
middle carries the buses. The 8 um gap between them gives the eastern SRAM's
west pins their access. The band's area outside the SRAMs is about
13,400 um2, against about 3,600 um2 of top cells (estimate), so the band is
sized by its buses and pins rather than its cells.

The far slices are reached over the near slices on M7, which runs north to
south and is unused inside the slices. A slice's 597 signals take a quarter
of the 2,437 M7 tracks over a 156 um slice. The top routes on M1 to M7 and
uses M8 and M9 for power.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - content
     - pins
     - spacing
   * - north, west half
     - sampler: ``req_*``, ``ret_*``
     - 270
     - 0.60 um over 163 um
   * - north, east half
     - L1: ``rfq_*``, ``rfr_*``
     - 331
     - 0.49 um over 163 um
   * - west
     - APB (81), clocks and resets (4), scan (36)
     - 121
     - 1.68 um over 204 um

North pins alternate between M5 and M7, so pins on one layer are at least
0.98 um apart, 20 M5 or 15 M7 tracks. West pins use M4 and M6.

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
     - about 90 ps (pin buffer, short wire, setup)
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
channel (82.2 um from the band to a far slice's north edge, plus the run inside
the band). The slice is constrained with an input delay of 600 ps and an output
delay of 500 ps on every data port, which leaves it 370 ps from pin to its
first register and 470 ps from its last register to the pin. The larger share
goes to the top on the request side because stage 1 also reads the descriptor
and adds the tile offset before the trunk.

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
straps, and its M6 straps are its power pins. Its own drop from those pins is
expected to be about 0.15%, well within 0.5%. The top adds M8 and M9 straps,
joins them to the slices' M6 pins through M7, and has its own rails in the
band and channels. The top is fed at points that model the SM grid's power
bumps on a 50 um square pitch, VDD and VSS alternating along each row, each
bump feeding the M9 straps under it. For IR analysis each 128x64 SRAM counts
3 mW and each 256x64 counts 5 mW. The drop is measured by sign-off at both
levels, which has not been run.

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

Budgets
=======

Cells are counted as placed. Hold buffers at the 22 SRAMs' inputs, scan-shift
hold buffers, port buffers and repeaters add about 15% after synthesis, so
the synthesized counts are lower. ``OUTSTANDING_MISSES`` is set at first
synthesis so that the placed slice comes nearest 24,000 cells and the whole
block 109,000.

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - synthesized
   * - slice
     - about 24,000
     - about 21,000
   * - top, own cells
     - about 13,000
     - about 11,000
   * - block (4 slices and top)
     - about 109,000
     - about 95,000

.. list-table:: Slice flops (``OUTSTANDING_MISSES`` = 8)
   :header-rows: 1

   * - unit
     - flops
   * - request buffer (4 x 92 bits)
     - 375
   * - lookup register and stage 3
     - 150
   * - tag array (16 x 27)
     - 430
   * - miss table and miss port
     - 90
   * - hit-under-miss queue (16 x 50)
     - 800
   * - fill command table (8 x 47) and fill input registers
     - 690
   * - decode buffer (5 x 256)
     - 1,280
   * - pairing register and decoder state
     - 60
   * - texel register and slice return register
     - 290
   * - credits, events, idle
     - 20
   * - total
     - about 4,200

.. list-table:: Top flops
   :header-rows: 1

   * - unit
     - flops
   * - input skid (2 x 68 bits, reserved bits not stored)
     - 140
   * - distributor and request launch (4 x 93)
     - 390
   * - descriptors (8 x 98) and staging
     - 880
   * - APB bridge and reset synchronizers
     - 110
   * - event counters (8 x 32)
     - 260
   * - metadata valid bits (2 x 256) and lookup
     - 600
   * - miss FIFOs (4 x 8 x 30)
     - 960
   * - arbiter, fill command, refill request and credits
     - 190
   * - outstanding table
     - 330
   * - beat input and pair registers
     - 800
   * - return buffers (4 x 5 x 138)
     - 2,760
   * - return output and skid registers
     - 280
   * - drain and control
     - 30
   * - total
     - about 7,700

The top's flops are well above the 4,500 of the first plan, mostly because
the return buffers are sized for the credit round trip. That leaves about
5,000 other cells inside the top's 13,000, which the return and miss muxes
largely take. The top is therefore at risk of exceeding its budget, and first
synthesis decides.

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
