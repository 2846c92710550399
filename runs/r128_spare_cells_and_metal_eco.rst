Runs r128 to r140: spare cells and the metal-only freeze ECO
============================================================

Estimates: setup at SS, hold at FF and power in this record include the
metadata SRAMs, which have a typical Liberty view only (Timing budgets,
section SRAMs with a typical view only).

Release 1.3 places spare cells at both levels and takes the counter freeze
(specification, section Counter freeze) as a metal-only ECO on the kit
update's top. Runs r128 to r134 were made in the working build, one stage at
a time, and judged at global route or by flat timing and sign-off's timing
checks alone. Runs r135 to r139 are the release run.

Spare cells in the channels
---------------------------

The first placement of the clusters (r128) took a cluster for each 24 um
square at the free spot nearest its centre, in the band and in the channels
alike. The top's global route overflowed on 3,128 gcell edges, against 1,011
in release 1.2. The congestion report put 1,188 of 1,235 congested gcells in
the channels between the slices. In r129 the report held 620 horizontal
markers at the mouth of the east row channel (x 160 to 180 um, y 60 to 80
um), where release 1.2's had 46, and a cluster sat there (``spare_09_03``,
at 167.7 and 68.6 um).

Taking every second grid point in the channels (r129) left the overflow at
3,171, so the number of clusters in the channels was not the cause. The
clusters at the crossing of the channels were: with no cluster where four
macros lie within 24 um (r130), the overflow fell to 739 and setup at global
route was +59.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel rule
     - Top clusters
     - Overflow
     - Setup at global route (ps)
   * - r128
     - every grid point
     - 56
     - 3,128
     - +29.2
   * - r129
     - every second point in channels
     - 46
     - 3,171
     - +39.1
   * - r130
     - none where four macros are within 24 um
     - 54
     - 739
     - +59.5

The freeze ECO
--------------

The first metal ECO (r131) gated the 20 event registers' outputs with freeze
through ``OR2`` spares, as the first RTL patch read (counters add nothing
while freeze is 1). Sign-off's timing missed setup by 136 ps: the event
registers start the counters' carry chains, 1.0 ns long, and freeze reached
them through an ``INVx2`` driving 21 loads (127 ps, 271 ps slew) and an
``OR2`` (66 ps). The RTL patch was changed to gate the event registers' data
inputs with the next value of freeze, which gives the same counts and reads,
and the spare cluster was given two ``AND2`` and two ``OR2`` in place of one
and three.

.. code-block:: text

   fail setup/func/SS: -0.13595 ns (at least 0), spare_03_07_sdfh_0/QN to
     u_registers.counter[1][31]$_SDFF_PP0_/D; 44 of 18750 endpoints miss

The new paths start at the bridge's address registers and pass the register
block's write strobe, which arrives at 0.89 ns. From there the inverted next
state reaches the event gates. The placement of that fan-out set the slack:

.. list-table::
   :header-rows: 1

   * - Run
     - Fan-out of the inverted next state
     - Flat setup at the top (ps)
     - Sign-off setup (ps)
   * - r132
     - ``AO22x1`` to a buffer for each 24 um square of event registers
     - -18.2
     - -2.2
   * - r133
     - ``AO22x1`` to a buffer for each 48 um square of event gates
     - -67.2
     - not run
   * - r134
     - event gates taken first, root buffer, then a buffer a 48 um square
     - +11.2
     - +28.5

In r133 the ``AO22x1`` drove five buffers spread over the band (36 fF, 219
ps). In r132 and r133 the decode took the ``AND2`` spares next to the event
registers, which sit within 20 by 30 um, and the last event gates came from
clusters 50 um away. In r134 each event register takes the nearest free
``AND2`` or ``AND3`` before the decode (which is ready 0.3 ns before the
write strobe), the write to CONTROL comes from a ``NAND2`` and an inverter,
and a root buffer next to the ``AO22`` feeds the groups' buffers. r134 also
passed sign-off's frozen, equiv, structure and placement checks, and the
chain trace and shift of all 17 chains, the four-state reset on the patched
RTL and flat timing (hold +10.4 ps).

Release run
-----------

Runs r135 to r139, from 9a24ea5, gave SIGNOFF PASS at all five levels
(r135 the slice, r136 the top, r137 and r138 their kit-update ECOs, r139 the
metal ECO). make signoff exited 2 because the spare reach at the top missed
(44.7 um, 121 cells beyond 40 um): legalization had moved the column channel
clusters into the band. Run r140 placed the spare gates firm: reach 36.5 um,
but the global route overflowed on 2,476 edges (cap 2,222), at the east row
channel mouth where cluster spare_07_03 now stays.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Cells (without spares)
     - Area (um2)
   * - r135
     - ``dsv_slice``
     - +36.3
     - +11.5
     - 
     - 19,555 (19,255)
     - 
   * - r136
     - ``dsv_top``
     - +36.9
     - +8.9
     - 850
     - 33,651 (32,841)
     - 5,695.0 (5,603.9)

Not checked
-----------

- The spare cells' places are not compared between the base and the kit
  update's ECO databases; dont-touch stops sizing and removal, not moves.
- Runs r128 to r134 were not signed off whole.
