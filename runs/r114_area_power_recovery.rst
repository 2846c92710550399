Runs r114 to r123: area and power recovery at the top
=====================================================

Estimates: setup at SS, hold at FF and power in this record include the
metadata SRAMs, which have a typical Liberty view only (Timing budgets,
section SRAMs with a typical view only).

Release 1.1's top placed 37,371 cells of its own against 24,834 from
synthesis, and drew 16.25 mW in its own instances on the workload. The
slice is unchanged in every run here and was rebuilt byte for byte.

Where the cells went
--------------------

Run r114 rebuilt the top from main (b4beb48, whose design inputs equal
0b21a54's) and gave release 1.1's layout byte for byte, so the breakdown
below reads the release run's own files (r91): its netlists and DEF, and the
setup and hold slack of each class at its output pins on sign-off's
extraction, with the layout's constraints (scan ports free), from ``make
cell-breakdown``. Buffers are sorted by the nets that they drive, traced
through their trees to the slice pins or registers at the ends.

.. include:: r114_breakdown_r91.txt
   :literal:

The repair margins were 40 ps of setup and 15 ps of hold behind the tree, 30
and 10 ps after routing, with area priced at a tenth of its default. Most
classes end with far more slack than any target asks for: the refill beat
buffers at +199 ps, the far requests at +83 ps, the scan links at +762 ps
of setup. Their count follows from three causes.

- Timing-driven placement kept its own repair (8,626 buffers, +17.8% of
  the cell area in its first pass), and the repair behind the tree took
  3,409 of them out again.
- Hold was repaired to 15 ps: 1,093 buffers at the input ports, whose
  budgets start at 0 ps, and 1,509 on scan links, 1,394 of them on the 1,619
  links that crossed clock leaves, since each chain was only reordered
  within its own flops.
- No register enable at the top was a clock gate but for the return
  buffer's: the refill arbiter's 3,171 registers took every clock edge
  (4.2 mW) behind 3,796 AND-OR multiplexers.

The slice's breakdown (r90) is short: 15,929 cells from synthesis, 19,560
placed. It holds 851 hold buffers at input ports, 481 on scan links, 228 at
the banks, 591 port buffers, 305 clock buffers and 1,073 placement and setup
buffers. The slice keeps its layout in release 1.2.

Changes
-------

- Synthesis turns the top's register enables into clock gates (168 gates,
  2,872 registers), but for the registers on the ports' paths, and the
  floorplan step joins their test enables to ``scan_en``: 20,264 cells from
  synthesis instead of 24,834.
- The core chains are laid again over all of the domain's flops, leaf by
  leaf (7,761 of 8,340 links within a leaf instead of 6,704).
- Timing-driven placement keeps none of its buffers.
- Hold is repaired to 5 ps behind the tree and after routing, with the
  kit's delay cells (``HB1xp67`` to ``HB4xp67``).
- Setup is repaired to 35 ps behind the tree and 30 ps after routing; a
  power recovery pass follows the repair behind the tree, and the first
  routed round gives slack beyond the margin back to area.
- The layout times ``scan_en`` with the whole period, which the far slices'
  scan enable pins otherwise took, so that every recovery pass was taken
  back.

Runs
----

Each run took the top from synthesis through routing (``make route-top``),
six threads, r123 eight. Quick STA is the project's own session on the
routed database with the flow's extraction and the functional constraints
read after it (it read r116 3.3 ps worse than sign-off).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - area um2
     - overflow
     - setup, hold ps
   * - r91
     - release 1.1
     - 37,371
     - 5,934.2
     - 2,222
     - +52.6, +13.3 (sign-off)
   * - r115
     - clock gates, chains by leaf, no placement buffers, margins 30/25 and
       5/5, recovery
     - 30,220 behind the tree
     - 
     - global route stopped: 938 nets had to cross the north column
       channel over 849 tracks
     - 
   * - r116
     - r115, placement keeps its second pass (overflow 0.2)
     - 32,552
     - 5,669.0
     - 286
     - +22.3, +11.0 (sign-off, partial)
   * - r117
     - r116, ``scan_en`` with the whole period
     - 32,861
     - 
     - 478
     - 
   * - r118
     - r117, hold with delay cells behind the tree
     - 32,992
     - 5,519.0
     - 455
     - +27.0, +11.0 (quick)
   * - r119
     - r118 without placement buffers
     - 32,041
     - 5,562.3
     - 1,398
     - 
   * - r120
     - r119, delay cells after routing, margins 35/30
     - 31,634
     - 5,528.6
     - 996
     - +40.2, +6.9 (quick)
   * - r121
     - r120 without timing-driven placement
     - 32,370
     - 5,554.7
     - 718
     - 
   * - r122
     - r120 at placement density 0.70
     - 31,612
     - 5,494.4
     - 1,861
     - 
   * - r123
     - r120 at eight threads in main (4012f3d)
     - 31,634
     - 5,528.6
     - 996
     - +41.4, +6.7 (own session on sign-off's extraction)

r115 ran into the router's stop: the repair after global placement put its
buffers where the wires ran, into the column channel between the north
slices. r116 kept the placement's second repair pass and routed, but its
sign-off setup slack was +22.3 ps: the clock gates move the mean arrival
about 50 ps behind the ungated port registers, and the input paths lost it
(``ret_ready`` to ``u_return_merge.skid_data[29]``). Delay cells for hold
halved the input ports' hold cells (1,078 to 534), and the margins of r120
put the top back above +25 ps.

r120 and r123 are the same layout at six and eight threads. On r123 sign-off
(``--only``, its own folder) passed slack, electrical, clocks, placement,
routing and power; its own instances drew 12.49 mW against 16.25 mW, the
registers 3.06 mW against 6.21 mW. The kit-update ECO added 207 cells and
resized 320 (the targets script, which also counts moved cells, gave 577 of
31,640, 1.82%, in the release run) and its flow timing ended at +27.4 ps. Flat timing gave
+22.7 ps inside a slice, +40.8 ps across the boundary, +42.8 ps inside the
top and +6.9 ps of hold.

Breakdown of r123, on the extraction of its partial sign-off run:

.. include:: r114_breakdown_r123.txt
   :literal:

What stays
----------

The cells and the area stay above the release 1.2 targets (30,760 cells and
5,460 um2), after three approaches: the synthesis and repair settings above
(r115 to r117), delay cells for hold (r118 to r120) and the placement's
settings (r121, r122). 7,554 of the top's cells in r123 are repeaters on
the wires between the band and the slices' pins (beats, returns, commands,
far requests and other slice outputs), whose lengths the floorplan fixes,
and 2,787 of them drive the refill beats alone, at +153 ps of setup. A planned repeater scheme for those buses
was not tried.

Release run r124 to r127
------------------------

One ``make signoff`` from a clean clone of d74ca58 (empty ``HOME``, eight
threads, ``SIGNOFF_ARGS=--record``) rebuilt both levels: the slice byte for
byte as in release 1.1, the top byte for byte as r123. Runs r124 to r127 are
its slice, top, slice ECO and top ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r91, r93)
     - release 1.2 (r125, r127)
   * - verdicts
     - SIGNOFF PASS at all four levels
     - SIGNOFF PASS at all four levels
   * - top's own cells as placed
     - 37,371
     - 31,634 (pending against 30,760)
   * - block cells as placed
     - 115,611
     - 109,874 (pending against 109,000)
   * - top cell area
     - 5,934.2 um2
     - 5,528.6 um2 (pending against 5,460)
   * - top's own power on the workload (estimate)
     - 26.25 mW
     - 22.49 mW (151.12 less 4 x 32.16)
   * - top setup at SS, hold at FF (estimate)
     - +52.6 ps, +13.3 ps
     - +41.9 ps, +5.9 ps (shift; +6.6 ps functional)
   * - flat setup, every path (estimate)
     - +22.7 ps inside a slice
     - +22.7 ps inside a slice, +40.8 ps across the boundary, +42.8 ps
       inside the top; hold +6.9 ps
   * - top after the ECO (estimate)
     - +46.1 ps, 168 of 37,465 changed (0.45%)
     - +34.0 ps, 577 of 31,640 changed (1.82%)
   * - flat after the ECO (estimate)
     - +14.0 ps inside a slice, +34.0 ps across the boundary
     - setup +14.0 ps inside a slice, +27.4 ps across the boundary, +33.9 ps inside the top; hold +7.8 ps
   * - global-route overflow total
     - 2,222
     - 1,011 (pending against 0; cap 2,222 met)

Power of the top on the workload (sign-off's figures, mW; the slices count
with their own runs' power inside the macro figure):

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - sequential
     - combinational
     - macro
     - leakage
     - total
   * - r91
     - 2.75
     - 6.21
     - 1.65
     - 144.27
     - 0.31
     - 154.89
   * - r125
     - 2.73
     - 3.06
     - 1.07
     - 144.27
     - 0.30
     - 151.12

The worst setup path of r125 at SS runs from ``u_slice3`` (a far slice's
return output) to ``u_return_merge.out_data[49]``, +41.9 ps; the worst hold
path at FF runs from ``apb_pwdata[21]`` to
``u_apb_bridge.held_write_data[21]``, +6.6 ps in the functional mode and
+5.9 ps in shift. The scan shift simulation passed through all 17 chains
(1,813 clocks), and the clock gates' test enables on ``scan_en``.

``make cell-breakdown`` on the release build gives the r123 table above
exactly. ``make handoff`` followed the release run in 14 minutes (exit 0;
resolved constraints 24 of 24 equal to their sign-off runs).
