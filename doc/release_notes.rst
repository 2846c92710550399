========================
Bangka-DSV release notes
========================

A release of Bangka-DSV is made by ``make signoff`` from a clean checkout of
its release commit on eight threads, and stays buildable from that commit.

.. list-table::
   :header-rows: 1

   * - release
     - release commit
     - RTL freeze
     - runs
     - run record
   * - 1.0
     - cae059a
     - dba0749
     - r58 to r61
     - Runs r58 to r61: release 1.0 from a clean checkout
   * - 1.1
     - 0b21a54
     - 0b21a54
     - r90 to r93
     - Runs r79 to r93: release 1.1
   * - 1.2
     - d74ca58
     - 0b21a54
     - r124 to r127
     - Runs r114 to r123: area and power recovery at the top
   * - 1.3 (not yet made)
     - 
     - c8ef3ac (base); ``eco/`` patches for the metal ECO
     - r165 to r171; r172 to r176 (figures recorded); r177 to r181 (last
       whole run, record checked)
     - Runs r162 to r171: the freeze's next state selected beside the event
       gates; Runs r172 to r181: the sign-off figures of the current
       layouts recorded

Release 1.0
===========

Release 1.0 was made from commit cae059a, and its RTL was frozen at commit
dba0749. ``make signoff`` took 114 minutes on eight threads from a clean
checkout of cae059a, and ``make handoff`` took 12 minutes after it. The slice
and the top gave SIGNOFF PASS in runs r58 and r59, and the levels after the
kit-update ECO did so in runs r60 and r61.

The slice's layout is that of run r32. Release 1.1 keeps it unchanged, along
with the top's floorplan and power grid and the testbench with its twelve
runs.

The top's worst path ran from the skid's head register through the
descriptor read and the tile key's add into the far slices' request buffers,
with +0.2 ps at SS, and the kit update's wires broke it by 22 ps.

Release 1.1
===========

Release 1.1 was made from commit 0b21a54, the release commit, and its RTL
freeze is declared at that commit. Its figures are those of runs r90 to r93.

Changes
-------

Release 1.1 changes three things against release 1.0.

Request path
   The input skid reads the view's descriptor on acceptance and stores
   format, stencil flag and depth base, so the tile key's add starts from the
   head register. A request credit is used from the cycle after it arrives.
   The add could not also move ahead of the skid, because the request port's
   path would then have missed by about 250 ps, and the testbench checks a
   hit latency of exactly 7 cycles (Bangka-DSV design review, case T1). The
   findings of release 1.1's request path review are settled in the design
   review's table, with those of the plan's two reviews.

Reset bypass
   Each reset synchronizer's scan-mode bypass is a kit AO22 and inverter in
   a wrapper of its own, which synthesis keeps, so case analysis on
   ``scan_mode`` stops the reset pins there. The false paths from the reset
   pins to every register and to the slices' reset are gone from both modes
   and from flat timing (Timing budgets, section Crossings and resets).
   ``make reset-paths`` shows what the timer reaches from each pin.

Margin
   The top's layout repairs setup to 40 ps after the clock tree and 30 ps
   after routing, and the kit-update ECO repairs it to 25 ps.

With the descriptor read on acceptance and setup repaired to a margin, the
top's worst path at SS has +52.6 ps on the slices' views, and in flat timing
the paths across the slice boundary have +43.5 ps. The worst flat path lies
inside a slice (+22.7 ps), whose layout is unchanged. The slice keeps setup
+30.9 ps at SS and hold +11.0 ps at FF in both modes, as in release 1.0.

.. list-table:: Setup slack of ``core_clk`` at SS (estimates)
   :header-rows: 1

   * - path
     - release 1.0 (runs r58 to r61)
     - release 1.1 (runs r90 to r93)
   * - top, on the slices' views
     - +0.2 ps (r59)
     - +52.6 ps (r91)
   * - top, after the ECO
     - +11.8 ps
     - +46.1 ps
   * - flat, across the slice boundary
     - +0.6 ps
     - +43.5 ps
   * - flat, across the slice boundary, after the ECO
     - +11.3 ps
     - +34.0 ps

Release run
-----------

One ``make signoff`` from a clean clone of 0b21a54, with an empty ``HOME``,
eight threads and the locked outline goals in force, gave SIGNOFF PASS at
dsv_slice, dsv_top, dsv_slice_eco and dsv_top_eco, with the lock check, and
every own check passed (runs r90 to r93, run record Runs r79 to r93: release
1.1). It took 146 minutes. The baseline's targets passed with one item open,
the global-route overflow below. The run recorded its figures in
``runs/signoff.csv`` (``--record``) in place of comparing them, since no
earlier whole run of the new layouts existed.

The ECO's target run ended with one error, so ``make signoff`` exited
non-zero. The targets script took the pending overflow row, which only the
baseline measures, for a row with no target. With that handling fixed in
commit 7077f10, ``make targets-eco`` on the same build passes, 0 of 40
missed.

``make handoff`` followed in 13 minutes, and each of the 24 resolved
constraint files gave its sign-off run's worst setup and hold slack.

The test command ran through ``.ci/run`` with an empty ``HOME`` in clean
clones of three commits, and passed in each.

.. list-table::
   :header-rows: 1

   * - commit
     - contents
     - time
   * - dbfb951
     - release 1.1's commit with the pending list's final text
     - 17 min 15 s, while the release run took the other cores
   * - 26349d6
     - the release record
     - 16 min 25 s
   * - 3b99234
     - the scan-mode reset bench in the top's mutants check
     - 16 min 41 s

Global-route overflow
---------------------

The floorplan and power grid are those of release 1.0. The top's global route
ends with 2,222 overflowed gcell edges (r91). Of the 741 congested gcells, 713
lie in the channels between the slices and none in the band, and the detailed
router clears them. A global route without an overflowed gcell edge is a
target of release 1.1. The overflow stands in ``signoff/pending``, where the
targets script reports it as open, and the design review's case R17 stays
open. Because the overflow is pending, the sign-off command's release bars
(``--release``) were not run.

Two other floorplans were tried. A floorplan without cells in the channels
ended the global route without overflow, but its slices' pins then drive long
wires with no room for a repeater, and it failed sign-off's slew check or the
ECO's setup target (run records Runs r62 to r78 and Runs r79 to r93). A
second approach put a repeater above every pin of the far slices and kept
cells out of the column channel. Its global route ended with 2 overflowed
gcell edges (r99) and it met sign-off's timing, but the project's flat timing
failed inside the top, at +10.9 ps against the target of +20 ps and with hold
missed by 1.7 ps. It was not taken (commits bc1d003 and e0074a0, run record
Runs r94 to r113).

After the release
-----------------

Since the release commit, a scan-mode reset bench (``tb/dsv_scan_reset_tb.sv``,
a new file beside the locked testbench) runs as an extra bench of the top's
two sign-off configurations, so that the mutants check catches a reset bypass
whose select is stuck (Bangka-DSV verification, section Scan-mode reset
bench). With it, 28 of 30 top mutants were caught on commit 7d3b5c5.

The release run was made before the bench was added. With the bench, the
whole sign-off of both top configurations was run again on the release run's
layouts from a clean clone of commit 93689c6, on eight threads and with each
configuration in a folder of its own.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - dsv_top
     - SIGNOFF PASS, 30 passed, the record check included
   * - dsv_top_eco
     - SIGNOFF PASS, 31 passed

That run caught 28 of 30 top mutants, 27 of them by the design's own bench
alone, which is the figure that binds at a release.

The slice's and the top's timing views are written one corner a session,
from constraints without the clock's driving cell. In the release run the
fast view of the slice gives ``sret_valid`` 149 to 164 ps from the clock,
against 271 to 304 ps in the slow view.

Cells against the plan's estimate
---------------------------------

As placed in runs r90 and r91, a slice holds 19,560 cells and the top 37,371
of its own, 115,611 in all. This split differs from the plan's estimate of
24,000 a slice and 13,000 at the top. A slice holds 4,928 registers, and the
top 8,356 of its own. The locked cell ceilings (48,000 and 26,000) are the
specification's size bar, twice each level's estimate, and the counts are
compared here with the estimates.

Release 1.2
===========

Release 1.2 was made from commit d74ca58. Its RTL is release 1.1's, frozen
at 0b21a54, and no file of the testbench changed. It takes back area and
power at the top and gives up no margin target of release 1.1. The slice
keeps its layout.

Changes
-------

The run record Runs r114 to r123 breaks release 1.1's 12,537 added top cells
down by class and cause. Each change below answers one of those causes, and
the design review's cases U1 to U5 cover them.

Clock gates
   Synthesis turns the top's register enables into clock gates (168 gates
   for 2,872 registers), but for the registers on the ports' paths, and the
   floorplan step joins their test enables to ``scan_en`` (Bangka-DSV
   specification, section Clock gating and scan). The refill arbiter's
   registers took every clock edge in release 1.1, 4.2 mW on the workload.

Scan chains
   The top's core chains are laid again over all of the domain's flops, leaf
   by leaf, so 7,761 of 8,340 links stay within a clock leaf (6,704 before)
   and the scan links need 202 hold cells instead of 1,509.

Repair
   Timing-driven placement keeps none of its buffers. Hold is repaired to
   5 ps with the kit's delay cells, behind the clock tree and after routing.
   Setup is repaired to 35 ps behind the tree and 30 ps after routing, each
   followed by a pass that gives further slack back to area. The layout
   gives ``scan_en`` the whole period. Area keeps the router's default
   price.

.. list-table:: Release 1.1 against release 1.2 (runs r91 and r125)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top's own cells as placed
     - 37,371
     - 31,634
   * - cells from synthesis
     - 24,834
     - 20,264
   * - top cell area
     - 5,934.2 um2
     - 5,528.6 um2
   * - top's own power on the workload (estimate)
     - 26.25 mW
     - 22.49 mW
   * - clock, sequential, combinational power of the top (estimate)
     - 2.75, 6.21, 1.65 mW
     - 2.73, 3.06, 1.07 mW
   * - top setup at SS, hold at FF (estimate)
     - +52.6 ps, +13.3 ps
     - +41.9 ps, +5.9 ps
   * - flat setup across the boundary, inside the top (estimate)
     - +43.5 ps, +51.2 ps
     - +40.8 ps, +42.8 ps
   * - top after the ECO: setup, changed instances
     - +46.1 ps, 168 (0.45%)
     - +34.0 ps, 577 (1.82%)
   * - flat after the ECO, inside a slice (estimate)
     - +14.0 ps
     - +14.0 ps
   * - global-route overflow total
     - 2,222
     - 1,011

Release run
-----------

One ``make signoff`` from a clean clone of d74ca58, with an empty ``HOME`` and
eight threads, gave SIGNOFF PASS at dsv_slice (28 passed, r124), dsv_top (29 passed,
r125), dsv_slice_eco (29 passed, r126) and dsv_top_eco (30 passed, r127),
with the lock check, recording its figures in ``runs/signoff.csv``
(``--record``). Every own check passed, and both targets runs passed with
the items below open (0 of 35 and 0 of 42 missed). It exited 0 after 142
minutes. ``make handoff`` followed in 14 minutes (exit 0), and each of the
24 resolved constraint files gave its sign-off run's worst setup and hold
slack.

The top's own cells, the block's cells and the top's cell area miss release
1.2's targets and stand in the pending list with what limits them. 7,554 of
the top's cells are repeaters on the wires between the band and the slices'
pins, whose lengths the floorplan fixes. The sign-off command's release bars
(``--release``) were not run, because these items and the global-route
overflow are pending.

Release 1.3
===========

Release 1.3 is not yet made. A whole run from a clean clone of 109e6a0
(runs r172 to r176) recorded its figures in ``runs/signoff.csv``, and the
last whole run, from a clean clone of 159b8f6 (runs r177 to r181), gave
SIGNOFF PASS at all five levels with the record check, with every target
met or listed as pending. The figures are those of runs r165 to r168
(a0ae29d) and of the metal ECO level rebuilt at 762a649 (run r171). The base
design's RTL is release 1.1's with the refill arbiter's id mend (c8ef3ac),
and the testbench's ``test=credits`` ends with beats on a free id around its
request.

Both levels carry spare cells: clusters of 15 LVT cells and a tie cell on a
24 um grid, placed after global placement and chained with the other flops.
The slice holds 300 spare cells (1.52% of its cells, run r165), the top 825
(2.44%, run r166), as the specification's section Spare cells gives them.
The kit update's ECO is taken again on the new base by the same scripts and
holds every spare as it is.

The counter freeze, bit 1 of CONTROL, is a metal-only ECO at the top, the
new level ``dsv_top_metal_eco``. It starts from the kit update's ECO
database of the top and adds, removes and moves no cell. Its RTL, testbench
and model changes are the patches in ``eco/``, and sign-off proves the
layout equal to the patched RTL's synthesis. The late write strobe passes
only a final select beside each eight event gates (specification,
Metal-only ECO).

In shift mode ``apb_rst_n`` arrives at 10% of the period and its paths into
the core domain are timed for setup and hold; the layout repairs them. Each
metadata SRAM is clocked from a leaf buffer of its own.
