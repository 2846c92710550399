========================
Bangka-DSV design review
========================

The architecture plan was reviewed before design work by reviewers who had no
part in it (R1 to R17), and a second review of the plan added six cases (S1
to S6). The change of release 1.1 to the top's request path (the descriptor
read moved ahead of the input skid, and request credits used from the cycle
after they arrive) was reviewed before its RTL by a reviewer who had no part
in it (T1 to T5). That review was given a plan that also moved the tile key's
add ahead of the skid; T1 is why the add stayed behind it. Release 1.2's
changes to the top (clock gates made by synthesis, the core chains laid again
by clock leaf, lower repair margins and a power recovery pass) were reviewed
in the same way, against the requirements and the specification, before the
layout that carries them was taken (U1 to U5). That review also worked
through, without a fault, a synchronous clear behind a new gate, registers on
the ports' paths, shift and capture through the gates, equivalence with
``scan_en`` at 0 and the lengths and heads of the new chains. Each was worked through a concrete failing case. The fix column gives
the rule as it now stands in the Bangka-DSV specification. The last column
names the testbench run (``+test=NAME``) or the flow run that covers the case.
Results of those runs are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With a register at each of eight stages, a request taken at edge E
       returns at E + 8, one cycle more than planned.
     - serious
     - The SRAM read and the crossbar share stage 4, so a hit without
       contention takes 7 cycles, counted from handshake edge to handshake
       edge.
     - test=workload (``hit_latency_max_cycles``), hits on every slice with
       ``ret_ready`` high
   * - R2
     - A D32F_S8X24 stencil footprint at (3, 1) spans four stencil words and
       needs four reads of the one stencil bank.
     - serious
     - None within the required SRAMs, because no word layout avoids it.
       Extra reads are contention, one cycle each, and the rate and latency
       limits hold for quads without contention. The README states the
       limit.
     - test=conflicts (separate-plane stencil rate figure), test=workload
   * - R3
     - With fill room reserved per request, 8 raw misses take 16 serial L1
       round trips.
     - serious
     - Raw beats land in the pending slot's own rows. Since S3, compressed
       beats land there too, so no room is reserved for any fill.
     - test=outstanding, test=misses
   * - R4
     - A registered grant from the merge makes a slice overwrite an unsent
       return, or halves the rate if the slice waits for it.
     - serious
     - Both directions of the slice boundary run on credits, with buffers
       sized as in S4.
     - test=backpressure
   * - R5
     - A credit pulse during reset is lost for good, and a beat of an old
       request lands in a new tile that reused its id.
     - serious
     - The credit counter resets to ``REFILL_CREDITS``, the L1 sends no
       initial credits and resets with ``core_rst_n``, and a beat whose id is
       not outstanding is dropped and counted.
     - test=core_reset, test=credits
   * - R6
     - A pending tag entry behind a closed clock gate keeps its state through
       reset, and its miss never completes.
     - serious
     - Every clock gate in front of registers with a reset includes the
       synchronous reset in its enable, and the tag gates also include
       invalidate.
     - test=core_reset
   * - R7
     - A stencil request joins a depth-only fill of a D32F_S8X24 clear tile
       and replays stale stencil words.
     - serious
     - Both planes are always filled together (S1), so a join always finds
       its plane and per-plane valid bits are not needed.
     - test=same_tile
   * - R8
     - Two views of one surface hold different clear values, and whichever
       misses first decides what the other reads.
     - serious
     - Clear values belong to the surface. Views of one surface must agree,
       and software invalidates after a change. The interface specification
       states the outcome otherwise.
     - test=invalidate
   * - R9
     - A core reset alone returned the descriptors to zero, and the next
       request read the wrong surface.
     - moderate
     - Descriptors and staging are reset only by ``apb_rst_n``.
     - test=core_reset
   * - R10
     - The core leaves a short reset, sees the held request still high and
       performs a write that the APB side reported as an error.
     - moderate
     - The bridge's handshake is reset by the APB reset alone, and the core
       answers every request once, with an error and no effect while its
       domain is in reset. The first fix (act only on a request first seen
       low) still let a reset shorter than the APB side's view of it give an
       error for a write that took effect, which the testbench found; the
       APB side no longer keeps a view of the core reset (interface
       specification, APB transfers and core reset).
     - test=core_reset
   * - R11
     - After a core reset and new descriptors, a stale metadata word hits and
       a raw tile is filled as clear.
     - moderate
     - Valid bits per metadata set and way in flops, cleared by core reset
       and invalidate.
     - test=core_reset
   * - R12
     - A request reads a descriptor between the writes of its base and its
       metadata base.
     - moderate
     - Descriptor words are staged and committed together after a drain.
     - test=invalidate (descriptor rewrite with requests in flight)
   * - R13
     - Hold, scan-shift and port buffers and repeaters add about 15% after
       synthesis, so a synthesized budget overruns when placed.
     - moderate
     - The budgets are as placed. ``OUTSTANDING_MISSES`` was set to 12 from
       synthesis at 8 and 12 and the growth seen in placement. The top stays
       over its budget and the slices under theirs (specification, Budgets).
     - runs r01 to r03 (synthesis), r09 and r10 (placement)
   * - R14
     - The slice was given far more IR drop than its 0.15% need, and the top
       read 2.7% with one feed point per bump.
     - moderate
     - 0.5% in the slice and 2.5% at the top, with feed points on a stated
       bump pitch.
     - sign-off IR at both levels
   * - R15
     - An 8-beat refill holds slice 0's banks, and hits to the other slices
       wait behind the next slice 0 request.
     - moderate
     - The four-entry request buffer of each slice absorbs short stalls.
       Deeper queues in the distributor only if the runs show a loss.
     - test=misses (hits across slices during refills, loss reported)
   * - R16
     - Four texels at one offset were counted as four reads.
     - moderate
     - A conflict needs different rows of one SRAM, and masked texels are
       ignored.
     - test=conflicts
   * - R17
     - Metadata SRAMs in the middle of the band block the east-west buses,
       since only M6 crosses them.
     - moderate
     - The metadata SRAMs stand at the east end of the band.
     - open: release 1.1's top keeps the floorplan of release 1.0, whose
       global route ends with 2,222 overflowed gcell edges (r91); the
       detailed router clears them. Floorplans without cells in the
       channels reached 0, 8 and 1 (runs r71, r83, r84 and r86) but left the
       far slices' pins driving long wires with no room for a repeater, and
       failed sign-off's slew check or the ECO's setup target (run records
       Runs r62 to r78 and Runs r79 to r93). Repeaters above the far slices'
       pins with no cell in the column channel reached 2 (r99) and met
       sign-off's timing, but failed the project's flat timing inside the top
       (run record Runs r94 to r113). The item stands in the pending list.
   * - S1
     - A depth-only clear of a D24S8 tile fills depth alone. A later stencil
       miss either returns a stencil never read from memory, or fetches raw
       beats that overwrite the clear depth while it stays valid. Raw tiles
       with the stencil flag set fail the same way.
     - serious
     - Both planes are filled together. The L1 request is skipped only when
       both planes are clear, and the cleared plane's bits are replaced as
       each word is written (specification, Fill rules).
     - test=same_tile, and the reference model's fill table test
   * - S2
     - During an APB reset alone the port still accepts quads, which read
       zeroed descriptors, and misses already accepted use cleared values.
     - serious
     - The APB reset is latched in ``core_clk``. ``req_ready`` closes, the
       accepted requests drain with the old descriptors, then descriptors and
       staging are cleared, and the port reopens once the reset has ended.
     - test=apb_reset
   * - S3
     - Room for a whole compressed tile reserved in a 2,000-flop buffer
       allows only one or two outstanding compressed misses per slice.
     - serious
     - Compressed beats land in the pending slot's own rows and are decoded
       from there through the one-tile decode buffer, so no room is reserved
       and ``OUTSTANDING_MISSES`` is the only bound.
     - test=outstanding (``OUTSTANDING_MISSES`` compressed misses to one
       slice at the L1 before the first return), test=misses
   * - S4
     - Two-entry credited buffers give 667 quads per 1,000 cycles from one
       slice, and 400 on the return side. A workload spread over the slices
       hides it.
     - serious
     - 4 request entries and 5 return entries, sized for registered round
       trips of 3 (2 before release 1.1) and 5 cycles. Throughput is also measured with every quad
       in one resident tile.
     - test=workload (one tile), test=backpressure
   * - S5
     - Two raw D32F_S8X24 fills of one slice are at the L1, which returns
       their beats interleaved. The second request's even beat overwrites the
       stencil half waiting in the one pairing register, and both tiles are
       marked valid with mixed stencil words. An L1 that finishes one request
       before the next hides it.
     - serious
     - The L1 returns each request's beats in address order and never
       interleaves them with another request's beats (interface
       specification, Obligations of the neighbours). The slice asserts that
       the pairing register is empty at each even beat of such a fill. That
       assertion is not yet in the RTL.
     - Murphi fault variant ``INTERLEAVE`` (fails as expected),
       test=outstanding (two raw D32F_S8X24 misses in one slice, the
       testbench L1 checks its own order)
   * - S6
     - ``core_rst_n`` falls close to the ``core_clk`` edge of a descriptor
       commit. The reset, asserted asynchronously, reaches the descriptor
       gate's enable inside its setup window, and a short clock pulse loads
       part of the descriptor, which survives the core reset.
     - serious
     - Each reset synchronizer passes its output through two more plain
       flops. That synchronous output drives every synchronous reset, write
       enable and clock gate enable of the top. The direct output drives only
       the handshake output flops and, ANDed with the synchronous output, the
       slices' reset, since no slice register outlives a reset
       (specification, Resets).
     - Not shown by RTL simulation, which always loads the whole old or new
       value. The users of each direct output were checked by reading the
       top's RTL against the list in the specification, section Resets.
   * - T1
     - With the descriptor read and the 24-bit key add both ahead of the skid,
       the path from ``req_data``'s view bits through the read and the add into
       the skid takes about 476 ps on release 1.0's wires, where the request
       port's path had about 219 ps to spare. It would miss setup by about
       250 ps at SS.
     - serious
     - The skid stores the format, stencil flag and depth base read on
       acceptance, and the distributor adds the tile offset to the stored
       depth base behind the head register. The latency stays 7 cycles,
       which the testbench checks exactly, so no stage was added.
     - runs r79 and r82 (the top's setup slack at SS from +0.2 ps in r59
       to +34.7 ps on sign-off's timing), and the release run r91
   * - T2
     - The port budget, the slice boundary's split and the flop estimate
       still described the descriptor read behind the skid, which hid T1.
     - moderate
     - The specification (sections Port budgets and Budgets) and the timing
       budgets (section Slice boundary) give the new split. S4 now reads a 3-cycle request loop.
     - reading of both documents against the RTL
   * - T3
     - The first draft said that ``req_ready`` is low for the whole of the
       drain's quiet count, left out the clear after an APB reset, and said
       that misses use the stored values, which the refill arbiter does not.
     - minor
     - Specification, Descriptors and drain: ``req_ready`` is low from the
       drain's second cycle, and a request in its first cycle restarts the
       count; the clear acts in the same way and wins over a commit; misses
       read the registers and rely on the drain waiting for idle slices and
       arbiter and no outstanding id.
     - test=apb_reset, test=invalidate, test=misses
   * - T4
     - The credit counter's assertion ignored a credit pulse in a cycle with
       a send, so a spurious pulse with every credit at home went unseen.
     - minor
     - The assertion fails on any ``sreq_credit`` pulse while the counter
       holds all four credits.
     - every testbench run (``credit_overflow`` in the distributor), test=credits
   * - T5
     - A slice whose banks are held by a fill blocks the skid's head one
       cycle longer for each credit it returns, so hits to the other slices
       lose rate under a refill.
     - minor
     - None needed, because the rate limit applies to hits without
       contention. The rate of hits under a refill fell from 555 to 497
       quads per 1,000 cycles (``hit_quads_per_kcycle_under_refill``).
     - test=misses, the sign-off bench figures of r59 and of the release
       run r91
   * - U1
     - The power recovery pass gives away every path's slack beyond the
       setup margin, and the kit-update ECO repairs to 25 ps, so every path
       left between 25 ps and about 45 ps would need the ECO's repair, and
       the ECO could pass its limit of 6% changed instances.
     - moderate
     - None needed in the settings: the ECO on the release 1.2 layout
       changed 577 of 31,640 instances (1.82%: 207 added, 320 resized, 50
       moved), and sign-off gave the ECO top +34.0 ps of setup.
     - run r123 and the release run's ECO level (r127)
   * - U2
     - With 5 ps of hold margin behind the tree, hold work moves behind the
       router, and a routed setup margin of 25 ps equals the top's target,
       so any setup lost in the routed hold round comes out of the target.
     - moderate
     - The routed setup margin is 30 ps and the one behind the tree 35 ps.
       Hold behind the tree and after routing is repaired with the kit's
       delay cells. Margins of 30 and 25 ps had left sign-off at +22.3 ps
       (run r116).
     - sign-off slack of the release run
   * - U3
     - The new chain script was not among the layout scripts whose content
       restarts the flow, so an edit to it would leave a stale layout.
     - minor
     - It is in that list.
     - make route-top after an edit of the script
   * - U4
     - A clock gate whose test enable synthesis left open would pass the
       floorplan step and never open in shift.
     - minor
     - The floorplan step stops on a gate without a test enable.
     - the scan shift simulation of every chain
   * - U5
     - The reviewed settings were not yet in the top's configuration, so a
       build would have carried the clock gates alone.
     - minor
     - The settings stand in the top's configuration with their reasons.
     - runs r120 and r123
