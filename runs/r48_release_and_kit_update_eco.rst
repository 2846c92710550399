Runs r48 to r57: sign-off from a clean checkout, and the kit update's ECO
=========================================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

Baseline from a clean checkout (r48, r49)
-----------------------------------------

``make signoff`` ran once from a clean clone of commit 0b9a4f8 with an empty
``HOME`` and eight threads. It built both levels from the RTL to GDS, ran the
whole sign-off of the slice (r48) and of the top (r49), then the targets and
the project's own checks, in 69 minutes. Every figure equals that of runs r46
and r47, and the lock check, which had not been applicable in the second
checkout of those runs, passed.

.. code-block:: text

   SIGNOFF PASS dsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS dsv_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   PASS   block  IR drop, slice and top added  at most 3%  1.98% (0.40 + 1.58)
   PASS targets: 0 of 23 missed or not measured

The chain trace, the scan shift of both levels, the four-state reset run and
flat timing passed, and each of their fault runs failed as it must.

Kit update ECO (r50 to r53)
---------------------------

The kit update's wire capacitance was applied to copies of the extraction
rules and layer RC (``flow/eco/kit_update.py``: 2,005 capacitance rows of M1
to M7 and the nine layer and wire values scaled by 1.1). The sign-off's
extraction of the slice then read 31.32 pF of wire capacitance against
28.47 pF before, 10.0% more.

Neither level held a banned cell. The ECO session (``make eco``) timed each
signed-off database on the new extraction, then repaired it:

.. list-table:: ECO sessions (the router's extraction, ps)
   :header-rows: 1

   * - level
     - setup before
     - hold before
     - setup after
     - hold after
     - cells changed
   * - slice (r50)
     - +14.4
     - +12.4
     - +14.4
     - +12.4
     - none
   * - top (r51)
     - -22.1 (TNS -25.4)
     - +13.6
     - +11.7
     - +14.1
     - 190 added, 133 resized, 8 moved

The slice met every bar on the new wires as it stood, so its ECO layout, GDS
and netlist equal the baseline's byte for byte, and only its views changed.
At the top the failing ends were the far slices' request inputs, on the path
from the request queue's head through the distributor's tile key adder,
which had 0.2 ps of slack before the update. The repair also mended three
slew limits that the extra capacitance broke (77 resized cells and 80
buffers), and padded 191 hold ends that its own margin for coupling judged
narrow (110 hold buffers), although no hold end was under the 10 ps margin.

The slice's sign-off refused a ``[frozen]`` start that was the final DEF byte
for byte (``frozen.start is the final layout itself``), so its start is the
signed-off netlist, compared cell for cell. The top's start is the signed-off
DEF.

Flat timing of the ECO levels first failed by 6.5 ps, from ``core_rst_n``
through ``u_slice3/core_rst_n`` to a miss entry's clock gate enable, 17.8 ps
worse than the same group on the views:

.. code-block:: text

   u_slice3/u_miss_queue.g_entry[19].u_gate.u_icg/ENA (ICGx6p67DC_ASAP7_75t_L)
                       -6.5   slack (VIOLATED)
   [WARNING STA-3440] dsv_top.func.sdc line 89, set_false_path: no path can end
   at 'u_slice0/core_rst_n'.

The constraints' false path to the slices' reset ends on what is a
hierarchical pin in the flat session. Flat timing now reads the same exception
through that pin (``constraints/dsv_top.flat.sdc``), after which the ECO
levels' boundary paths read 11.3 ps flat and 11.4 ps on the views. The
baseline's flat figures did not change.

.. list-table:: Sign-off of the ECO levels
   :header-rows: 1

   * - figure
     - slice r48
     - slice ECO r52
     - top r49
     - top ECO r53
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack, func, SS
     - +30.9 ps
     - +23.6 ps
     - +0.2 ps
     - +11.8 ps
   * - hold slack, func, FF
     - +11.0 ps
     - +11.8 ps
     - +11.9 ps
     - +13.4 ps
   * - power, TT
     - 32.16 mW
     - 32.18 mW
     - 155.29 mW
     - 155.53 mW
   * - static IR drop
     - 0.40%
     - 0.40%
     - 1.58%
     - 1.58%
   * - placed cells
     - 19,560
     - 19,560
     - 37,816
     - 38,006

.. code-block:: text

   SIGNOFF PASS dsv_slice_eco: 28 passed; not applicable: antenna, rebuilt,
   levels, goals, faults, record
   SIGNOFF PASS dsv_top_eco: 30 passed; not applicable: antenna, rebuilt,
   faults, record
   frozen (top): logic, pins, pin_order, outline 0 changes; cells_added 190
   cells_resized 133 cells_moved 8 nets_rerouted 609

Both ECO runs were made with ``--record``, which wrote their rows to
``runs/signoff.csv`` and left the record check not applicable. The ECO's
targets (``make targets-eco``) passed all 31, the changed instances among
them (0% of the slice, 0.88% of the top), and so did the scan shift of both
ECO levels through every chain and their flat timing. The top's setup slack
rose from +0.2 ps to +11.8 ps. The repair aimed at 5 ps on the router's
extraction and ended at 11.7 ps there.

The whole flow from a clean checkout (r54 to r57)
-------------------------------------------------

``make signoff`` and then ``make handoff`` ran from a clean clone of commit
a3133f9 with an empty ``HOME`` and eight threads, the ECO included, in 123 and
4 minutes. Every level passed, the record check against the rows of runs r48,
r49, r52 and r53 included, and both target scripts and all own checks
passed. The ECO record (``runs/eco_record.rst``) and the hand-off checksums
equal those of the runs above.

.. code-block:: text

   SIGNOFF PASS dsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS dsv_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   PASS targets: 0 of 23 missed or not measured
   SIGNOFF PASS dsv_slice_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS dsv_top_eco: 31 passed; not applicable: antenna, rebuilt,
   faults
   PASS targets: 0 of 31 missed or not measured
