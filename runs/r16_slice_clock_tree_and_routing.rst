Runs r16 to r18: the slice through clock tree, routing and GDS
===============================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

These runs take the placed slice of r14 (same netlist and floorplan) through
clock tree synthesis, global and detailed routing, filler cells and the GDS
merge, with ``make route-slice``. Each stage's database is kept under the
flow's results folder, and every run restarted from the first stage whose
inputs had changed. Timing is read by ``flow/report_stage.tcl`` with the
functional and scan constraints, SS for setup and FF for hold, the clock
propagated and the port budgets moved to the registers' mean arrival.

Clock tree
----------

The tree builder puts macros on a tree of their own. The five banks' clock
pins are therefore taken off ``core_clk`` before the tree is built
(``flow/release_macro_clocks.tcl``) and joined afterwards to the nearest leaf
net of the register tree (``flow/post_cts.tcl``), 6 to 20 um from its driver.
The same hook reads the constraints again once the tree stands, so that the
port delays count from the mean arrival, and then repairs setup and hold at
both corners with a hold margin of 15 ps. The banks' own hold check of 50 ps
at every input comes from their Liberty view and is repaired with the rest.
Skew is bounded to 25 ps, since the tree builder otherwise trades skew for
slack and the registers on port paths must stay near the mean arrival.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - sinks, clock buffers
     - 4,928 registers and 75 clock gates, 243 buffers, 6 levels
   * - latency at SS
     - 179 to 189 ps (the tree's own skew 10 ps)
   * - largest slew at a register
     - 45 ps at SS
   * - hold buffers, clock tree step and global route
     - 1,115 and 126

The paths that took hold buffers include the slice's inputs, whose minimum
delay is 0 at the mean arrival, and the scan inputs, which still loop back to
their own flop until the chains are stitched.

Routing
-------

Global routing on M2 to M6 left 5 gcell edges over the adjusted capacity by
one track each (free tracks left on all), and 1 after the repair at that
stage, with 28% of the resources in use, M6 the fullest at 41%, and
200,282 um of wire. Setup and hold were judged there before the detailed
router started. The detailed router cleared 1,914 markers in five passes and
stopped at 0.

Three layouts were made. The first (r16) met hold by only 3.4 ps at FF once
the wires were extracted, against 15 ps at global routing, and its supply
drop read 0.48% on VDD and 0.54% on VSS in the flow's own analysis, over the
project's 0.5% limit. In r17 a last round of repair on extracted wires was
added after detailed routing (``tools/post_route.tcl``, margin 10 ps), which
brought hold back to 15 ps. In r18 the M5 straps were set at half the M6
pitch (2.7 um), which took the drop to 0.32% and 0.31%. The grid change
reran the flow from the power grid on, so placement and the tree of r18 are
new.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup slack (SS)
     - hold slack (FF)
     - router markers
     - drop VDD / VSS
   * - r16
     - routed
     - +19.7 ps
     - +3.4 ps
     - 0
     - 0.48% / 0.54%
   * - r17
     - routed, repair on extracted wires
     - +19.7 ps
     - +15.0 ps
     - 0
     - 0.48% / 0.54%
   * - r18
     - clock tree
     - +11.9 ps
     - +15.0 ps
     - 
     - 
   * - r18
     - global route
     - +18.9 ps
     - +15.0 ps
     - 
     - 
   * - r18
     - routed
     - +25.1 ps
     - +15.1 ps
     - 0
     - 0.32% / 0.31%

The routed slice of r18 holds 18,912 standard cells besides taps, fillers and
the banks (4,928 registers, 243 clock buffers, 2,313 repair buffers), 0.8% of
them SLVT, in 5,162 um2 of cells and banks (58% of the core). The whole flow
from the floorplan to the GDS took under three minutes on eight threads.

::

    wns 25.1480712890625
    tns 0.0
    hold_slow 40.146671295166016
    hold 15.060003280639647
    [INFO DRT-0199]   Number of violations = 0.
    Percentage drop  : 0.32 %

Views
-----

``make views-slice`` writes the LEF and the Liberty view of each corner
from the routed slice, one session a corner with only that corner's cell
libraries loaded, on extracted wires and from the constraints without the
clock port's driving cell. The clock tree delays in the views follow the
corners, as does the clock-to-output of the registered ports:

.. list-table::
   :header-rows: 1

   * - view
     - clock tree delay at ``core_clk``, min and max, over the input slews
     - ``sidle`` clock to output, lightest load
   * - slow
     - 73 to 119 ps, 177 to 222 ps
     - 276 ps
   * - typical
     - 57 to 97 ps, 132 to 173 ps
     - 196 ps
   * - fast
     - 48 to 83 ps, 106 to 142 ps
     - 151 ps
