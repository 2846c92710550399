Run r07: the scan enable in the functional mode
===============================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

Run r06 placed the top at +38.6 ps with ``scan_en`` and ``scan_mode`` free in
the functional mode and arriving 100 ps after the clock. The next change gave
the two reset inputs an input delay of 0 on their own clocks, because
``check_setup`` reported them as inputs without one. With the new synthesis
and placement the top missed by 218 ps, all of it on the scan enable:

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
       100.0  100.0 ^ input external delay
     ...
       1.1  603.4 ^ u_slice3/scan_en (dsv_slice)
    -584.8  385.2   library setup time
                   -218.2   slack (VIOLATED)

The slice's view asks for 585 ps of setup at ``scan_en``, the depth of its
tree to 4,284 scan flops and 59 clock gates, and the top's own tree to the far
slice took 500 ps. The enable only changes between shift cycles of 10 ns, yet
the functional constraints timed it at 1 GHz, and the result swung by 260 ps
between two placements of the same RTL.

The functional mode now holds ``scan_en`` (and ``scan_mode`` at the top) at 0
by case analysis, as the chip does outside test, and the shift mode holds both
at 1 and times the scan paths at 10 ns. Sign-off's functional mode reads the
same files, so what is judged is what the chip runs. The layout must still
give ``scan_en`` a buffer tree and later repair the hold of the shift paths,
and repair leaves the nets of ports under case analysis alone. The flow's
constraint file therefore adds ``flow/scan_release.sdc``, which takes the case
analysis off the scan ports again for layout only. Placed timing is reported
on the functional and scan files alone. The slice's views are written from the
flow's file, so they keep the scan enable's arcs for the top's shift mode.

.. list-table::
   :header-rows: 1

   * - top, worst slack
     - r06
     - r07
     - r10
   * - global placement
     - +44.8 ps
     - -24.3 ps
     - +15.6 ps
   * - detailed placement (r10: with timing repair)
     - +38.6 ps
     - -218.2 ps
     - see r09_placement.rst
