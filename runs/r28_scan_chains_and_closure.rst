Runs r28 to r33: scan chains, the top's closure and the round-robin fault
=========================================================================

Estimates: setup at SS, hold at FF, power and IR drop figures in this record
include the bank and metadata SRAMs, which have a typical Liberty view only.
Their paths carry a 10% derate in place of corner views and their power is
the typical view's, so those figures are estimates (Timing budgets, section
SRAMs with a typical view only).

These runs took both levels from unstitched scan to routed layouts with every
chain in place, at the outlines of RTL freeze. Each level was built with
``make route-slice views-slice route-top`` on eight threads. The slice takes
about four minutes from floorplan to GDS and the top about twelve.

Scan chains
-----------

Run r28 stitched the chains after global placement (``flow/scan_stitch.tcl``):
each domain's scan flops in alternating rows, cut into equal chains. The
routed slice met timing, but hold repair had put 4,103 buffers into it, and
3,643 of them sat on scan links. A shift path has no logic, so the skew
between two neighbours on different clock leaves had to be made up by a
buffer on most links.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3850 hold buffers.        (clock tree stage, r28)
   hold4645/Y (BUFx2_ASAP7_75t_R)  14.7   on a shift link, slack 21.9 with it

Run r32 reorders each chain by clock leaf once the tree is built
(``flow/scan_reorder.tcl``). A chain keeps its flops, head and end, and runs
leaf by leaf, so 4,395 of the slice's 4,928 links join flops on one leaf.

.. list-table:: Slice
   :header-rows: 1

   * - figure
     - r28 (stitched)
     - r32 (reordered)
   * - hold buffers (tree stage + routed repair)
     - 3,850 + 253
     - 1,566 + 137
   * - cells as placed
     - 22,604
     - 19,560
   * - setup slack, SS
     - +40.0 ps
     - +22.7 ps
   * - hold slack, FF
     - +14.7 ps
     - +11.8 ps
   * - router violations
     - 0
     - 0

The setup slack of r32 is lower because the reorder changes nets after the
placement was timed; the worst path (the decoder's compute block into its
write data) is inside the slice in both runs.

The top's closure
-----------------

Run r30 was the first top with its chains. Its routed repair stopped 7.5 ps
short on the distributor's path into a far slice (``u_request_input.head`` to
``u_slice3/sreq_data[48]``) and reported that further steps cost more area
than they gained, with 192% of the cells' area still free. The flow's own
constraints time the scan enable at the functional period, and its paths into
the slices (-42.9 ps) took the repair's first attention. The same repair had
also swapped 14 scan flops to RVT and SLVT, which the kit update bans, because
the routing step does not set the dont-use list.

Run r31 sets the dont-use list in the routed repair and gives the top's
optimizer a lower price of area and the closing of reachable ends
(``tools/dsv_top.env``). Run r33 adds the chain reorder and the RTL fix below.

.. list-table:: Top
   :header-rows: 1

   * - figure
     - r30
     - r31
     - r33
   * - setup slack, SS
     - -7.5 ps (TNS -9.2)
     - +21.0 ps
     - +26.0 ps
   * - hold slack, FF
     - +10.7 ps
     - +14.2 ps
     - +13.4 ps
   * - banned flops
     - 14
     - 0
     - 0
   * - cells as placed
     - 
     - 41,348
     - 42,347
   * - router violations
     - 0
     - 0
     - 0

In r33 6,997 of the top's 8,288 links stay within a leaf. Global routing left
653 overflowed gcell edges, all mended by the detailed router.

The round-robin fault
---------------------

The top's workload on its final netlist had failed in run r26 at cycle 4,743.
A cycle-by-cycle comparison of the netlist against the RTL found the refill
arbiter's first difference at cycle 4,123: both idle with ``last_slice`` = 1
and misses waiting in slices 2 and 3, the RTL picked slice 2 and the netlist
slice 0. The index ``2'(int'(last_slice) + step)`` is signed, because a size
cast keeps its operand's sign, so slices 2 and 3 became -2 and -1. Synthesis
and the four-state simulator read those as out of range, while the bench's
simulator wrapped them. The netlist never served slices 2 and 3, popped an
empty FIFO and later reused refill ids. The return merge had the same
construct. Commit 88d3baf holds the slice number in an unsigned 2-bit
variable in both. The synthesized top then passed all twelve runs in both
simulators.

The equivalence check had passed that netlist, because an out-of-range read is
unknown in the RTL and matches either value. The bench now runs in the
four-state simulator as well, in CI (``make bench-four-state``).

Not checked in these runs
-------------------------

The layouts' figures above are the flow's own reports. The sign-off runs on
r32 and r33 are recorded in runs r34 and r35.
