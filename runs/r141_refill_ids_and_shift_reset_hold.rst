Runs r141 to r146: refill ids on the transfer edge and the APB reset's shift-mode hold
=====================================================================================

The refill arbiter took a beat on a free id when it was sampled on the edge
that launches the request with that id, or on the edge that transfers it,
because the id table is set at the launch and read a cycle after the beat is
sampled. The testbench's ``test=credits`` now ends with such beats (24
delays on two raw formats, and 30 around metadata fetches). It failed on the
old arbiter in sign-off's bench (``ERROR cycle 7221: tag 147 ... returned
d2252870 ..., expected b07081c7 ...``) and passes with the mend: a registered
compare of the beat's id with the id being launched and the id on the port
marks the beat early, and an early beat is dropped and counted in counter 6.
All twelve runs pass in both simulators, also on the metal ECO's patched copy.

The shift constraints bounded every path from ``apb_clk`` into ``core_clk``
to 1 ns with no hold check, which also covered ``apb_rst_n``'s paths through
the bypass of ``u_apb_reset_core``. The bound now starts at each domain's
registers, and ``apb_rst_n`` takes 10% of the period like ``core_rst_n``.
``make reset-paths`` now fails a data pin that a reset pin reaches in shift
mode without a hold check. On the synthesized top it passes (1,068 and 86
end points, each with a hold check), and its fault run fails on the old
clock-pair exception.

Spare clusters: with a crossing radius of 30 um the top's placement stopped
at the reach check (r141: 43.1 um at 144.1, 63.7 um, in the west row
channel), since grid squares near the crossing took no cluster. With the
nearest free spot outside the radius, the reach is 29.0 um at global
placement and 29.9 um on the routed ECO top.

Layout and sign-off (r142 to r146)
----------------------------------

One ``make signoff`` from a clean clone of 9b6fadb, empty HOME, eight
threads. The slice is judged on the new arbiter's bench, and the three top
levels on new layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Hold, shift SS (ps)
   * - r142
     - ``dsv_slice``
     - SIGNOFF PASS (28)
     - +41.4
     - +13.4
     - +36.2
   * - r143
     - ``dsv_top``
     - SIGNOFF FAIL (slack, clocks)
     - +44.4
     - +8.0
     - -182.6
   * - r144
     - ``dsv_slice_eco``
     - SIGNOFF PASS (29)
     - +36.6
     - +13.8
     - +36.9
   * - r145
     - ``dsv_top_eco``
     - SIGNOFF FAIL (slack, clocks)
     - +31.0
     - +8.5
     - -193.1
   * - r146
     - ``dsv_top_metal_eco``
     - SIGNOFF FAIL (slack, clocks)
     - +28.7
     - +8.5
     - -193.0

Sign-off's report of the top (r143)::

    fail hold/shift/SS: -0.18262 ns (at least 0), apb_rst_n to u_request_input.req_ready$_SDFF_PP0_/D; 51 of 18748 endpoints miss, by 4.108 ns in all
    fail hold/shift/FF: -0.14602 ns (at least 0), apb_rst_n to u_request_input.req_ready$_SDFF_PP0_/D; 51 of 18748 endpoints miss, by 4.836 ns in all
    fail slew/func/TT: 72.478 ps (at most 60), spare_12_08_sdfh_0/CLK; 2 of 8412 pins over

The shift-mode hold misses are the paths that the constraints used to leave
unchecked. ``apb_rst_n`` launches at the APB tree's mean arrival (48.6 ps at
FF) and is captured at the core tree's leaves (274.8 ps at
``u_request_input.req_ready``), through four cells and the bypass (91 ps),
and the layout flow, which times the functional mode alone, never repaired
them. The clock slew miss is at the TT corner on the clock pins of two spare
flops (``spare_12_08``); its cause was not examined.

The top's global route overflowed on 2,809 edges (r143), over the cap of
2,222, with the markers in the column channel's north mouth, at the crossing
and in the mouth of the east row channel, where the firm cluster
``spare_07_03`` stands at 179.9 um, just outside the 30 um radius. The
detailed router left no violation. Other figures of r143: 32,064 cells as
placed (31,239 without spares), cell area 5,605.0 um2 (5,512.4 without
spares), power 150.82 mW with the slices, IR drop 1.57%. The kit-update ECO
changed 517 instances (219 added, 257 resized, 41 moved). The metal ECO
added, removed, resized and moved no cell.

Not done
--------

- The shift-mode hold of the 51 end points behind ``apb_rst_n`` is not
  repaired; a scripted hold repair on the routed top, timed in shift mode,
  is the next step.
- The clock slew of the spare flops' leaf is not repaired.
- The overflow over the cap was not pursued further. A trial with a 36 um
  radius was started and stopped before global route.
- ``make handoff`` was not run, and the pictures were not redrawn.
