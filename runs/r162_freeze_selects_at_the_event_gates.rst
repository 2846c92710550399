Runs r162 to r171: the freeze's next state selected beside the event gates
==========================================================================

Run r161 (bda4c6e) signed off the slice, the top and both kit-update ECO
levels, and failed the metal ECO level on one item: setup at SS, -5.1 ps
from ``u_apb_bridge.access_write`` through the register file's write strobe
``u_registers.write`` to ``u_registers.slice_events_q[15]``. The project's
flat timing of that level gave -43.6 ps on the same path. These runs change
the metal ECO's script alone; the slice, the top and both kit-update ECO
levels are rebuilt unchanged, byte for byte.

Cause
-----

The write strobe arrives 1.04 ns after the edge at SS (its clock arrives at
0.45 ns), behind the bridge's flop (SDFHx1, 150 ps into 16.5 fF), a hold
buffer and eight gates of the register file's decode, and it ends at an
AND2x2 that the layout keeps dont-touch so that the metal ECO finds it. In
r161 the freeze then added six spare gates after it: a NAND2 of the CONTROL
decode and the strobe (38 ps), an inverter (33 ps), the AO22 of the next
state (42 ps), a root BUFx2 (82 ps into 22 fF, 142 ps of slew), a BUFx2 for
each eight event gates (81 ps) and the event gate (61 ps). The two buffers
carried the AO22's one output over about 70 x 50 um to 20 gates; the
strobe's own share of the path was 1.04 ns of the 1.37 ns.

Mend
----

The strobe is needed only for the last choice: on a write the next state is
what the write loads (the write data for CONTROL, else freeze), otherwise
freeze. Commit a0ae29d builds that choice where it is used. An AO22 selects
what a write would load from the decode, which is ready early. Beside the
flop and at the mean place of each eight event gates, an inverter rebuilds
the strobe and an AO22 picks between that value and the flop's inverted
output, so each event gate is driven from a select a few um away. The strobe
reaches the selects through two inverters beside its driver, one for the
western half of them and one for the eastern, so that its own net, which
also enables clock gates, keeps its load, and the selects take their spares
right after the event gates, ahead of the decode's.

Trials (r162 to r164)
---------------------

Each trial rebuilt the metal ECO in the working tree on the kit-update ECO
top that r160 signed off (byte for byte the same), and was judged by
sign-off's slack check alone and by ``make flat-timing-metal-eco``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off setup (ps)
     - Flat setup (ps)
     - Result
   * - r162
     - the strobe into the final AO22 and an inverter, the decode's select
       ahead of it; root and square buffers kept
     - +14.3
     - -20.5 (4 end points)
     - rejected: under the +15 and +10 ps targets
   * - r163
     - a select at each eight event gates, each on the strobe itself
     - -113.2
     - -139.1 (17 end points)
     - rejected: the strobe's net grew to 40 fF (13 pins), and its AND2x2
       took 166 ps, so the clock gate enables that it also drives missed
   * - r164
     - as r163, the strobe through two inverters beside its driver, and the
       selects' spares taken before the decode's
     - +38.2
     - +21.9 (hold +9.7)
     - kept (a0ae29d); the worst setup paths are the kit-update ECO top's
       own, the freeze's are better

In r163 some selects also took spares two clusters from their gates, because
the decode had used the nearer inverters and AO22s first.

Layout and sign-off (r165 to r169)
----------------------------------

One ``make signoff`` from a clean clone of a0ae29d, empty HOME, eight
threads (r165 to r169). The slice, the top and both kit-update ECO levels are
those of runs r157 to r160, byte for byte (final DEFs compared), and the
metal ECO's layout is that of trial r164. The metal ECO level failed one
check, and was then rebuilt and signed off in the same clone at 762a649,
whose only change is the metal ECO's script (r171).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup, func SS (ps)
     - Hold, FF (ps)
   * - r165
     - ``dsv_slice``
     - SIGNOFF PASS (28)
     - +41.4
     - +13.4
   * - r166
     - ``dsv_top``
     - SIGNOFF PASS (29)
     - +62.2
     - +7.1
   * - r167
     - ``dsv_slice_eco``
     - SIGNOFF PASS (29)
     - +36.6
     - +13.8
   * - r168
     - ``dsv_top_eco``
     - SIGNOFF PASS (30)
     - +38.2
     - +9.2
   * - r169
     - ``dsv_top_metal_eco`` (a0ae29d)
     - SIGNOFF FAIL (electrical; 29 passed)
     - +38.2
     - +9.2
   * - r171
     - ``dsv_top_metal_eco`` (762a649)
     - SIGNOFF PASS (30)
     - +38.3
     - +9.2

``make targets`` (r166) and ``make targets-eco`` (r168) pass with the same
figures and pending rows as r158 and r160: overflow 270, the top's own
cells 32,973 (33,231 after the ECO), cell area 5,625.9 um2 (5,638.3), own
power 22.63 mW (22.74), IR drop 1.97%, flat timing +32.7 ps setup and
+7.3 ps hold (+24.1 ps and +9.7 ps after the ECO). The kit update's ECO
changed 636 of 33,804 instances (1.88%).

Run r169 failed sign-off's electrical check on the slew of two nets that
the selects added::

    fail slew/func/SS: 17 pins over; worst spare_04_07_ao22_0/B2 0.3797 ns (at most 0.32), spare_03_06_ao22_0/B2 0.3796 ns (at most 0.32)

The freeze flop's inverted output (an SDFHx1 driving the seven selects, the
decode's select, the read inverter and a scan input) reached 380 ps, and the
decode's select (an AO22x1 driving the seven selects) 352 ps. Its slack,
equiv, frozen and every other check passed, and its own checks and
``make targets-metal-eco`` passed (setup +38.2 ps, flat +21.9 ps setup and
+9.7 ps hold). Commit 762a649 puts a spare BUFx2 beside the flop on each net.
Trial r170, in the working tree, passed sign-off's slack and electrical
checks on it (setup +38.3 ps).

Run r171 (762a649) gave SIGNOFF PASS with 30 checks. The metal ECO used 50
of the top's 825 spares (15 AND2x2, 12 AND3x1, 12 INVx2, 7 AO22x1, 2 BUFx2,
one OR2x2 and one SDFHx1), and its record counts 105 nets rerouted (56
existing, 49 new) and no cell added, removed, resized or moved. ``make
targets-metal-eco`` passed with two rows open as pending (the top's and the
block's cells): setup +38.3 ps, hold +9.2 ps, flat timing +22.5 ps setup and
+9.7 ps hold. The chain trace, scan shift, four-state reset and flat timing
of the level passed. The metal ECO level took about 32 minutes, and the four
levels before it about 86.

In the same clone after r171, ``make resolved-sdc`` wrote and checked the
30 resolved constraint files against their sign-off runs (30 of 30 passed,
and its fault run failed every bad input), and ``make handoff`` collected
the views of every level (16 minutes for both).

Not done
--------

- The sign-off figures that ``--record`` wrote to ``runs/signoff.csv`` were
  not committed with these runs; runs r172 to r176 recorded those of the
  current layouts, and the file holds them (run record Runs r172 to r181).
