Run r13: early sign-off of the constraints on the placed levels
===============================================================

The design descriptions that sign-off reads were not yet in the repository at
first, so this run used throwaway descriptions under ``build/`` (top, RTL
files, clocks, resets, macros and the constraint files of each mode) with the
sign-off configurations as committed, on the globally placed DEF of each level
of r09 and r10 (``signoff run ... --early``). Nothing of this is committed.

With the configurations as committed both levels failed only in ``sdc``:
lock, placement (taps), constrained and exceptions passed. Every failure was
a port without a ``[[timing.port]]`` entry that gives its budget, driver or
load: all data ports of the slice, whose own budgets are not among the locked
limits, and at the top the scan ports in both modes and the north and APB
ports in the shift mode, since the locked entries name the functional mode
alone. The slice's clock port also lacked a driving cell, which the
constraints now give it except in the session that writes the slice's views.

With the entries below added to copies of the configurations, both levels
came out ``SIGNOFF PARTIAL`` with every early check passed (slice: 22 of 22
``sdc`` items; top: 23 of 23), which is the best verdict of an early run.

.. list-table::
   :header-rows: 1

   * - level
     - entries
   * - slice
     - ``*``: driver ``BUFx2_ASAP7_75t_R``, load 20 fF; ``sreq_*``,
       ``sret_*``: input [0, 0.6] ns, output [0, 0.5] ns; ``scmd_*``,
       ``sbeat_*``, ``sinvalidate``, ``core_rst_n``: input [0, 0.6] ns;
       ``smiss_*``, ``sidle``, ``sevents*``: output [0, 0.5] ns;
       ``scan_*``: input [0, 10] %, output [0, 40] % of the period
   * - top
     - ``req_*``, ``rfq_*``: [0, 0.45] ns, ``ret_*``: [0, 0.5] ns,
       ``rfr_*``: input [0, 0.4] ns, ``apb_p*``: [0, 4.0] ns, each for the
       shift mode; ``scan_*``: input [0, 10] %, output [0, 40] % of the period

At the top the early run noted the 16 ``scan_out`` pins that the slices' chains
will drive once stitched, and that the reset inputs are timed by their
``set_max_delay`` alone.

Once the design descriptions were committed, the same early run was repeated
on the globally placed DEF of r14 and r15 with the repository's descriptions
and the entries above added to copies of the configurations. Both levels again
came out ``SIGNOFF PARTIAL`` with lock, placement, constrained, exceptions and
sdc passed (slice 20,946 and top 37,321 timed endpoints).
