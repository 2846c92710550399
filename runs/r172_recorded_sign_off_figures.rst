Runs r172 to r181: the sign-off figures of the current layouts recorded, and checked from a clean checkout
==========================================================================================================

The sign-off command's record check holds each level's main figures (cell
area, setup and hold slack, excepted end points, wire length and others)
within 2% of ``runs/signoff.csv``. That file held release 1.2's figures
and no row for the metal ECO level, since the whole runs of release 1.3's
layouts (r157 to r171) were made with ``--record`` and the file that they
wrote was not committed. A ``make signoff`` from a clean checkout therefore
failed the record check, and that check alone, at ``dsv_top`` (cell area
5,718.8 against 5,528.6 um2, 332 excepted end points against 352, setup
+62.2 against +41.9 ps, wire length 554,692 against 523,749 um),
``dsv_top_eco`` (cell area, excepted end points and wire length) and
``dsv_top_metal_eco`` (no row). These runs record the figures of the
current layouts, and ``runs/signoff.csv`` is committed with them. No RTL,
constraint, script or layout changed.

Run
---

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone
of 109e6a0, with an empty ``HOME``, exited 0 after about 90 minutes. Every
level gave SIGNOFF PASS, with the record check not applicable, since the
run writes the figures in place of comparing them:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict (checks passed)
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Cells as placed
     - Cell area (um2)
   * - r172
     - ``dsv_slice``
     - SIGNOFF PASS (28)
     - +41.4
     - +13.4
     - 19,748
     - 3,389.4
   * - r173
     - ``dsv_top``
     - SIGNOFF PASS (29)
     - +62.2
     - +7.1
     - 33,798
     - 5,718.8
   * - r174
     - ``dsv_slice_eco``
     - SIGNOFF PASS (29)
     - +36.6
     - +13.8
     - 19,748
     - 3,389.4
   * - r175
     - ``dsv_top_eco``
     - SIGNOFF PASS (30)
     - +38.2
     - +9.2
     - 34,056
     - 5,731.2
   * - r176
     - ``dsv_top_metal_eco``
     - SIGNOFF PASS (30)
     - +38.3
     - +9.2
     - 34,056
     - 5,731.2

The figures are those of runs r165 to r168 and r171 (run record Runs r162
to r171). ``make targets`` passed with four rows open as pending (0 of 47
missed or not measured), ``make targets-eco`` with three (0 of 54) and
``make targets-metal-eco`` with two (0 of 33), and every own check passed.
The targets gave the spare cells as before: 300 of 19,748 in 20 clusters in
the slice, reach 24.4 um; 825 of 33,798 in 55 clusters at the top, reach
29.5 um. The metal ECO level's flat timing gave +22.5 ps setup and +9.7 ps
hold, and its record 50 spares used and 105 nets rerouted (56 existing, 49
new).

``runs/signoff.csv`` now holds the figures that r172 to r176 wrote, for all
five levels.

Check run
---------

One ``make signoff NUM_CORES=8``, with no ``SIGNOFF_ARGS``, from a clean
clone of 159b8f6 (the commit of ``runs/signoff.csv``) with an empty ``HOME``,
exited 0 after 97 minutes. Every level gave SIGNOFF PASS with the record
check among its checks: ``dsv_slice`` (r177, 29 passed), ``dsv_top`` (r178,
30), ``dsv_slice_eco`` (r179, 30), ``dsv_top_eco`` (r180, 31) and
``dsv_top_metal_eco`` (r181, 31); the record check passed 21 of 21 items at
each slice level and 22 of 22 at each top level. The figures were those of
r172 to r176, the GDS of all five levels and the final DEFs of the ECO and
metal ECO levels were byte for byte those of r172 to r176, and the three targets runs passed with
their pending rows (0 of 47, 0 of 54 and 0 of 33 missed).

Pictures
--------

``make images`` in the same clone after r176 drew the placed and routed top
and the metal ECO's wiring byte for byte as committed before, and the slice
as placed and as routed from its release 1.3 layout (with the spare cells),
whose pictures replace those of run r32's layout. The placed slice's DEF is
exported from the routed build's last placement stage, by a rule that this
run added: before it, ``make images`` had no rule for that DEF and stopped.

Hand-off
--------

In the clone of r177 to r181, ``make resolved-sdc`` wrote and checked the
30 resolved constraint files against their sign-off runs (30 of 30 passed,
and its fault run failed every bad input), and ``make handoff`` collected
the views of every level; the two took 21 minutes together, beside a CI run.
``.ci/run`` passed in a clean clone of 977146e with an empty ``HOME`` in
11 min 21 s.
