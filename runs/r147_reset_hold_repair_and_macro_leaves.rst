Runs r147 to r161: the APB reset's shift-mode hold repaired in the layout, and the SRAMs' own clock leaves
==========================================================================================================

Runs r142 to r146 (from commit 9b6fadb) failed the three top levels on two
items: hold in shift mode at 51 end points behind ``apb_rst_n`` (-182.6 ps
at SS on the top), and the clock slew at TT of two spare flops (72.5 ps
against 60). These runs mend both causes in a new layout of the top, from
which the kit update's ECO and the metal ECO are taken again by their
scripts. The slice's layout is unchanged, byte for byte.

Causes and mends
----------------

Shift-mode hold behind ``apb_rst_n``. The layout times the functional
constraints with ``scan_mode`` left free, so that the bypass of the reset
synchronizers is open and the paths from the reset pins into the registers
are timed. The functional constraints, however, bounded every path from
``apb_clk`` into ``core_clk`` to 1 ns with no hold check, and took the hold
check off every path from the reset pins. The repair therefore never saw
``apb_rst_n``'s paths through ``u_apb_reset_core``, which launch at the APB
tree's mean arrival (48.6 ps at FF) and are captured at the core leaves
(274.8 ps). Commit d0bb278 starts the bound and the hold exception from
``apb_clk`` at the APB domain's registers, as in the shift mode, and ends
the reset pins' hold exception at the asynchronous pins. With scan_mode at
0, sign-off's functional mode has no path from a reset pin to a data pin,
so only the layout's timing changes.

That commit also started the bound from ``core_clk`` into ``apb_clk`` at all
core registers. Synthesis puts no clock gate on an enable that lies on a
path for which the constraints make an exception, so it built none (168
gates for 2,872 bits before, SEQ-011 "no enable can be taken"). Run r149
signed off the slice and the top (setup +34.2 ps, hold +9.5 ps), but the top
came to 35,824 own cells, 5,735.6 um2 and 26.64 mW of its own power, over the
24.9 mW target, and the run was stopped. Commit be6dbe3 starts that bound at
the clock again: no ``core_clk`` port reaches the APB domain (in shift mode
on the synthesized top every input port timed into ``apb_clk`` is an APB
port), so it covers no port. Synthesis again builds 168 gates.

Clock slew of the spare flops. The metadata SRAMs' clock pins are taken off
the clock before the tree is built and hung on the register tree after it.
Both had gone onto the leaf nearest to them (``clknet_leaf_161_core_clk`` in
r143, a BUFx12f at 268.4, 191.7 um), 5.3 and 30.1 um from its buffer, and
the spare flop ``spare_12_08_sdfh_0`` on the same leaf stood 30 um away on
the other side; its clock pin saw 72.5 ps at TT. Commit 9e1ce5d gives each
SRAM a BUFx12f leaf of its own beside its pin, driven by the net that drives
the nearest register leaf's buffer, so that the SRAM is clocked at the
registers' depth and no register leaf carries the wire to it.

Trials and whole runs before the last (r147 to r156)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Overflow
     - Result
   * - r147
     - d0bb278, 9e1ce5d
     - top and its two ECO levels, eight threads
     - 3,285
     - top: sign-off's slack, clocks, electrical, sdc and exceptions
       checks pass (setup +34.2 ps, hold +9.5 ps); ECO levels: slack,
       clocks and electrical pass (setup +49.3 ps, hold +9.8 ps)
   * - r148
     - the same, crossing radius 36 um
     - top, six threads
     - 3,607
     - rejected on its overflow
   * - r149
     - 4bd9877
     - ``make signoff`` from a clean clone
     - 3,285
     - SIGNOFF PASS slice and top; targets fail on the top's own power
       (26.64 mW against 24.9) with no clock gate built; stopped
   * - r150
     - be6dbe3
     - top, eight threads
     - 3,483
     - slack, clocks and electrical pass (setup +42.6 ps, hold +7.3 ps)
   * - r151 to r155
     - cd36a05
     - ``make signoff`` from a clean clone
     - 3,483
     - SIGNOFF PASS slice (r151), top (r152: setup +42.6 ps, hold
       +7.3 ps, shift hold at SS +26.8 ps, clock slew 44.5 ps), slice ECO
       (r153) and top ECO (r154: setup +32.3 ps, hold +9.4 ps); targets
       pass with their pending rows on both; the metal ECO (r155) stopped
       on ``net u_registers.write not found or not driven`` (FLW-0923)
   * - r156
     - 6ccefb7, 3b45e1e, acb68f0
     - top, its ECO and metal ECO, eight threads
     - 270
     - top: slack, clocks and electrical pass (setup +62.2 ps, hold
       +7.1 ps), power 22.6 mW in a power-only run; the metal ECO
       stopped on ``Attempt to connect iterm to dont_touch net
       u_registers.write`` (ODB-0373) until acb68f0; then frozen and
       equiv pass on it

The metal ECO connects spares to the register file's write strobe
``u_registers.write``, which synthesis keeps by name. The layout did not:
in r152 the repair behind the clock tree restructured its AND2 and the net
was gone from the routed netlist. Commit 6ccefb7 sets the kept nets and their
drivers dont-touch from the floorplan on, and acb68f0 lets the metal ECO
clear that flag on the nets that it reads before it connects to them.

Overflow. With the spare clusters the top's global route ended between 270
and 3,607 (runs r140 to r156), each total from a small change of synthesis
or placement. Up to r150 the overflowed edges lay where they lay before:
horizontal edges on M2, M4 and M6 in the first 8 um of the east row channel
beside the crossing (``make congestion`` on r147: 931 of 3,285 edges in the
channels, 13 in the band). About 500 nets cross that mouth (528 in r147,
487 in r143), between the repeaters and pins of the east slices and the
column channel, and between the east and west row channels through the
crossing; the router counts 21 to 26 horizontal tracks in each of the
channel's 18 gcells. The channels are not full of cells (under a fifth of
their area is taken at any 5 um of their length), so the repeaters sit where
the repair's trees put them. A wider crossing radius for the spare clusters
moved the cluster in the mouth (``spare_07_03``) 6 um east and made the total
worse (r148). The last layout (r156, rebuilt by r158) ends at 270, under
release 1.2's cap of 2,222; the target of 0 stays pending.

Metal ECO on the kept nets' top (r156). With the write strobe kept, the
metal ECO built, and sign-off's frozen and equiv checks passed on it, but
its slack check failed: setup -36.3 ps at SS from
``u_apb_bridge.access_write`` through the write strobe (1.04 ns after the
edge), the spare NAND2, INV and AO22 of the next state, the root buffer and
one BUFx2 behind all 16 slice-event gates (108 ps, 23 fF) to
``u_registers.slice_events_q[15]``. The spares' arrangement alone was then
varied, each variant judged by sign-off's slack check on the same ECO top:
eight gates a buffer -5.1 ps (kept, bda4c6e), four a buffer -28.9 ps (the
root buffer drove seven copies, 34 fF), a second root buffer -10.7 ps (the
AO22 then drove three loads), the AND3s' third input on the sampled value
-5.8 ps, and the nearest set driven by the next state itself -32.7 ps.

Layout and sign-off (r157 to r161)
----------------------------------

One ``make signoff`` from a clean clone of acb68f0, empty HOME, eight
threads, for the slice, the top and their kit-update ECO levels (r157 to
r160). The metal ECO level was then built and signed off again in the same
clone at bda4c6e, whose only change is the metal ECO's script (r161).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Hold, shift SS (ps)
   * - r157
     - ``dsv_slice``
     - SIGNOFF PASS (28)
     - +41.4
     - +13.4
     - +36.2
   * - r158
     - ``dsv_top``
     - SIGNOFF PASS (29)
     - +62.2
     - +7.1
     - +26.7
   * - r159
     - ``dsv_slice_eco``
     - SIGNOFF PASS (29)
     - +36.6
     - +13.8
     - +36.9
   * - r160
     - ``dsv_top_eco``
     - SIGNOFF PASS (30)
     - +38.2
     - +9.2
     - +30.7
   * - r161
     - ``dsv_top_metal_eco``
     - SIGNOFF FAIL (slack; 29 passed)
     - -5.1
     - +9.2
     - +30.7

The top (r158): clock slew 31.2 ps at most (60 allowed), the metadata SRAMs
on ``clknet_macro_0_core_clk`` and ``clknet_macro_1_core_clk``; 33,798 cells
as placed (32,973 without the 825 spares), cell area 5,718.8 um2 (5,625.9
without spares), power 150.47 mW with the slices (the top's own 22.63 mW),
IR drop 1.57% (1.97% with the slice's), global-route overflow 270, no
router violation. Flat timing +32.7 ps setup and +7.3 ps hold. ``make
targets`` passes with four rows open as pending: the overflow target of 0,
the top's and the block's cells and the top's cell area.

The APB reset's paths into the core domain, timed by the project's own
session on r152's layout in shift mode at FF on extracted wires (not
sign-off), hold by +51.7 ps at ``u_apb_bridge.ack`` and +82.2 ps at
``u_request_input.req_ready``, the end point that failed by 146.0 ps in r143.
``make reset-paths`` on the synthesized top of acb68f0: 1,068 end points from
``core_rst_n`` and 86 from ``apb_rst_n`` in shift mode, each with a hold
check; in the functional mode only the synchronizers' clears.

The kit update's ECO of the top (r160) changed 636 of 33,804 instances
(1.88%: 258 added, 343 resized, 35 moved); ``make targets-eco`` passes with
three rows open as pending, flat timing +24.1 ps setup and +9.7 ps hold.

The metal ECO (r161, bda4c6e) used 40 spares (15 AND2, 12 AND3, 6 BUFx2,
4 INVx2, one NAND2, AO22 and OR2), rerouted 88 nets and added, removed,
resized and moved no cell. Sign-off failed one item::

    fail setup/func/SS: -0.00507 ns (at least 0), u_apb_bridge.access_write$_DFFE_PP_/QN to u_registers.slice_events_q[15]$_SDFF_PP0_/D; 1 of 18753 endpoints miss, by 0.00507 ns in all

The project's flat timing of that level failed too (10 setup end points at
the slow corner, worst -43.6 ps), so ``make targets-metal-eco`` fails on its
setup target and cannot read the flat figures; the metal ECO's record was
not written by this run.

Not done
--------

- The metal ECO's freeze path misses setup (r161). It needs a top whose
  write strobe has more slack, and the ECO levels again.
- ``make handoff`` and ``make resolved-sdc`` were not run on these layouts.
- The sign-off figures that ``--record`` wrote to ``runs/signoff.csv`` were
  not committed with these runs; runs r172 to r176 recorded those of the
  current layouts, and the file holds them (run record Runs r172 to r181).
