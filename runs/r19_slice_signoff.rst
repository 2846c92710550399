Runs r19, r20 and r27: whole sign-off of the routed slice
=========================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

All three runs are ``signoff run signoff/dsv_slice.toml --out
build/signoff/full_slice -j 8`` on the routed slice of r18, in both modes
(``func``, ``shift``) and at SS, TT and FF. Each took 16 to 18 minutes. The
layout did not change after r20. Run r27 was made once the RTL owners had
mended the assertions that failed the gate-level runs of r20.

Cause and fix
-------------

The first run (r19) failed ``parasitics`` at every corner: 7,535 of 19,681
loaded nets had partial parasitics, and ``power`` and ``ir`` stopped on the
same mismatch. The router writes register names such as
``smiss_data[0]$_DFFE_PP_`` into the DEF with bare brackets. OpenROAD reads
them as bus bits, so the SPEF that sign-off extracts names those instances in
a way that its own reader no longer finds. Every net that touched one of the
4,900 such registers lost part of its wiring in the timer.

``flow/escape_def_names.py`` now escapes the brackets of instance names as the
final DEF is copied to ``build/dsv_slice/final`` (``make route-slice``). The
layout and the GDS are unchanged. An extraction of the escaped DEF in
OpenROAD left no partially annotated driver, against 7,535 before, and the
second run (r20) passed ``parasitics``, ``power`` and ``ir``.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - nets with partial parasitics
     - 7,535
     - 0
   * - setup slack, SS
     - +36.7 ps
     - +34.8 ps
   * - hold slack, FF
     - +3.9 ps
     - +11.8 ps
   * - supply drop
     - not run
     - 0.40% (2.79 mV), limit 0.5%
   * - power
     - not run
     - 31.9 mW, 29.1 mW of it the banks' stated 3 mW each and their Liberty

Verdict of r20
--------------

``SIGNOFF FAIL``: 25 checks passed, ``gatesim``, ``structure`` and ``record``
failed. Timing, layout, DRC, LVS, equivalence, bench, coverage and mutants
passed. In r19 the bench, coverage and mutants had stayed open on a failing
test of the APB bridge (``core_reset``), which the RTL owners mended between
the two runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and cause
   * - slack
     - pass, 36 items
     - setup +34.8 ps (SS), hold +11.8 ps (FF), +22.7 ps (TT), +39.3 ps (SS)
   * - clocks
     - pass
     - latency 173 ps, skew 32 ps, port skew 18 ps, clock slew 48 ps
   * - routing, drc
     - pass
     - 0 router markers; 0 deck violations, 22,996 markers in 12 rules that
       stock blocks break too (the grid's via stacks among them), on 36 of 105
       windows
   * - power, ir
     - pass
     - 31.9 mW, drop 0.40%
   * - structure
     - fail
     - ``scan_out[0..3]`` constant and ``scan_in[0..3]`` unread: the chains
       are not stitched yet
   * - gatesim
     - fail, 0 of 24
     - the assertion ``credit_range`` of the top's request distributor
       (``g_credit_check[3]``) fires at the first clock edge in every test
       that starts with all flops at 1 (seed 2 and ``ones``); see below
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the slice (a run with ``--record``)

The ``gatesim`` failure is not in the layout. The slice is simulated as its
netlist inside the top's RTL bench, and the top's ``core_rst_n`` is the fully
synchronous output of a reset synchronizer, whose plain flops start
deasserted when every flop starts at 1. ``disable iff (!core_rst_n)`` then does
not hold the check off, and ``credit_count`` starts above
``SLICE_REQUEST_ENTRIES``. The assertion needs to stay off until the first
reset has reached the counter. That is an RTL change and is left to the RTL
owners.

::

    SIGNOFF FAIL dsv_slice (not signed off): 25 passed; failed: gatesim, structure, record
    setup_slack_ns=0.034791 hold_slack_ns=0.011775 power_mw=31.905
    PASS  ir           2 of 2 items passed, 1026 s
    FAIL  gatesim      0 of 24 items passed, 850 s

Verdict of r27
--------------

``SIGNOFF OPEN``: 26 checks passed, and ``structure`` and ``record`` stay open
on the two entries of the project's list of open items (the unstitched scan
ports, and the row of ``runs/signoff.csv`` that waits for a passing run).
``gatesim`` passed all 24 runs, and every figure of timing, power, drop and
DRC equals that of r20. The mutants' score was 90%.

::

    SIGNOFF OPEN dsv_slice (not signed off): 26 passed; open: structure, record
    PASS  gatesim      24 of 24 items passed, 907 s
    PASS  drc          3 of 3 items passed, 983 s

Nothing was waived. No run was recorded (``--record``).
