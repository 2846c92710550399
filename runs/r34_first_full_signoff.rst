Runs r34 to r47: whole sign-off of both levels at RTL freeze
============================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

The whole sign-off (``signoff run signoff/NAME.toml -j 6``, both modes, the
SS, TT and FF corners) ran on the slice of run r32 and on the tops of runs r33
and r36. Each slice run took about 25 minutes and each top run about 30.

Slice (r34)
-----------

Run r34 ended SIGNOFF OPEN: 26 checks passed, and only the run record was
open, because ``runs/signoff.csv`` had no row for the slice yet.

.. code-block:: text

   setup_slack_func_SS_ns 0.030935   hold_slack_func_FF_ns 0.011005
   power_mw 32.158   ir_drop_pct 0.399   placed_cells 19560   drc_violations 0
   SIGNOFF OPEN dsv_slice (not signed off): 26 passed; open: record

Six mutants survived, within the bars. One of them (slot 10 left out of the
slots named by queued requests) is caught since by a new part of
``+test=same_tile``. The others are explained in the verification document,
section Coverage and mutants.

Top on the layout of r33 (r35)
------------------------------

Run r35 was stopped once the checks below had reported, since each of them
called for a new layout. Gate-level simulation and power passed, so the
round-robin fix of commit 88d3baf cured the workload failure of run r26.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - report
     - fix
   * - equiv, rtl
     - ``16 of 1826 macro inputs differ: u_slice3/scan_in[0] ...``
     - The stitch had moved the slices' scan inputs onto the top's flops.
       A core chain now enters its slice from the port, as the RTL has it,
       and continues from the slice's scan output through the top's flops.
   * - crossings
     - ``1161 crossings with no [[crossing]] entry: core_rst_n
       (asynchronous) to u_slice3.core_rst_n``
     - Listed with its reason (signoff/dsv_top.toml). The entry for the
       slices' scan outputs matched nothing and went.
   * - ir
     - ``drop/VDD: 3.9937 % (at most 2.5), 28 mV at u_slice1``;
       VSS 3.42%
     - The slices' current enters through the M6-M7 vias, and M7 to M9 have
       0.4 ohm a square. An analysis of the same layout with the kit's
       resistances gave 4.00% as it stood and 1.55% with M7 at a 5.4 um
       pitch and M8 and M9 at 10.8 um, which the grid now has.
   * - structure, constrained, gatesim, power
     - pass
     - Their open items went.

Top with the new chains and grid (r36)
--------------------------------------

Run r36 routed the top with the chains through the slices first and the
denser grid: setup +52.6 ps, hold +12.2 ps, no router violation, 42,051
cells. Flat timing of it failed 408 endpoints by up to 52.8 ps, all from
``core_rst_n`` into the slices' registers.

.. code-block:: text

   -52.8  core_rst_n -> u_slice3/u_datapath.u_fill_path.u_tile_decoder.compute_block[2]$_SDFFE_PP0P_/D
     0.0  364.5 v input external delay
    57.1  473.5 ^ _26646_/Y (OA222x2_ASAP7_75t_L)
                  ... 11 buffers over the channel into u_slice3 ...
          974.3   data required time (set_max_delay 1000 less setup)

The OA222 holds the reset synchronizer's scan-mode bypass merged with the
slices' reset AND gate. With ``scan_mode`` at 0 the pin's input of that gate is
not sensitized, but the timer traced it, and the views had shown the same
path 120 ps better, because the slice's model folds its clock latency into an
arc that the ``-ignore_clock_latency`` bound ignores. In functional mode the
pins reach logic only through the synchronizers' asynchronous clear, which is
not timed, so commit 0929341 makes them false paths in that mode, while shift
mode keeps the one-period bound on the bypass. The flat run now also fails on
any failing endpoint, and did so on this layout with the earlier constraints.

Slice again (r38, r39)
----------------------

Run r38 repeated the slice's run with ``--record``, which wrote its 19 figures
to ``runs/signoff.csv``. It failed only because its open item for the record
no longer held a failure. Run r39, on the same layout with the figures
committed, is the slice's sign-off:

.. code-block:: text

   SIGNOFF PASS dsv_slice: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults

The lock check is not applicable in these runs because they were made from a
second checkout of the same commit, beside which the locked limits do not
lie; CI runs it.

Top routed with the false reset paths (r37, r40)
------------------------------------------------

Run r37 routed the top with the reset pins false in functional mode: setup
+56.7 ps, hold +13.2 ps, no router violation, 38,599 cells. Flat timing passed
(setup +22.7 ps inside a slice, +56.6 ps across the boundary; hold +12.9 ps).
Run r40 judged it. Power (155 mW) and gate-level simulation passed, and the
denser grid held the drop to 1.56% on VDD and 1.58% on VSS. Three items
failed, and the run was stopped before DRC, mutants and levels.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - report
     - fix
   * - slack
     - ``setup/shift/SS: -0.009336 ns, core_rst_n to
       u_apb_bridge.read_word[15]$_DFFE_PP_/D``
     - In shift mode the bypass is open and the bound was still 1 ns, while
       one core period is 10 ns there. The bound is now the period.
   * - constrained
     - ``apb_clk to core_clk: no bound on the paths to
       u_apb_reset_core.first_stage$_DFF_PP0_/RESETN``
     - The false path had also unbounded the APB reset's crossing into the
       core's synchronizer. The pins are bounded at the synchronizers again,
       and only their paths to data inputs and to the slices' reset are
       false in functional mode.
   * - clocks
     - ``slew/func/TT: 60.723 ps (at most 60),
       u_refill_arbiter.beat_data_q[218]$_DFF_P_/CLK``
     - The top's tree holds sink slew to 50 ps at the slow corner.

Top with bounded reset crossings (r41, r42)
------------------------------------------

Run r41 routed the top with those fixes: setup +6.4 ps, hold +13.8 ps, 38,743
cells, flat timing +6.9 ps and +13.8 ps. Run r42 judged it with ``--record``:
slack, power, drop (1.56% and 1.58%), gate-level simulation, crossings,
equivalence and LVS passed. It was stopped before DRC, mutants and levels,
on three failures.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - report
     - fix
   * - sdc
     - ``limits/shift: set_max_delay: 10 (at most 1)``
     - The locked limits allow a bound of 1 ns at most. The shift bound is
       1 ns again, and in shift mode, where scan_en holds every flop on its
       scan input, the pins' paths to D pins and to the slices' reset are
       false.
   * - constrained
     - ``apb_clk to core_clk: no bound on the paths to
       u_apb_reset_core.first_stage$_DFF_PP0_/RESETN``
     - The register data pins of the false path took in the asynchronous
       clear pins. The false paths now end on D pins alone.
   * - clocks
     - ``slew/func/TT: 74.208 ps (at most 60),
       u_refill_arbiter.beat_data_q[177]$_DFF_P_/CLK; 12 of 8304 pins over``
     - The sink-slew bound given to the tree made it worse: the tree met
       37 ps and the slew came from routing. The bound is gone, and the top's
       routing hook evens out the routed tree to 50 ps.

Clock slew and the last top (r43 to r45)
----------------------------------------

Run r43 evened out the routed tree in the top's routing hook. Its round lost
setup slack and was undone, and one leaf of 46 refill-beat registers in the
band's north-east corner still reached 105 ps of slew at the slow corner.
Run r44 limits the top's leaves to 24 registers, and the worst clock pin there
reads 72.5 ps at the slow corner, against 105 ps before. Run r44 routed at
+0.7 ps setup and +12.7 ps hold with no router violation and 37,816 cells.
Flat timing passed at +0.6 ps setup, on the distributor's path from
``u_request_input.head`` through the tile key's adder into
``u_slice3/u_request_buffer``, and +12.6 ps hold. CI's early sign-off found
the APB reset's shift-mode crossing unbounded by the shift-mode false path,
which now takes the core reset alone.

Run r45 judged r44 with ``--record``. Every check that ran passed, among them
slack (setup +0.2 ps at SS, hold +11.9 ps at FF), clocks, constrained, sdc,
crossings, equivalence, LVS and gate-level simulation. Its power and drop
(0.67%) counted the slices at their Liberty power only, and the note said why:
the slice's passing run r39 had been made on a GDS that a later make of
route-slice had written again with new dates, so the top no longer matched
it, and the levels check would have failed for the same reason. The final GDS
is now written with its dates zeroed (``flow/gds_zero_dates.py``), and run r45
was stopped before DRC, mutants and levels. Run r46 is the slice's whole run on
that GDS, and run r47 the top's, with ``--record``.

Runs r46 and r47
----------------

Run r46 passed the slice on the undated GDS, and run r47 the top on it with
``--record``; the project's target script then passed every target, the drop
of both levels added included (0.40% and 1.58%, 1.98% of the 3%).

.. code-block:: text

   SIGNOFF PASS dsv_slice: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS dsv_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record
   setup_slack_ns=0.000233 hold_slack_ns=0.011865 power_mw=155.29

.. list-table:: Top, before and after
   :header-rows: 1

   * - figure
     - r35 (layout r33)
     - r47 (layout r44)
   * - setup slack, SS
     - not reached
     - +0.2 ps
   * - hold slack, FF
     - not reached
     - +11.9 ps
   * - static drop, VDD and VSS
     - 3.99% and 3.42%
     - 1.56% and 1.58%
   * - failing checks
     - equiv, rtl, crossings, ir and four stale open items
     - none

The setup slack of the top is thin: its worst path runs from the request
queue's head through the distributor's tile key adder into the far slices.
The lock check was not applicable in runs r38 to r47, which were made from a
second checkout of each commit beside which the locked limits do not lie;
CI runs it on every landing. Neither run has been repeated by one
``make signoff`` from a clean checkout.
