Run r05: first placement of the top
===================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

The first top placement, on the slice views of r04, ended global placement at
-57.3 ps and detailed placement at -45.9 ps worst slack (SS, ideal clocks, 5%
derates, 30 ps uncertainty).

::

    -45.9  scan_en                               -> u_slice3 (scan_en)
    -26.3  u_refill_arbiter.current_miss[25]     -> u_refill_arbiter.key[23]
    -19.6  u_request_input.head[12]              -> u_slice2 (sreq_data[51])

The worst path was the scan enable. The scan constraints gave ``scan_en`` an
input delay of 20% of the period, 200 ps in the functional mode, and the
slice's placed view asks for about 580 ps of setup at its ``scan_en`` pin,
because the pin fans out to every scan flop and clock gate of the slice. The
enable changes only between shift cycles of 10 ns, so the input delay was cut
to 10% of the period, which the functional mode still times.

The other two are logic of the RTL. The refill arbiter selects the
descriptor by view and adds the tile offset in the cycle that loads ``key``,
about 25 levels of logic after ``current_miss``. The request input reads the
descriptor and adds the tile offset in stage 1, and the sum then crosses the
trunk to the far slices (about 200 ps of repeaters to ``u_slice2``). Both were
reported to the RTL owners. The RTL changed between this run and r10, and in
r10 the arbiter's path met with about 100 ps to spare and the request path
with 64 ps before timing repair (r06); the two causes were not separated. The
request path stays the top's tightest path of its own logic (r09).

The same run placed the pins with ``place_pins``, which packed each group into
a third of its span and, in the flow's later pin step, put every slice pin on
M5. The pins are now placed by ``flow/pins.tcl`` at even spacing in the
written order, on M3 and M5 in the slice and on M5 and M7 (north) and M4 and
M6 (west) at the top.

.. list-table::
   :header-rows: 1

   * - top
     - r05
     - r06
   * - worst slack at global placement
     - -57.3 ps
     - +44.8 ps
   * - worst slack at detailed placement
     - -45.9 ps
     - +38.6 ps
   * - total negative slack at detailed placement
     - -136.0 ps
     - 0
