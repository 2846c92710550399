============================
Bangka-DSV integration notes
============================

Bangka-DSV sits between one SM's sampler and its texture L1, and the GPU
carries 96 copies, one per SM. Each copy is the same hardened ``dsv_top``, a
rectangle of 1.6:1 with its long side north, holding four copies of the
hardened ``dsv_slice``. The outline, fixed at RTL freeze, is
312.12 x 195.21 um, and the slice's is 149.958 x 62.10 um (Bangka-DSV
specification, Floorplan and clocking).

Pin plan
========

The four wide interfaces share the north edge. The sampler's take the west
half and the L1's the east half, so that the buses run straight into the
sampler and the L1. APB, clocks, resets and scan are on the west edge beside
the band. The south and east edges carry no pins. Within each group the pins
follow the port list of ``dsv_top``, bits in ascending order, spread evenly
and alternating between the two layers.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - edge
     - layers
     - pins in order
   * - north, west half
     - M5, M7
     - west to east: ``req_valid``, ``req_ready``, ``req_data[0]`` to
       ``[127]``, ``ret_valid``, ``ret_ready``, ``ret_data[0]`` to ``[127]``,
       ``ret_tag[0]`` to ``[9]`` (270 pins)
   * - north, east half
     - M5, M7
     - west to east: ``rfq_valid``, ``rfq_data[0]`` to ``[63]``,
       ``rfq_credit``, ``rfr_valid``, ``rfr_data[0]`` to ``[255]``,
       ``rfr_id[0]`` to ``[7]`` (331 pins)
   * - west, from the band's south edge to the die's north edge
     - M4, M6
     - south to north: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``, ``core_clk``, ``apb_clk``, ``core_rst_n``,
       ``apb_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to
       ``[16]``, ``scan_out[0]`` to ``[16]`` (121 pins)

The layout writes its pin order file from the port list of ``dsv_top`` in the
groups above. Signals inside the block route on M1 to M7, so chip routing must
not cross it below M8. Power enters on the M9 straps at the bump sites.

Clocks and resets
=================

``core_clk`` is the SM's 1.0 GHz clock. The north port budgets count from the
mean clock arrival at the block's port registers, and the block's Liberty
gives its internal insertion delay. The chip's clock tree must therefore give
the sampler's and the L1's port registers the same mean arrival as the
block's. Skew between them comes out of the shares below, which are the
neighbours' part of each cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - neighbour's share
   * - ``req_*`` into the block
     - 450 ps
   * - ``ret_*`` out of the block
     - 500 ps
   * - ``rfr_*`` into the block
     - 400 ps
   * - ``rfq_*`` out of the block
     - 450 ps
   * - APB, on ``apb_clk``
     - 4 ns both ways

Ports are timed with a BUFx2 driver and a 4 fF load. ``apb_clk`` is 100 MHz,
of any phase to ``core_clk``. Each reset is asserted asynchronously and
released inside the block through its own synchronizers. Either can be
asserted alone (interface specification, Resets). The SM's core reset must
drive ``core_rst_n`` together with the sampler's outstanding tags and the
L1's port to this block, because the block relies on both being reset with
it.

For test, ``scan_en`` and ``scan_mode`` are 0 in functional use and 1 in
shift, with both clocks at 10 ns. In shift the reset pins pass the
synchronizers to the registers and are timed against the shift clock like
the other inputs, each arriving within 10% of the period after the edge of
its own domain's clock. Chains 0 to 15 run on ``core_clk`` and hold
1,756 or 1,757 flops each, 1,237 of a slice's and then 519 or 520 of the
top's, spare flops included (run r136). Chain 16 runs on
``apb_clk`` and holds 78 flops, since no spare flop is on ``apb_clk``. Every
flop inverts along a chain, so a chain of odd length returns its input
inverted after its length in clocks.

The 96 copies
=============

.. list-table::
   :header-rows: 1

   * - item
     - one copy
     - 96 copies
   * - cells as placed (runs r32, r33)
     - 120,587
     - about 11.6 million
   * - SRAMs
     - 22 (20 of 128x64, 2 of 256x64)
     - 2,112
   * - area (outline at RTL freeze)
     - 0.061 mm2
     - 5.85 mm2

Power per copy is 155.3 mW on the testbench's workload at the typical corner
(sign-off run r47), of which 116.5 mW are the twenty banks' stated 3 mW each
and their Liberty power, so 96 copies take about 14.9 W. After the kit
update's ECO it is 155.5 mW (run r53).

Views handed off
================

``make handoff`` collects the views of both routed levels before the kit
update's ECO into ``build/handoff/baseline`` and after it into
``build/handoff/eco``, one folder a level, and the metal ECO top into
``build/handoff/metal_eco/dsv_top``, with their SHA-256 sums, the ECO record
and the metal ECO record. The ECO and metal ECO views are timed and extracted
on the kit update's wire capacitance. The ECO leaves the slice as it was, so its ECO layout and
netlist equal the baseline's and only its timing views and parasitics
differ. The timing views are
written from the routed layouts on extracted wires, one corner a session, so
that each keeps its own clock-to-output, and without the clocks' driving
cell, which a timing model would count into every arc.

The project's constraints (``NAME.func.sdc``, ``NAME.scan.sdc``,
``NAME.shift.sdc``) source the ``at_mean_arrival`` procedure of the sign-off
installation (``/opt/signoff/sdc.tcl``), which gives the mean clock arrival at
the port registers that the port budgets count from. An integrator's timer has
neither, so it reads the resolved files instead: ``NAME.MODE.CORNER.sdc``, for
the modes ``func`` and ``shift`` (each with the scan ports' file folded in)
and the corners ``SS``, ``FF`` and ``TT``. Each was written by OpenROAD from
the routed netlist and the sign-off extraction after the mode's files were
read, with the clocks propagated, and gives each port delay as a plain number
(ps) with ``-reference_pin`` on the register clock pin that it counts from.
That register is chosen at each corner, so each corner has its own file.

To time a level as sign-off did, read at one corner the cells' Liberty and
the SRAMs' (and, for the top, the slice's ``dsv_slice_slow.lib``,
``_fast.lib`` or ``_typical.lib`` from the slice's folder of the same
variant, since sign-off times the top on the slice's views), the netlist
``NAME.v``, the resolved file of the mode and corner, and then ``NAME.spef``.
``make resolved-sdc`` does exactly that in a fresh OpenSTA session that
refuses to source any file, for every layout, mode and corner, and requires
sign-off's worst setup and hold slack; the unresolved functional SDC fails
that load at its first line (``make resolved-sdc-fault``).

One trap of the kit's Liberty: the clock gate ``ICGx*`` passes its clock only
``when : "(ENA) + (!ENA * SE)"``, which OpenSTA takes as a case on the arc. With
``SE`` held at 1, as the shift mode holds ``scan_en``, no rising edge then
passes the gate, and the registers behind it go untimed (read so on the build
of commit 40b59db, the baseline slice's worst setup in shift mode at SS was
+9,038 ps in place of sign-off's +5,735 ps). Sign-off times them, and so
does the check above, on a copy of each sequential library with that condition
taken off the gate's arcs (``flow/resolved_sdc.py`` writes it under
``build/resolved_sdc/liberty``). Time the levels with such a copy too.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - view
     - files
     - content
   * - GDS
     - ``dsv_top.gds``, ``dsv_slice.gds``
     - the top merged with the slice's GDS at each of its four places
   * - LEF
     - ``dsv_top.lef``, ``dsv_slice.lef``
     - abstract with pins and obstructions
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - SS, FF and TT timing models; the top's holds the slices through
       their own views
   * - netlist
     - ``dsv_top.v``, ``dsv_slice.v``
     - final Verilog with scan stitched, without the physical-only cells
   * - SPEF
     - ``dsv_top.spef``, ``dsv_slice.spef``
     - the sign-off extraction, which is the same at every corner on ASAP7
       (``make handoff`` stops if the corners' files differ); the top's
       holds the top's own nets, with the slices as macros
   * - SDC, resolved
     - ``NAME.func.SS.sdc`` to ``NAME.shift.TT.sdc``
     - the files an integrator reads: one a mode and corner, plain numbers
       against a reference register
   * - SDC, as written
     - ``NAME.func.sdc``, ``NAME.scan.sdc``, ``NAME.shift.sdc``
     - each mode's own file followed by the scan ports' file; they need the
       sign-off installation's procedure file and load nowhere else
   * - pin order
     - ``pin_order.tcl``
     - the pin placement as read by the layout, for each level
   * - ECO record
     - ``eco/eco_record.rst``
     - each level's sign-off figures before and after the ECO, and the
       instances that the ECO changed
   * - metal ECO record
     - ``metal_eco/metal_eco_record.rst``
     - the spares that the counter freeze used, the nets rerouted, the
       wiring changed on each layer, and the figures before and after

Metal ECO design
================

The chip takes the metal ECO top, ``build/handoff/metal_eco/dsv_top``, with
the ECO slice, ``build/handoff/eco/dsv_slice``. The metal ECO top is the
kit-update ECO top with the counter freeze wired on its spare cells, so only
it has CONTROL bit 1 (interface specification, Registers). The kit-update ECO
top reads that bit as 0 and ignores writes to it. Both tops have the same
cells in the same places, fill included, and the same pins, pin order and
outline, which sign-off's frozen check holds, so the two differ in the metal
and via layers alone.

The metal ECO folder holds the same views as the others: GDS, LEF, Liberty at
SS, FF and TT, the final netlist, the sign-off extraction, the SDC as written
and resolved for each mode and corner, and the pin order. The metal ECO
changes no constraint, so its written SDC files are those of ``dsv_top``. Its
GDS holds the ECO slice at the four places, and its timing views and
resolved files were written with the ECO slice's views, so time it with the
Liberty of ``build/handoff/eco/dsv_slice``.

Spare cells
-----------

Both levels keep spare cells for later changes in the metal layers. Each
cluster holds the 15 LVT cells listed in the Bangka-DSV specification,
section Spare cells, with every input tied low, the gates dont-touch and the
flop on a ``core_clk`` scan chain. The counter freeze used spares of the top
alone. The metal ECO record lists each spare it used by name, with the count
of each kind used and placed, so the next change starts from that list.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - used by the freeze
     - left
   * - ``dsv_slice``, each copy
     - 20
     - 300
     - none
     - 300
   * - ``dsv_top``
     - 55
     - 825
     - 50 (run r171)
     - 775

In the whole run of release 1.3's layouts (runs r165 to r171) the slice held
20 clusters (300 cells) and the top 55 (825 cells), and the freeze used 50 of
the top's: 15 ``AND2``, 12 ``AND3``, 12 ``INV``, 7 ``AO22``, 2 ``BUF`` and one
``OR2`` cell and one ``SDFH`` flop, and no ``NAND2``, ``NOR2``, ``NOR3`` or
``XOR2``. Its gates came from the clusters nearest the event registers and
the APB bridge, so those clusters are short of the kinds it used. A change in
the slice alters all four copies.

Neighbours
==========

The sampler drives reserved request bits to zero and accepts returns in any
order, matching them by tag. Its texel FIFO is sized for 9 cycles, and hits
without contention return in 7. Longer waits, on contention or a miss, are
carried by ``req_ready`` and ``ret_ready``. The L1 honours the credits,
returns one when a request leaves its request queue, returns each request's
beats in order without interleaving them, and sends no initial credits.
The full list is in the interface specification, Obligations of the
neighbours. Software programs each view through the staging registers and a
commit, and invalidates after it changes a surface's format, clear values,
memory or metadata.
