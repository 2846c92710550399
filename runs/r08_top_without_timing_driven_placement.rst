Run r08: the top without timing-driven placement
================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

Timing-driven global placement of the top added 9,288 buffers (+20.9% of the
placed cell area), which takes the top from 22,630 synthesized cells
to 32,395 placed. To see whether they were needed, the top was placed once
more from the same netlist with ``GPL_TIMING_DRIVEN = 0`` (a variant kept
apart from the main results and removed afterwards).

.. list-table::
   :header-rows: 1

   * - top, detailed placement
     - timing-driven (r07)
     - not timing-driven (r08)
   * - worst slack
     - +38.6 ps
     - -660.8 ps
   * - total negative slack
     - 0
     - -298,442 ps
   * - buffers added by placement and repair
     - 9,288 in placement, 61 in repair
     - 6,625 in repair
   * - instances with taps
     - 35,617
     - 33,150

Without timing-driven placement, ``repair_design`` still inserted 6,625
buffers for 1,161 slew, 220 capacitance and 1,819 wire length violations, and
the scan enable tree and the reset paths to the far slices missed by up to 660
ps. Most of the buffers therefore serve the long nets from the band to the
slices and the 256-bit beat fan-out, not setup alone. Timing-driven placement
stays on.
