Runs r79 to r93: release 1.1
============================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

Release 1.1 changes the top's request path, keeps the reset synchronizers'
scan bypass as cells of its own, and repairs the top's setup to a margin.
The slice's RTL, constraints and layout are those of release 1.0: its routed
DEF is byte for byte the one of r58 in every build below.

Request path
------------

Release 1.0's worst path at the top ran from the skid's head register
through the descriptor read by view and the 24-bit key add into the far
slices' request buffers (+0.2 ps at SS, r59). The design review of the change
(rows T1 to T5) showed that moving both the read and the add ahead of the
skid would put about 476 ps on the request port's path, where 219 ps were
left, and the testbench checks a hit latency of exactly 7 cycles, so no stage
could be added. The skid now reads the descriptor on acceptance and stores
format, stencil flag and depth base, and the distributor adds the tile
offset behind the head register. A request credit is used from the cycle
after it arrives, so ``sreq_valid`` and the skid's pop no longer wait on a
far slice's wire. The bench passes unchanged in both simulators, with 1,000
quads per 1,000 cycles and a latency of 7. The rate of hits under a refill
fell from 555 to 497 quads per 1,000 cycles (review row T5).

The trial layouts used release 1.0's floorplan:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow's setup at SS
     - worst path
   * - r79
     - new request path
     - +4.1 ps
     - ``u_request_input.head[24]`` through the key add to ``u_slice3/sreq_data[48]``
   * - r80
     - setup repaired to 40 ps after the clock tree and 30 ps after routing
     - +53.0 ps (sign-off's slack check +55.3 ps, hold +13.6 ps)
     - 
   * - r81
     - kit-update ECO on r80
     - +36.0 ps in the ECO's own timing, 122 cells added
     - 
   * - r82
     - reset bypass cells and constraints added
     - +29.8 ps (sign-off's slack check +34.7 ps, hold +13.4 ps,
       electrical passes)
     - ``ret_ready`` into ``u_return_merge.skid_data``, a port path with two
       hold buffers

The flow's repair stops at zero slack, which left r79 at +4.1 ps with the
add still on the path to the far slices and three small buffers driving the
wire, so the top's settings now repair setup to a margin
(``SETUP_SLACK_MARGIN`` and the routed repair's setup margin).

Reset bypass
------------

Each reset synchronizer output now passes a ``dsv_scan_mux`` (an inverter and
an AO22 of the kit, kept by synthesis), so case analysis on ``scan_mode``
stops the reset pins at the AO22 in the functional mode. The false paths from
the reset pins to every register's D pin and to the slices' reset pins are
gone from both modes and from flat timing (``constraints/dsv_top.flat.sdc``
is removed). ``make reset-paths`` lists what the timer reaches from each
reset pin, on the synthesized netlist (slow corner):

============  =============================================================  ==============
mode, pin     end points                                                     worst slack
============  =============================================================  ==============
func,         the first two stages' asynchronous clear of                    +956.1 ps
core_rst_n    ``u_core_reset_core``; none through the bypass
func,         the same of ``u_apb_reset_apb`` and ``u_apb_reset_core``;       +948.9 ps
apb_rst_n     none through the bypass
shift,        1,157 data pins and the four slices' ``core_rst_n``             +8,319.0 ps
core_rst_n
shift,        86 data pins, under the bound between the clocks                +448.0 ps
apb_rst_n
============  =============================================================  ==============

On release 1.0's synthesized netlist the same functional check finds 1,163
end points from ``core_rst_n`` beside the two clears, and fails, and
``make reset-paths-fault`` (the bypass selects tied to 1) fails as it must.
Sign-off's exceptions fell from 20 with 7,404 excepted end points (r59) to
14 with 352, and its crossing entry of scheme "other" on ``core_rst_n`` is
gone.

Floorplan
---------

Runs r62 to r78 (run record Runs r62 to r78) found the cause of the top's
overflow and a floorplan without cells in the channels whose global route
ended without overflow on release 1.0's netlist. With release 1.1's netlist
it did not hold:

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - global route
     - result
   * - r83
     - no cells in the channels, south beat bus unbuffered (state of r71)
     - 0 / 0 / 0
     - sign-off setup +84.8 ps, hold +11.2 ps; electrical fails, 34 pins at
       ``u_slice2``'s beat inputs over the slew limit (worst 395 ps of 309)
   * - r84
     - beat bus repeaters in a bay, band M5 straps split (state of r77)
     - 2 / 0 / 8, all in the band
     - whole sign-off: setup +78.7 ps, hold +8.1 ps; electrical fails at one
       pin (``rebuffer12333/A``, 331 ps of 320), driven by
       ``u_slice3/sret_data[131]`` over about 135 um with no room for a
       repeater
   * - r85
     - kit-update ECO on r84, setup repaired to 5 and then 25 ps
     - 
     - +8.8 and +8.9 ps in the ECO's own timing, under the 15 ps target;
       the worst paths cross the same unbuffered wires
   * - r86
     - r84 with design repair 15% under the slew limit
     - 1 / 0 / 1
     - flow's setup at SS -41.2 ps
   * - r82
     - release 1.0's floorplan
     - 9 / 4 / 2,125
     - sign-off setup +34.7 ps, hold +13.4 ps, electrical passes
   * - r87
     - kit-update ECO on r82, setup repaired to 25 ps
     - 
     - +6.3 ps before the repair and +28.5 ps after it in the ECO's own
       timing, 200 cells added

The floorplans without cells in the channels leave each far slice's pins
driving up to 290 um with no place for a repeater, so they trade the overflow
for slew and for the kit update's margin. Release 1.1 keeps release 1.0's
floorplan and grid. Its global route ends with 2,125 overflowed gcell edges
in r82 and 2,222 in the release layout (r91), where 713 of the 741
congested gcells lie in the channels between the slices and none in the
band; the detailed router clears them. The target stands in the pending list
with these figures.

.. code-block:: text

   2222 overflowed gcell edges, 741 congested gcells; band from y = 135.54 um
   channels between the slices        Horizontal   713
   channels between the slices        Vertical       2
   over u_slice1                      Horizontal     1
   over u_slice3                      Horizontal    25

.. image:: ../doc/images/dsv_top_r91_congestion.png
   :alt: overflowed gcells of the release 1.1 top's global route over the floorplan

Clock slew at a metadata SRAM's leaf
------------------------------------

A first release run from a clean clone of commit e5992f2 (runs r88 and r89)
passed the slice and stopped at the top's clock check, which failed at TT
on one leaf:

.. code-block:: text

   fail slew/func/TT: 88.356 ps (at most 60), u_refill_arbiter.beat_data_q[231]$_DFF_P_/CLK; 35 of 8356 pins over

The leaf ``clknet_leaf_269_core_clk`` is driven by a BUFx4 and carries 17
flops of the refill arbiter and, since the flow hangs the metadata SRAMs'
clock pins on the nearest leaf once the tree is built, the clock pin of
``u_meta_way1``. The flow now gives the leaf that takes a macro's clock pin
the largest tree buffer (BUFx12f), and the run was stopped and made again
from commit 0b21a54 (runs r90 to r93).

Release run
-----------

``make signoff`` ran from a clean clone of commit 0b21a54 (the release
commit) with an empty ``HOME`` and eight threads, with the locked outline
goals in force and the ECO included, and ``--record``, since no earlier whole
run of the new layouts existed: the record check wrote the figures to
runs/signoff.csv in place of comparing them. It took 146 minutes;
``make handoff`` followed in 13 minutes: ``make resolved-sdc`` wrote the
24 resolved constraint files, each gave its sign-off run's worst setup and
hold slack (24 of 24), and the fault run failed on every bad input.

.. code-block:: text

   SIGNOFF PASS dsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS targets: 0 of 32 missed or not measured, 1 open as pending
   SIGNOFF PASS dsv_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsv_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FAIL targets: 1 of 40 missed or not measured

The open target is the top's global-route overflow, 2,222 overflowed gcell
edges, which stands in the pending list. Every own check (chain trace, scan
shift, four-state reset and flat timing, each with its fault run) passed, and
so did the baseline's targets. The ECO's target run failed on one row, so
``make signoff`` exited with status 2: the targets script found the pending
overflow row, which the ECO run does not measure, and took it for a row with
no target::

   ERROR  dsv_top    global_route_overflow                  a measured target                          listed as pending in signoff/pending, but no such target  [signoff/pending]

With that case noted in the ECO run in place of failing it (commit 7077f10),
``make targets-eco`` on the same build passed, 0 of 40 missed, and
``make targets`` again 0 of 32 with the overflow open. The ECO record that
the run wrote is now ``runs/eco_record.rst``. The slice's layout is byte for byte that of r32 and
r58.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target of release 1.1
   * - top setup slack, func, SS, with the slices' views
     - +0.2 ps (r59)
     - +52.6 ps (r91)
     - at least +25 ps
   * - flat setup slack, every path
     - +0.6 ps across the slice boundary, +22.7 ps inside a slice (r44)
     - +43.5 ps across the boundary, +22.7 ps inside a slice, +51.2 ps
       inside the top (r91)
     - at least +20 ps
   * - top setup slack after the ECO
     - +11.8 ps (r61)
     - +46.1 ps (r93)
     - at least +15 ps
   * - ECO's changed instances at the top
     - 0.88% (r61)
     - 0.45% (168 of 37,465) (r93)
     - under 6%
   * - flat setup slack after the ECO
     - +11.3 ps (r51)
     - +34.0 ps across the boundary, +14.0 ps inside a slice (r93)
     - at least +10 ps
   * - slice setup slack, func, SS
     - +30.9 ps (r58), +23.6 ps after the ECO (r60)
     - the same layout: +30.9 ps (r90), +23.6 ps after the ECO (r92)
     - at least +25 ps, +20 ps after the ECO
   * - hold at FF
     - slice +11.0, top +11.9, slice ECO +11.8, top ECO +13.4 ps
     - slice +11.0, top +13.3, slice ECO +11.8, top ECO +13.7 ps
     - passes
   * - top global route, overflowed gcell edges
     - 2,259 (r44)
     - 2,222 (r91), open
     - 0
   * - false paths from a reset port to data pins or the slices' reset
     - in both modes and in flat timing
     - none
     - none
   * - sign-off exceptions at the top
     - 20, with 7,404 excepted end points (r59)
     - 14, with 352 (r91)
     - 
   * - top power
     - 155.3 mW (r59)
     - 154.9 mW (r91)
     - 
   * - hit rate of hits under a refill
     - 555 quads per 1,000 cycles (r59)
     - 497 (r91)
     - 

Not checked
-----------

The floorplans of r83 to r86 had no whole sign-off but r84's, whose
``levels`` check failed because that build held no sign-off run of the
slice. Run r79 to r87 figures other than sign-off's are the flow's own
reports. The sign-off command's release bars (``--release``) were not run,
because an item is pending.
