===================================
Bangka-DSV interface specification
===================================

Ports
=====

Bangka-DSV has four interfaces on ``core_clk``, two to the sampler and two to
the texture L1, and an APB slave on ``apb_clk``. Every port of the first four
is sampled or launched on the rising edge of ``core_clk``. A valid/ready
transfer takes place on an edge where both are high.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.0 GHz core clock
   * - ``apb_clk``
     - in
     - 1
     - 
     - 100 MHz APB clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan mode, 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - 
     - chain inputs. Chain 4s + c runs through slice s chain c, chain 16 is
       on ``apb_clk``.
   * - ``scan_out``
     - out
     - 17
     - 
     - chain outputs
   * - ``req_valid``
     - in
     - 1
     - core
     - request valid
   * - ``req_ready``
     - out
     - 1
     - core
     - request ready, driven from a flop
   * - ``req_data``
     - in
     - 128
     - core
     - request word
   * - ``ret_valid``
     - out
     - 1
     - core
     - return valid
   * - ``ret_ready``
     - in
     - 1
     - core
     - return ready, any pattern, feeds flops only
   * - ``ret_data``
     - out
     - 128
     - core
     - texel i at bits ``[32*i +: 32]``, in request order
   * - ``ret_tag``
     - out
     - 10
     - core
     - the request's tag
   * - ``rfq_valid``
     - out
     - 1
     - core
     - refill request, one per cycle at most, uses one credit
   * - ``rfq_data``
     - out
     - 64
     - core
     - refill request word
   * - ``rfq_credit``
     - in
     - 1
     - core
     - returns one refill credit per cycle that it is high
   * - ``rfr_valid``
     - in
     - 1
     - core
     - refill beat valid, no ready
   * - ``rfr_id``
     - in
     - 8
     - core
     - the id of the beat's request
   * - ``rfr_data``
     - in
     - 256
     - core
     - beat, byte j of the 32 at bits ``[8*j +: 8]``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data, zero on an error
   * - ``apb_pready``
     - out
     - 1
     - apb
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer error, valid with ``apb_pready``

Requests and returns
====================

.. list-table:: Request word (``req_data``)
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - tag
   * - [12:10]
     - view (descriptor index)
   * - [15:13]
     - reserved, zero
   * - [39:16]
     - tile index within the surface
   * - [45:40], [51:46], [57:52], [63:58]
     - offset of texel 0 to 3, each ``{y[2:0], x[2:0]}`` within the 8x8 tile
   * - [67:64]
     - texel mask, bit i enables texel i
   * - [127:68]
     - reserved, zero

The block ignores the reserved bits. Each request gets exactly one return with
its tag. A masked texel returns zero. A request with mask 0 is looked up like
any other, may miss and fetch its tile, and returns zeros. The texel values
are those of the Bangka-DSV specification, sections Formats and tiles, Fill
rules and Depth conversion. The block does not interpret tags, so the sampler
can tell returns apart only if it keeps its outstanding tags distinct.

``req_ready`` does not depend on ``req_valid`` in the same cycle, and only a
handshake transfers a request. ``ret_valid``, ``ret_data`` and ``ret_tag`` stay
stable until the return handshake. A hit without contention returns 7 cycles
after its request, counted from the request handshake edge to the return
handshake edge with ``ret_ready`` high, and each extra read cycle of a
conflict adds one (specification, Conflicts and contention). A miss adds the
metadata lookup, the L1's latency, the decode and the replay, and has no
bound. One quad per cycle is accepted and returned on hits without contention.
The refill arbiter takes one miss at a time and holds it through a metadata
fetch. When a slice's misses come faster, its miss entries run out and the
request port stalls for every slice (``test=misses`` in runs r124 to r127: 497
hit quads per 1,000 cycles with one raw miss in 25 requests, each also a
metadata miss, at an L1 latency of 20 to 40 cycles).

Refill link
===========

.. list-table:: Refill request word (``rfq_data``)
   :header-rows: 1

   * - bits
     - field
   * - [26:0]
     - beat address, byte address [31:5]
   * - [31:27]
     - beat count, 1 to 16
   * - [39:32]
     - id
   * - [63:40]
     - zero

.. list-table:: Refill ids
   :header-rows: 1

   * - id
     - use
   * - ``{2'b00, slice[1:0], entry[3:0]}``, entry 0 to 11
     - tile fill for miss entry ``entry`` of slice ``slice``, 3, 5, 8 or 16
       beats
   * - 0x80
     - metadata fetch, 1 beat

The block starts with ``REFILL_CREDITS`` (8) credits after a core reset and
sends a request only while it holds one. It takes a credit in the cycle in
which it sends the request, and the L1 returns it with one ``rfq_credit``
pulse when the request leaves the L1's request queue. Since that is well
before the beats return, up to 48 tile fills and one metadata fetch can be
outstanding at once. Beat k of a request holds the 32 bytes at byte address
(beat address + k) x 32. Every outstanding id is distinct, and an id is
reused only after the last beat of its request. An id is outstanding from the
edge after the one that transfers its request until its last beat, so a beat
sampled on or before the transfer edge is not outstanding.

Registers
=========

The registers are 32 bits wide at byte addresses. All of them exist in the
core domain, and the APB side holds one transfer at a time and hands it over.
Unlisted addresses, writes to read-only registers and reads of COMMIT give
``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. Unlisted bits read zero
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 24 8 18 30

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x20 v + 0x00
     - DESC_CONFIG(v)
     - RO
     - 0, ``apb_rst_n``
     - [1:0] format (0 D24S8, 1 D24X8, 2 D32F, 3 D32F_S8X24), [2] plane (0
       depth, 1 stencil)
   * - 0x20 v + 0x04
     - DESC_DEPTH_BASE(v)
     - RO
     - 0, ``apb_rst_n``
     - [31:9] surface base, [8:0] zero
   * - 0x20 v + 0x08
     - DESC_META_BASE(v)
     - RO
     - 0, ``apb_rst_n``
     - [31:0] metadata byte address
   * - 0x20 v + 0x0C
     - DESC_DEPTH_CLEAR(v)
     - RO
     - 0, ``apb_rst_n``
     - [31:0] depth clear value
   * - 0x20 v + 0x10
     - DESC_STENCIL_CLEAR(v)
     - RO
     - 0, ``apb_rst_n``
     - [7:0] stencil clear value
   * - 0x100
     - STAGE_CONFIG
     - RW
     - 0, ``apb_rst_n``
     - as DESC_CONFIG
   * - 0x104
     - STAGE_DEPTH_BASE
     - RW
     - 0, ``apb_rst_n``
     - as DESC_DEPTH_BASE, [8:0] read zero
   * - 0x108
     - STAGE_META_BASE
     - RW
     - 0, ``apb_rst_n``
     - as DESC_META_BASE
   * - 0x10C
     - STAGE_DEPTH_CLEAR
     - RW
     - 0, ``apb_rst_n``
     - as DESC_DEPTH_CLEAR
   * - 0x110
     - STAGE_STENCIL_CLEAR
     - RW
     - 0, ``apb_rst_n``
     - as DESC_STENCIL_CLEAR
   * - 0x114
     - COMMIT
     - WO
     - 
     - [2:0] view. After a drain the five staging words become descriptor v
       together.
   * - 0x200
     - CONTROL
     - RW
     - 0, ``core_rst_n``
     - [0] invalidate. Writing 1 starts an invalidate, writing 0 does
       nothing. Reads 1 until the invalidate is done. [1] freeze. In the
       base design it reads 0 and ignores writes. In the metal ECO design
       every write loads it, and while it is 1 the counters hold their
       values and drop the events (specification, Counter freeze (metal
       ECO)). A write of 1 clears freeze, so a driver that keeps the
       counters frozen invalidates with a write of 3. Software tells the
       designs apart by writing 2 and reading bit 1, then writes 0, because
       the metal ECO design is frozen by that test. A freeze write waits for
       a drain like any CONTROL write, for as long as the misses at the L1
       take. The cycle of an event in the freeze
       rules is the cycle at the top's event register, which a slice's
       events (counters 2, 3, 4 and 7) reach one cycle after the slice's
       stage 3.
   * - 0x204
     - STATUS
     - RO
     - 
     - [0] idle, [1] drain in progress, 1 from the completion of a COMMIT or
       of a CONTROL write with bit 0 set until that drain has acted or a
       core reset has dropped it
   * - 0x300 + 4 i
     - COUNTER(i), i = 0 to 7
     - RO
     - 0, ``core_rst_n``
     - [31:0] event count, wraps

v is the view, 0 to 7. STATUS.idle is 1 when the skid is empty, every slice
is idle, the refill arbiter is idle, no id is outstanding at the L1, and the
return buffers and output registers are empty.

.. list-table:: Event counters
   :header-rows: 1

   * - i
     - counts
   * - 0
     - request handshakes
   * - 1
     - return handshakes
   * - 2
     - requests read as a hit in stage 3 (including a join whose fill completes
       in that cycle)
   * - 3
     - requests that allocate a miss entry
   * - 4
     - requests that join a pending miss
   * - 5
     - metadata fetches
   * - 6
     - beats dropped because their id was not outstanding (beats that arrive
       during a core reset are dropped without being counted)
   * - 7
     - read cycles after the first of each request

Each request is counted once in exactly one of counters 2, 3 and 4, when its
stage 3 outcome is decided. A stall in stage 3 is not counted. Once STATUS.idle
is 1, counters 0 and 1 are equal and equal to the sum of counters 2, 3 and 4
since the last core reset, modulo 2^32. In the metal ECO design this holds
while no event has been lost to a freeze since that reset.

An APB write that starts a drain (COMMIT, CONTROL with bit 0 set) completes
once the action is latched, not after the drain. While a drain is in
progress, writes to the staging registers, COMMIT and CONTROL wait with
``apb_pready`` low until the drain has acted, and every other access
completes as usual. At the nominal clocks a transfer has exactly four wait
states unless it waits for a drain, for the clear after an APB reset or for
the end of an APB reset. At other clock ratios the number differs, because
the request and acknowledge each cross two synchronizers.

APB transfers and core reset
----------------------------

The core answers every APB transfer exactly once. The handshake between the
two sides is reset by ``apb_rst_n`` alone, so a core reset neither loses nor
repeats an answer. While the core domain is in reset, from the second
``core_clk`` edge after ``core_rst_n`` falls until the fourth edge after it
rises, the core answers each request with ``apb_pslverr`` = 1,
``apb_prdata`` = 0 and no effect. Such a transfer takes the normal handshake
time, four wait states at the nominal clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - case
     - ``apb_pslverr``
     - effect
   * - the core acted on the transfer before its domain entered reset,
       including the two ``core_clk`` cycles after ``core_rst_n`` falls
     - as for any transfer, 0 for a valid access
     - taken exactly once. The reset then clears CONTROL and the counters,
       and drops a commit whose drain has not acted.
   * - the core sees the request while its domain is in reset, or was
       waiting on a drain when the reset came
     - 1
     - none

So ``apb_pslverr`` = 0 always means that the transfer took effect once, and
``apb_pslverr`` = 1 always means that it had none.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two requests to one missing tile
     - One L1 fetch. The first allocates a miss entry, the second joins it,
       or hits if the fill has completed. Both return the tile's values. This
       holds also when they come through the depth and stencil views of one
       surface, because both planes are filled together.
   * - one address through two tile indices (two views with different bases)
     - Tile indices that select one slice share one slot and one fetch,
       because the key is the address. Tile indices in different slices are
       cached separately, with one fetch each.
   * - a hit on a pending tile
     - The request joins the pending miss and returns after the fill has
       completed. If the fill completes in the cycle of the join, the
       request is read as a hit one cycle later. A full queue stalls it.
   * - eviction against queued and in-flight reads
     - A slot that is pending or named by a queued request is never evicted.
       A request looked up while a victim is taken is looked up again. Reads
       issued before the eviction complete before any fill write reaches the
       slot, so a return never holds texels of another tile.
   * - fill writes against reads
     - Fill writes go only to a pending slot and reads only to valid slots.
       A read waits while the banks are taken by a fill. A tile is read only
       after its fill has completed.
   * - returns of different requests
     - Order is free, also within one slice and for requests to one tile.
       The sampler matches returns by tag.
   * - returns of two slices in one cycle
     - Both are returned, one after the other, by round-robin.
   * - descriptor commit against requests in flight
     - Requests accepted before the drain closes ``req_ready`` use the old
       descriptor throughout, misses included. Requests accepted after it
       reopens use the new one. None sees a mix.
   * - staging writes or a second COMMIT during a drain
     - They wait until the drain has acted, so the commit in progress copies
       the staging words as they were when it was written.
   * - clear value or format change of a surface with cached tiles
     - Cached tiles keep the values they were filled with until an
       invalidate. Software must invalidate after such a change. Without it a
       request returns old or new values depending on whether its tile was
       cached, and which tiles are cached is not specified.
   * - two views of one surface with different formats, metadata bases or
       clear values
     - Not allowed. A tile holds the values of whichever view missed on it
       first.
   * - surface memory or metadata changed while tiles are cached
     - Not seen until an invalidate, as for a clear value change.
   * - invalidate against outstanding misses
     - The drain waits until every miss has completed and every accepted
       request has left the slices, then clears the tags and the metadata
       valid bits. No miss is cut short. Requests accepted afterwards miss.
   * - a beat whose id is not outstanding
     - Dropped and counted in counter 6, with no other effect.
   * - ``rfq_credit`` in the cycle of ``rfq_valid``
     - Both count, and the credit can be used in the next cycle.
   * - APB access while the core is in reset
     - The core answers with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no
       effect, after the normal handshake. A transfer that overlaps the
       assertion of ``core_rst_n`` completes with ``apb_pslverr`` = 0 exactly
       when it took effect once (section APB transfers and core reset).
   * - APB access while an APB reset's clear is pending
     - Waits until the clear is done, then completes normally.

Resets
======

Either reset can be asserted alone, at any time, for at least 4 cycles of its
own clock, with both clocks running. Assertion acts at once through the reset
synchronizers and release is synchronized. Every request accepted before a
core reset and not yet returned is lost. In the table below, the first edge is
the first ``core_clk`` edge after the assertion.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - while ``core_rst_n`` is asserted
     - while ``apb_rst_n`` is asserted
   * - ``req_ready``
     - 0 from the first ``core_clk`` edge
     - 0 from the third ``core_clk`` edge, until the clear after the drain
       is done and the reset has ended in the core domain
   * - ``ret_valid``
     - 0 from the first ``core_clk`` edge
     - normal, requests accepted before the reset are returned
   * - ``rfq_valid``
     - 0 from the first ``core_clk`` edge
     - normal
   * - ``rfq_credit``
     - ignored
     - normal
   * - ``rfr_*``
     - beats dropped, not counted, from the first ``core_clk`` edge until
       the reset has ended in the core domain
     - normal
   * - APB
     - answered by the core with an error and no effect, as in section APB
       transfers and core reset
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0

What each reset clears is listed in the Bangka-DSV specification, section
Resets. A core reset keeps the descriptors and staging registers, and an APB
reset keeps the caches and counters.

After a core reset, ``req_ready`` rises on the fifth ``core_clk`` edge after
``core_rst_n`` rises, unless an APB reset or its clear holds the port. A
request in the first cycle that ``req_ready`` is high is accepted and handled
like any other. It misses, because the tags and metadata valid bits are
clear, and the block has all 8 refill credits. The reset ends in the core
domain on the fourth ``core_clk`` edge after ``core_rst_n`` rises. A beat
sampled on a later edge is dropped and counted in counter 6, since no id is
outstanding, and one sampled earlier is dropped without being counted.

The sampler keeps running through an APB reset alone, so ``req_ready`` is
driven from the APB reset's fully synchronous version in ``core_clk``. It is
low from the third ``core_clk`` edge after ``apb_rst_n`` falls. A request
accepted before then is served with the descriptor that was in effect,
because the descriptors are cleared only after the drain.

The APB reset ends in the APB domain on the fourth ``apb_clk`` edge after
``apb_rst_n`` rises. A transfer may start on any edge after ``apb_rst_n``
rises. One whose access phase begins earlier is held with ``apb_pready`` low
until then, and then completes normally. The bridge never replays a transfer
from before the reset. The first APB transfer waits until the core has drained
and cleared the descriptors, then takes effect, so a write in the first cycle
after release is never lost to the clear. ``req_ready`` rises once the clear is
done and the synchronized reset has ended. A request accepted then uses the
cleared descriptor of its view (format D24S8, plane depth, bases and clear
values zero) until software commits a new one.

Obligations of the neighbours
=============================

The sampler must:

- drive reserved request bits to zero
- reset its outstanding tags together with ``core_rst_n``, because returns in
  flight are lost
- accept returns in any order and match them by tag

The L1 must:

- take every ``rfq_valid``, for which the credits guarantee room in its
  request queue of ``REFILL_CREDITS`` (8) entries
- pulse ``rfq_credit`` once for each request when it leaves that queue,
  never more often than requests were sent, and send no initial credits
- return every beat of a request in address order with the request's id, at
  most one beat per cycle
- once the first beat of a request has been sent, send all its beats before
  any beat of another request (gaps are allowed)
- reset its port to this block (request queue, accepted requests, credit
  pulses in flight and outstanding ids) together with the block's
  ``core_rst_n``

The slice keeps one pairing register for the stencil halves of raw
D32F_S8X24 beats and relies on the order and no-interleave rules. It asserts
that the register is empty at each even beat of such a fill, so a simulation
with an L1 that breaks the rule stops there.

Software must give every view of one surface the same format, metadata base
and clear values, and invalidate after changing them or the surface's memory
or metadata.
