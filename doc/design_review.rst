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
``scan_en`` at 0 and the lengths and heads of the new chains. The spare
cells of release 1.3 and the counter freeze taken on them as a metal-only ECO
were reviewed by a reviewer who had no part in the plan, from the
specification and the interface specification alone and without running a
tool (V1 to V11). That review found the freeze's cycle rules, its reset rows,
the CONTROL decode, the read path, the polarity of the event gates and the
reach arithmetic correct, and no banned cell among the spares. For V1 to V11
the fix column begins with the disposition, which is fixed, accepted (kept as
it is, for the reason given) or open. Each was worked through a concrete failing case. The fix column gives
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
     - Misses to one slice slow hits to every slice. The refill arbiter
       takes one miss at a time and holds it through a metadata fetch, so
       when a slice's misses come faster than that its miss entries run out,
       it stops taking requests, and the distributor's single head stalls
       the request port for all four slices.
     - minor
     - None needed, because the rate limit applies to hits without
       contention. The README and the interface specification (section
       Requests and returns) state the limit. With one raw miss in 25
       requests, each also a metadata miss, at an L1 latency of 20 to 40
       cycles, hits run at 497 quads per 1,000 cycles
       (``hit_quads_per_kcycle_under_refill``).
     - test=misses, the sign-off bench figures of runs r124 to r127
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
   * - V1
     - The AO22 that selects the inverted next state of freeze had no
       complement of the write to CONTROL. With that input tied low the hold
       term vanishes and freeze is set in every cycle without a write. Wired
       to freeze alone, a write of 2 from freeze 0 never sets it.
     - serious
     - Fixed. The specification had left out a gate that the change makes.
       An AO22 first picks what a write would load (write data for CONTROL,
       else freeze), and a second AO22 with an inverter of the write strobe
       picks between that and freeze, so the hold term has its complement
       (specification, Metal-only ECO).
     - sign-off's equiv and gatesim of ``dsv_top_metal_eco`` in the release
       run
   * - V2
     - The scan flops have only QN, and the plan assumed the phase that each
       tapped flop stores. An inverted address flop decodes the wrong
       address, and an inverted event register counts in every frozen cycle.
       A reset tap on the wrong output of the core reset synchronizer holds
       freeze at 0 or clears it on an untimed edge.
     - moderate
     - Accepted. The change takes QN of named registers and the output of
       the AO22 in the synchronous output's bypass
       (``u_core_reset_core.u_sync_bypass.u_mux``), which is the synchronized
       core reset, active low. The bypass cell's inverter is on its select.
       A wrong phase or tap fails sign-off's equiv, which proves the layout
       register by register against the patched RTL.
     - sign-off's equiv of ``dsv_top_metal_eco`` (passed on a trial build)
       and the release run
   * - V3
     - If the write strobe marked a transfer present rather than a write
       performed, freeze would load at the start of a drain wait and events
       would be lost before the write. A CONTROL read in the cycle where the
       core reset's errors have begun and freeze is not yet cleared could
       return bit 1 with an error.
     - moderate
     - Fixed in the specification. The strobe ``u_registers.write`` is
       ``access_valid & access_write``, and the bridge holds
       ``access_valid`` low while ``access_hold`` is high and while the core
       reset is asserted, so it marks the performed write. A transfer that
       the bridge refuses in a core reset loads its read word with 0 and the
       error, never from ``access_read_data``.
     - sign-off's equiv, and test=core_reset,freeze on the patched copy (a
       write held by a drain, a core reset while frozen)
   * - V4
     - The bridge's address, write flag and write data were taken as
       ``apb_clk`` registers, which would make the decode into freeze and the
       buffers to the 20 event registers new crossings into ``core_clk``. No
       pass criteria were stated for the ECO's timing.
     - moderate
     - Accepted. ``access_address``, ``access_write`` and
       ``access_write_data`` are ``core_clk`` registers, loaded from the held
       transfer when the core starts it, so every new path runs from
       ``core_clk`` to ``core_clk``. The criteria are the metal ECO's
       targets, +15 ps of setup at sign-off, +10 ps in flat timing and no
       negative hold. A trial build gave +28.5 ps of setup and +9.5 ps of
       hold in sign-off's slack check.
     - sign-off's crossings and slack of ``dsv_top_metal_eco``, make
       targets-metal-eco
   * - V5
     - An AO22x1 drove the inverter and a buffer in each square over a net
       of 100 um or more, and the decode, taken first, could use up the AND2
       cells near the event registers, so that some event gates came from
       beyond the 40 um reach.
     - moderate
     - Fixed in the change. The event gates take the nearest free AND2 or
       AND3 ahead of the decode, and each eight of them in a 48 um square
       get a select of their own on the write strobe at their mean place
       (specification, Metal-only ECO). On a trial build, a root buffer and
       a buffer for each square took the flat timing of the metal ECO top
       from -67.2 ps with a flat fan-out from the AO22 to +11.2 ps; on
       release 1.3's layout, where the strobe comes later, they missed the
       clock, and the selects replaced them (runs r161 to r164).
     - sign-off's slack and electrical checks of ``dsv_top_metal_eco``, make
       flat-timing-metal-eco
   * - V6
     - The 40 um reach rests on an x2 driver at 2.6 ps per fF. Six of the
       kinds are x1 cells, which slow by about twice as much, and nothing
       measured the reach.
     - moderate
     - Accepted as a limit. An x1 spare at the full reach costs more than
       50 ps, so a fix on a path with little slack should use the x2 kinds
       (``AND2x2``, ``OR2x2``, ``BUFx2``, ``INVx2``). The limit is listed
       among the weaknesses in Bangka-DSV verification, section Metal ECO
       design.
     - the spare reach row of make targets, targets-eco and
       targets-metal-eco, on every level's final layout
   * - V7
     - The grid rule (every second grid point in a channel) left open where
       a square over a slice or an SRAM puts its cluster, so the top's row
       channel could collect clusters and the slice's could land among the
       SRAM pins.
     - moderate
     - Fixed. The reviewed text described an older channel rule, and the
       specification now gives the rule as built. A square with no free spot
       takes no cluster, and no cluster goes where four macros lie within
       24 um. The SRAM pin channels are not excluded, so the slice's clusters
       can sit in the 12.8 um channels between the banks.
     - the targets' spare rows, and the release run's DRC
   * - V8
     - The spare counts were placeholders, the scan chain lengths left the
       spare flops out, and nothing listed which spares remain after the
       freeze.
     - moderate
     - Fixed. The spare counts and the chain lengths, spare flops included,
       are taken from the release run. The metal ECO record lists every
       spare that the freeze used and the count of each kind.
     - the release run, make metal-eco-record
   * - V9
     - The spares are dont-touch but not fixed, so clock tree synthesis,
       repair legalization and the kit-update ECO can move them, and no check
       holds them in place.
     - minor to moderate
     - Open. Dont-touch stops sizing and removal, not moves. The metal ECO's
       frozen check compares its base layers with the kit-update ECO's
       database, but no check compares the spares' places in the base layout
       with those after the kit-update ECO.
     - none
   * - V10
     - The plan named no checks of the metal ECO beyond timing and
       equivalence, such as the masks that may change, DRC, LVS, antenna,
       the equivalence settings for unused spares and scan, or new ATPG
       patterns.
     - moderate
     - Accepted. Sign-off runs all its checks on ``dsv_top_metal_eco``, DRC,
       LVS, antenna (as the level's configuration allows), grid and IR among
       them. Its frozen check keeps every cell and fill cell in place, and
       the metal ECO record lists the wiring changed on each metal and cut
       layer. Equiv holds ``scan_en`` and ``scan_mode`` at 0, the patched RTL
       gates the event registers' data inputs as the layout does, and the
       unused spares lie outside every output's cone. ATPG is not part of
       this project, whose scan is checked by chain trace and shift
       simulation.
     - sign-off of ``dsv_top_metal_eco`` in the release run, make
       scan-shift-metal-eco
   * - V11
     - The documents left out what software sees. An invalidate clears
       freeze, the ECO design can only be told apart by a write that
       freezes, a freeze write can hold the bus through a drain, and the
       cycle of a slice event was not defined.
     - minor
     - Fixed in the interface specification (Registers, CONTROL). A driver
       that keeps freeze writes 3 to invalidate. Software tells the designs
       apart by writing 2, reading bit 1 and writing 0. A freeze write waits
       for a drain like any CONTROL write. An event's cycle is the one in
       which it enters the top's event register.
     - test=core_reset,freeze (a write of 1 that clears freeze, a write of 2
       read back, a write held by a drain). Counters 2, 3, 4 and 7 are not
       compared cycle by cycle at the freeze's edges.
