Runs r09 to r11: both levels placed on the derived floorplan
============================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

These runs take the RTL as it stood when they were made, with
``OUTSTANDING_MISSES`` at 8, through synthesis, floorplan, scan flop swap,
power grid, global placement, detailed placement and one round of timing
repair at both levels. The top places the slice as a hardened block, with the
slice's LEF and its slow and fast Liberty views written from the placed slice,
one session a corner. Timing is read at SS with the functional and scan
constraints as sign-off reads them: ideal clocks, scan flops and clock gates in
place, 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty. Nothing
was routed.

Floorplan
---------

``flow/floorplan.py`` derived both outlines from the synthesized netlists. The
slice keeps the 150 um width of the architecture, which holds the five banks
with a 12.8 um channel west of each and gives the top a band tall enough for
the metadata SRAMs. Its height follows from the standard-cell area with every
flop counted as its scan twin (2,613 um2) and the banks (1,806 um2) at 54%.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - die
     - 149.96 x 57.78 um
     - 312.12 x 195.21 um (1.599 to 1)
   * - utilization, synthesized cells with scan flops and SRAMs over the core
     - 53.7%
     - 
   * - utilization as placed
     - 55.7%
     - 23% of the room beside the macros
   * - channels
     - 12.8 um west of each bank
     - 10.0 um between columns, 10.3 um between rows
   * - band
     - 
     - 57.5 um tall, metadata SRAMs at x 269.6 and 294.3 um

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells (taps aside)
     - worst slack, global placement
     - worst slack, after timing repair
     - total negative slack
     - SLVT share
   * - slice (r09)
     - 14,148
     - 15,517
     - +69.1 ps
     - +45.0 ps
     - 0
     - 2.6%
   * - top (r10)
     - 22,834
     - 33,137
     - +10.9 ps
     - +45.2 ps
     - 0
     - 3.0%

The worst paths after timing repair:

::

    slice  +45.0  u_datapath.u_texel_select.texel[23] -> u_datapath.sret_data[21]
    top    +45.2  u_refill_arbiter.group[4] -> u_meta_cache.u_meta_way1.u_macro
    top    +76.2  u_request_input.head[12] -> u_slice2 (sreq_data)
    top    +10.9  u_request_input.head[10] -> u_slice2 (sreq_data), at global placement

In the slice the conversion of stage 5 (texel register to slice return
register) is the tightest path. At the top the request's key, the descriptor
base plus the tile offset, is added in stage 1 and then crosses the trunk to
the far slices in the same cycle. Before repair this path came out between
-46 and +64 ps in placements of nearly the same RTL, and its trunk alone takes
about 270 ps of repeaters to ``u_slice2``. Computing the key in the skid
stage, or registering it in the band before the trunk, would give it about
300 ps. The metadata lookup address, from the arbiter's group register to the
far SRAM at the east end of the band, follows. These paths were reported to
the RTL owners.

The equivalence check (r11) proved the globally placed slice netlist, with scan
flops swapped in and ``scan_en`` held at 0, equal to the RTL in 12 s.

``flow/check_floorplan.py`` passes on the globally placed and the placed DEF of
both levels.

The repair round at first swapped 6,918 cells of the slice and 14,032 of the top
to barred ones (RVT scan flops, xp33 inverters, HB delay cells), because the
flow's repair step after placement does not apply the dont-use list. The list
is now applied there by a hook, the check counts sequential flavours and barred
cells, and the figures above are from the runs after that change.

Not checked
-----------

No clock tree was built, so hold slack (+17.7 ps in the slice, +40.3 ps at the
top) is with ideal clocks. Nothing was routed, so no overflow or DRC count
exists. Early sign-off ran only with throwaway design descriptions (r13), because
the repository's were not yet written. The top's 16
``scan_out`` ports of the slices' chains have no timing arc in the slice's view
until the chains are stitched, and ``check_setup`` lists them as unconstrained
endpoints at the top.
