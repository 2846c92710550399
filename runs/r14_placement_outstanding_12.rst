Runs r14 and r15: both levels with twelve outstanding misses
============================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

The RTL owners set ``OUTSTANDING_MISSES`` to 12 (r03 gave the counts). Both
levels were rebuilt from synthesis with the same scripts and settings as r09
and r10, and ``flow/floorplan.py`` derived the slice outline again from the new
netlist: the slice keeps its 150 um width and grows from 57.78 to 62.10 um,
and the top keeps its 312.12 x 195.21 um outline, so its band shrinks from
57.5 to 48.3 um, which still holds the 42 um metadata SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells (registers)
     - placed cells (taps aside)
     - worst slack, global placement
     - worst slack, after timing repair
     - total negative slack
     - SLVT share
   * - slice (r14)
     - 15,934 (4,928)
     - 17,349
     - +71.9 ps
     - +62.3 ps
     - 0
     - 0.8%
   * - top (r15)
     - 24,344 (8,309)
     - 33,881
     - +37.4 ps
     - +71.8 ps
     - 0
     - 1.9%

The slice's utilization is 53.8% with the synthesized cells, their scan twins
and the banks over its core, and 56% as placed. The whole block places to
about 4 x 17,349 + 33,881 = 103,300 cells with taps left out, against the
architecture's 109,000.

::

    slice  +62.3  u_datapath.u_fill_path.u_tile_decoder.last_entry[0] -> job_waiting[2]
    top    +37.4  u_request_input.head[11] -> u_slice2 (sreq_data), at global placement
    top    +71.8  u_request_input.head[11] -> u_slice3 (sreq_data)

The request's key to the far slices is again the top's tightest path, as in
r10. The equivalence check of the globally placed slice passed, and so did the
floorplan checks of both levels and the placement check of the slice.
