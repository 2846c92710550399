=======================
Bangka-DSV verification
=======================

Testbench
=========

The top-level testbench ``dsv_top_tb`` (tb/dsv_top_tb.sv) drives ``dsv_top`` as
``dut`` through its ports only and checks it against the interface
specification and the Bangka-DSV specification. It was written from those
documents, not from the RTL. The four slices are tested where they stand, so
the same bench serves the slice level through ``dut.u_slice0``.

The bench contains the following parts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - clocks and resets
     - ``core_clk`` at ``+period_ns`` (1.0 by default) and ``apb_clk`` at
       10 ns with an offset phase. Resets are asserted between clock edges.
   * - surface memory
     - A function of the beat address and a seed, with byte overrides for
       metadata and chosen words, so no memory array is needed. Any beats
       read as a compressed tile give base plus deltas, so every mode has
       computable texels. The data changes only when no tile or metadata
       word can be cached (after an invalidate or in a core reset).
   * - reference
     - The package ``dsv_tb_pkg`` computes each texel from the fill table,
       the tile layouts and the closed form of the D24 conversion, the beat
       count that a miss must fetch, and the read cycles of a quad.
   * - L1 model
     - Takes refill requests against a credit count of ``REFILL_CREDITS``.
       A request leaves the model's queue after a set delay, which returns
       its credit, so more than ``REFILL_CREDITS`` requests can be in
       flight. Its beats follow after a random latency, never before the
       credit, in address order, never interleaved with another request's
       beats, in order of arrival or in random order. The model checks every
       request word, the id map, id reuse, and that the address and beat
       count belong to a tile of some committed descriptor. It can send
       beats whose id is never outstanding. It resets with ``core_rst_n``.
   * - sampler
     - Sends requests with reserved bits zero from a tag pool, holds
       ``req_valid`` until the handshake, and drives ``ret_ready`` high,
       random, toggling or low.
   * - scoreboard
     - Computes each request's return when it is accepted, matches returns
       by tag in any order, checks that every tag returns exactly once and
       that a stalled return stays stable, and checks latency where the
       specification fixes it. During a descriptor commit a request may match
       the whole old or the whole new descriptor, never a mix.
   * - APB master
     - Stages and commits descriptors and waits for the drain, reads back
       descriptors, invalidates, and reads the event counters. It counts the
       wait states of each transfer. At the end of each run and phase,
       counters 0, 1, 6 and 7 must equal the bench's own counts, and
       counters 2, 3 and 4 must add up to counter 0.
   * - port checks
     - ``req_ready``, ``ret_valid`` and ``rfq_valid`` are 0 from the first
       edge of a core reset, ``req_ready`` is 0 from the third edge of an
       APB reset and no request is taken after it, and the APB outputs are
       0 during an APB reset.

A watchdog ends a run after 400,000 cycles, after 20,000 cycles without a
return while requests are outstanding, or when an APB transfer is not
complete after 3,000 ``apb_clk`` cycles. It then lists the outstanding
requests and the L1 state. Stimulus comes from the bench's own generator,
seeded by ``+seed`` (1 by default), so a run repeats exactly. ``+trace`` logs
every handshake, refill request and beat with its cycle.

Runs
====

tb/runs.txt lists the runs, one line of arguments each. A run prints its
findings, ``FIGURE cycles``, and ends with ``BENCH PASS`` only if every check
held.

.. list-table::
   :header-rows: 1
   :widths: 16 46 14 24

   * - run
     - checks
     - review case
     - figures
   * - ``+test=workload``
     - Warm-up fill of every mode, then a hit on every slice alone (7
       cycles), 1,400 conflict-free hits over every view kind (four formats,
       both planes) and 1,400 within one tile of one slice. Every hit takes
       exactly 7 cycles and both streams return 1,000 quads per 1,000 cycles.
       No miss or contention is counted. This run gives the activity for
       power.
     - R1, R2, S4
     - ``hit_quads_per_kcycle`` (lower of the two streams),
       ``hit_latency_max_cycles``, ``hit_window_start_ns``,
       ``hit_window_end_ns``
   * - ``+test=misses``
     - Two rounds over four surfaces, one per format, with sixteen tiles
       each, covering every mode and stencil flag through both planes. The
       64 tiles of a round take all 16 slots of every slice. They include
       a compressed base that wraps, clear values 0, 1 and 0xFFFFFF, a
       surface that wraps past 2^32, a base with low bits set and an
       unaligned metadata base. Miss and metadata miss counts are exact, no
       beat address is fetched twice, and a second pass over every tile
       only hits. Three metadata words share one set of the two ways. An
       invalidate and new memory contents separate the rounds. Last, hits
       over all slices run while raw refills land in slice 0.
     - R3, R15, S3
     - ``hit_quads_per_kcycle_under_refill`` (reported, not judged)
   * - ``+test=outstanding``
     - ``OUTSTANDING_MISSES`` (12) raw misses per slice, then 12 compressed
       misses per slice, are all at the L1 before the slice's first beat (L1
       latency 500 cycles, credits back after 1 to 3 cycles). All 48 raw
       fills are in flight at once on 8 credits. Compressed, raw D32F_S8X24
       and clear-flag-0 tiles then refill back to back with beats in
       consecutive cycles, several raw D32F_S8X24 fills of one slice among
       them.
     - R3, S3, S5
     - 
   * - ``+test=backpressure``
     - Hits and misses on slices 0 and 1 with ``ret_ready`` random, toggling
       and stopped for 60 cycles at a time, with refills arriving. Every tag
       returns once and stalled returns stay stable. Then conflict-free hits
       from the two slices return 1,000 quads per 1,000 cycles.
     - R4
     - 
   * - ``+test=conflicts``
     - Directed quads alone on every view: footprints, repeated offsets, one
       bank with 2 and 4 rows, two lanes of one row, a masked conflict. Every
       separate-plane stencil footprint alone. The latency is 6 plus the read
       count. Streams of footprints and random quads return exactly one quad
       per read count. Counter 7 equals the extra reads.
     - R2, R16
     - ``stencil_footprint_quads_per_kcycle`` (612 expected)
   * - ``+test=invalidate``
     - Invalidate while misses wait at the L1 and requests keep arriving.
       After an idle invalidate and new memory contents, every tile misses and
       the metadata is fetched again. A descriptor rewrite with requests to
       the view in flight, where no request accepted after one that saw the
       new descriptor sees the old one. Then 36 commits, each with one miss
       offered 10 to 45 cycles after the COMMIT write starts. Only the drain
       lowers ``req_ready`` there, so a request taken before it fell must be
       served wholly with the old descriptor and one taken later with the
       new one. A second COMMIT and a staging write during a drain wait for
       it, and the commit copies the staging words as they were. A clear
       value change on four views of one surface, then invalidate.
     - R8, R11, R12
     - 
   * - ``+test=credits``
     - With the metadata cached and credits returned after 80 to 120 cycles,
       48 raw misses use all 8 credits and never a ninth. Beats with ids that
       are never issued arrive among refills, and beats with free ids of the
       id map arrive while idle. All are dropped and counted in counter 6.
     - R5
     - 
   * - ``+test=core_reset``
     - Core reset alone with refills in flight and new memory and metadata
       during the reset. APB transfers in the reset (a commit included) get
       an error and no effect, with at most 5 wait states. A request in the
       first cycle after release. Descriptors and staging survive, every
       tile is fetched again, and all 8 credits are usable. Then core resets
       of 5 and 45 ns fall at 30 points from 0.6 to 73.1 ns after the setup
       edge of an APB write and of an APB read. pslverr 0 needs the effect
       (for a read, its data) and pslverr 1 needs none, and both outcomes
       must occur.
     - R5, R6, R9, R10, R11
     - 
   * - ``+test=apb_reset``
     - APB reset alone in mid-traffic. ``req_ready`` stays low, accepted
       requests finish with the old descriptors, and the APB outputs are 0.
       A write and a request in the first cycle after release both act, with
       the request using the cleared descriptor. Descriptors and staging read
       zero, counters are kept. Register map edges follow (unlisted
       addresses, read-only writes, reads of COMMIT, unused bits). Last, an
       APB reset of the idle block, whose clear acts while the reset is still
       asserted.
     - S2
     - 
   * - ``+test=same_tile``
     - Two requests to one missing tile make one fetch, one miss and one
       join. Depth and stencil views of a D24S8 and a D32F_S8X24 surface miss
       on one tile back to back in both orders, in six modes including a
       depth-only clear (flag 0) and raw with flag 1. Three requests join a
       pending tile while hits to another tile of the slice take 7 cycles.
       Last, a tile of slice 0 completes with twelve four-read replays
       waiting while the next fill's beats hold the banks, and a miss taken
       then finds every other valid slot recently used. Only the rule that a
       slot named by a queued request is never the victim keeps the replays
       on their own tile. Then, in nine rounds, ``ret_ready`` is held low
       until 7 hits fill slice 0's return path, so its replays stop. After an
       invalidate 16 tiles of slice 0 miss and keep a waiting request, one in
       the replay register, 1 to 9 on a second tile and one on each other.
       Every slot is then named, and a further miss must send no refill
       request until ``ret_ready`` rises.
     - R7, S1
     - 
   * - ``+test=random +seed=1``, ``+seed=2``
     - 2,400 random requests over random view mappings, 24 tiles per surface
       (so tiles are evicted), random L1 latency, order and gaps, random
       ``ret_ready`` and request gaps, stray beats, an invalidate and a
       descriptor rewrite with traffic in flight.
     - 
     - 
   
Scan-mode reset bench
---------------------

Every run of the main bench holds ``scan_mode`` at 0, so none of them shows a
reset pin passing a synchronizer's bypass. The bench ``dsv_scan_reset_tb``
(tb/dsv_scan_reset_tb.sv) does. It holds ``scan_mode`` at 1 and ``scan_en`` at
0 for the whole run, drives ``dsv_top`` through its ports with the main
bench's clocks, and has a single run with no arguments. The sign-off command
takes it as an extra bench of the top in both top configurations. Its bench
check runs only the design's own bench, and its coverage and mutants checks
run both.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset pin
     - checks
   * - ``core_rst_n``
     - The staging registers are written and a beat on an id that is never
       outstanding makes counter 6 read 1. The pin is then held low for 8
       ``core_clk`` cycles, with such a beat at every edge. ``req_ready`` must
       be 0 after every edge of the reset, counter 6 must read 0 after the
       release, and the staging registers must keep their values.
   * - ``apb_rst_n``
     - View 5 is committed from new staging values and counter 6 is brought
       to 1 again. The pin is then held low for 8 ``apb_clk`` cycles with a
       read held on the bus. ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
       and ``req_ready`` must be 0 throughout, the staging registers and
       descriptor 5 must read 0 after the release, and counter 6 must still
       read 1.

The run takes 3,203 ``core_clk`` cycles and passes on the RTL of commit
7d3b5c5 in the four-state simulator and in Verilator built as the sign-off
command builds benches. A failed check raises ``$error`` or ``$fatal``, so
the simulator exits non-zero. With the input of ``u_select`` tied to 0 in a
copy of ``dsv_scan_mux``, which changes all six bypass cells, Verilator's run
fails at the core reset (``req_ready 1 while core_rst_n is low``) and the
four-state run fails from the start, because no flop behind a bypass is
ever reset. With only the synchronous bypass of ``u_core_reset_core`` changed,
the mutant that the sign-off command draws, Verilator's run fails because
counter 6 still reads 1 after the core reset. In the sign-off command's own
run of that mutant, whose registers start from random values, ``req_ready``
never rose after the first release. The run still passes with the direct
bypass of ``u_core_reset_core`` or either bypass of ``u_apb_reset_apb`` changed
alone. Every register that takes one of those outputs also takes the other
output of the same synchronizer, and in scan mode both follow the pin.

Build and results
=================

The bench is built with Verilator and run once per line of tb/runs.txt, with
``+period_ns`` added last::

   verilator --binary --timing --assert -Wno-fatal -Irtl rtl/dsv_pkg.sv \
       <other rtl files> tb/models/*.sv tb/*.sv --top-module dsv_top_tb \
       -Mdir build/bench/obj
   build/bench/obj/Vdsv_top_tb +test=workload +period_ns=1.0

All twelve runs take about 6 seconds together, after a build of about 30
seconds, and all pass on the RTL of this commit. The sign-off command's
function checks were run on both levels with
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``,
and every check passed. The figures below are the bench figures that the
release 1.2 sign-off recorded at all four levels (runs r124 to r127).

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - goal
   * - ``hit_quads_per_kcycle``
     - 1000
     - 1000
   * - ``hit_latency_max_cycles``
     - 7
     - at most 9 (7 by the specification)
   * - ``stencil_footprint_quads_per_kcycle``
     - 612
     - 612
   * - ``hit_quads_per_kcycle_under_refill``
     - 497
     - reported only

Two checks were seen to fail on altered copies of the RTL (a wrong exponent
for d = 1 in the conversion, and a refill credit counter that resets to 7),
caught by ``+test=workload`` and by ``+test=credits`` and ``+test=core_reset``.
A reset asserted close to the clock edge of a descriptor commit cannot be
shown in RTL simulation, which always shows the whole old or the whole new
value.

Coverage and mutants
====================

All runs together reach the sign-off command's 90% of lines and of branches
at both levels, with no exclusion, and the coverage check runs in CI. The
mutant check passed at both levels. At the top in release 1.0 every drawn
mutant was caught, after 26 that change only a RAM's idle pins, unused reads
or scan mode were set aside by the check's own rule and redrawn. On the RTL of
release 1.1 three drawn mutants survived at the top in run r91, which caught
27 of 30 (the rows on ``dsv_reset_sync``, ``dsv_distributor`` and
``dsv_scan_mux`` in the table below). A mutants run on commit 7d3b5c5, with the
scan-mode reset bench, caught 28 of 30 over all modules and 20 of 20 in
control logic. The ``dsv_scan_mux`` mutant was caught there by that bench, and
the design's own bench alone caught 27 of 30. The sign-off command does not
count extra benches at a release, so a release run draws the same mutant and
it survives again. The bar of 26 of 30 is met without it. At the slice six survived in
run r34, within the bars. One of them (slot 10 left out of the slots named by
queued requests) is caught since by the last part of ``+test=same_tile``: a
copy of the RTL with that change applied by hand fails it, and so does the
sign-off command's own mutated netlist. Four cannot reach an output under the
inputs that the specification allows, and one changes only an order that the
specification leaves free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - reason
   * - the first stage of ``u_core_reset_core`` never reset
       (``dsv_reset_sync``)
     - The stage stays at 1 after the first release, so a later core reset
       ends in the core domain one ``core_clk`` edge early. No run sees the
       difference. It survived in run r91 too.
   * - the stencil bank enabled in every fill cycle (``dsv_bank_array``)
     - The extra accesses go to rows of the slot being filled, which no read
       reaches before its fill completes. A separate-plane fill writes every
       stencil word of its slot again after any extra write, so only
       packed-format tiles keep extra stencil data, and their stencil rows
       are never read. Reading them would take two formats on one memory
       region, which the specification excludes (Descriptors and drain).
   * - slot 10 left out of the slots named by queued requests
       (``dsv_miss_queue``)
     - Caught since run r34 by ``+test=same_tile``, which names every slot
       with waiting requests in nine arrangements, among them the one that
       this mutant changes.
   * - the reset left out of a decode buffer row's clock gate
       (``dsv_tile_decoder``)
     - The row feeds only blocks 4 and 5 of a 16-bit delta tile, and a
       16-bit job reads and captures rows 0 to 4 before it computes its first
       block. The row keeps old data through a reset instead of zero, which
       no output shows.
   * - one bit of the decoder's round-robin pointer stuck
       (``dsv_tile_decoder``)
     - Every tile is still decoded once, with the same data, and the decoder
       never idles while a tile waits. Only the order of fill completions,
       replays and returns changes (one return in ``+seed=1`` and 1,734 in
       ``+seed=2``). The specification leaves that order free, so no test may
       depend on it.
   * - the miss table's empty flag left out of ``sidle`` (``dsv_slice``)
     - An entry is allocated in the cycle its request enters the queue, and
       that request leaves only in the completion cycle that frees the
       entry, so an empty queue, replay register included, already implies an
       empty table.
   * - a D32F_S8X24 tile's key formed without the doubled tile offset
       (``dsv_distributor``)
     - The key is only compared for equality in the tag array. Without the
       doubling, the tiles of one surface still get distinct keys inside the
       key range of that surface's own memory, so no two tiles of surfaces
       that the specification allows (no two formats on one memory region)
       share a key, and no output changes. The refill arbiter forms the
       refill address again from the descriptor and the tile. The same logic was
       there in release 1.0, where the draw did not pick it.
   * - a reset bypass's select inverter held at 0 (``dsv_scan_mux`` in
       ``u_core_reset_core.u_sync_bypass``)
     - Every run of the main bench holds ``scan_mode`` at 0, where the mutant
       changes nothing. The scan-mode reset bench catches it, because the
       mutant keeps a core reset in scan mode from the synchronous logic.
       That bench does not count at a release, where the mutant survives.
   * - the pairing register loaded on every even beat (``dsv_fill_path``)
     - It is read only at beat 2b+1 of a raw D32F_S8X24 fill, and beat 2b of
       the same fill loaded it. The L1 never interleaves requests and the top
       forwards only beats of outstanding ids, so no other beat reaches the
       slice in between.

Other simulations
=================

The sign-off command simulates the synthesized and final netlists of both
levels from three random starts and from all ones (gatesim, runs r46 and
r47), and the top's workload on its final netlist for power. The project's own simulations are these.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - target
     - what it shows
     - fault run
   * - ``make bench-four-state``
     - All twelve runs on the RTL in the four-state simulator, which reads an
       out-of-range index as unknown where the bench's usual simulator wraps
       it (the round-robin fault of run r33). In CI.
     - an unknown test, which must end in ``BENCH FAIL``
   * - ``make reset-x``
     - From an unknown start with known inputs, no control output of
       ``dsv_top`` is unknown from 30 ns into the reset to 794 ``core_clk``
       cycles after its release, four idle APB transfers included.
     - ``core_rst_n`` held unknown, which must fail
   * - ``make scan-shift-slice``, ``scan-shift-top``
     - A pseudo-random sequence shifted through every chain of the routed
       slice and of the routed top with its four slices comes out after the
       traced length with the traced inversion (4 chains of 1,232; 16 of
       1,745 or 1,746 and one of 78).
     - a slice with one flop cut out of chain 2, which must fail on chain 2
   * - ``make scan-shift-eco``
     - The same shift through the netlists of the kit update's ECO, whose
       repair added and resized buffers on the top (run r51).
     - the slice fault run above

The reset bench holds the RTL's assertions off for the first 5 ns, because
their ``disable iff`` reads the synchronized core reset, which is unknown
until the second ``core_clk`` edge. The shift runs have no cell delays, so they
show the chains' connections and not their timing, which sign-off's shift mode
checks. Started from all ones in two states, every bench run fails at its
first check, because the reset pin is low from time zero and the reset
synchronizers' asynchronous clear sees no falling edge. Silicon clears on the
level, and no run of the project starts that way.

Metal ECO design
================

The counter freeze exists only in the metal ECO design. Its RTL, testbench
and model changes are the patches in ``eco/``, which ``make
metal-eco-source`` applies to a copy under the build folder, so the base
design's bench stays as it is. The copy's model knows CONTROL bit 1, and its
109 tests pass on the copy (``make metal-eco-model-test``). All twelve runs
of the copy's bench passed in the four-state simulator (``make
metal-eco-bench``) and in the sign-off command's bench check.

Freeze test
-----------

The copy's bench adds ``+test=freeze``. It runs after ``+test=core_reset``
in one run of the runs list, ``+test=core_reset,freeze``, in which the bench
performs the named tests one after the other. The sign-off command takes at
most twelve runs of a bench and the list already has twelve, so the freeze
test joins the run whose reset cases it extends. The test consists of the
following parts, in order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - checks
   * - idle freeze
     - A write of 2 reads back as 2, also after two writes answered with an
       error. While 150 requests are then served, every counter reads the
       same twice in a row and again once the block is idle. Counters 0 and
       1 equal the requests accepted before the freeze, and counters 2, 3
       and 4 add up to counter 0. A write of 0 reads back as 0, and counting
       resumes from the frozen values.
   * - freeze in a stream
     - With a request handed over in every cycle, a write of 3 sets freeze
       and starts an invalidate. The bench takes the write's cycle W as
       three cycles before ``req_ready`` falls for the drain, and requires
       request handshakes in cycles W - 1 to W + 2 and returns in W - 1 and
       W. Counters 0 and 1 must equal the handshakes before cycle W, and
       CONTROL must read 2 once the invalidate is done. A write of 1 then
       clears freeze in cycle C, found in the same way, and counters 0 and 1
       must add exactly the handshakes from cycle C on.
   * - write held by a drain
     - With one miss waiting at an L1 of 600 cycles' latency, a write of 1
       starts an invalidate and a write of 2 follows. The write of 2 must
       take at least 10 wait states, the fill that the drain waits for must
       return during them, and counter 1 must count that return.
   * - write of 3 while frozen
     - The invalidate completes and CONTROL reads 2.
   * - core reset while frozen
     - A core reset with requests in flight, stray beats on the edges after
       the release and a request waiting for ``req_ready``. CONTROL reads 0
       afterwards, exactly three stray beats are sampled on the four edges
       after the release and none is counted, and the counters equal the
       bench's own counts before and after more traffic.
   * - APB reset while frozen
     - Freeze and every counter are kept through an APB reset, and the first
       transfer after the release reads CONTROL as 2. After a write of 0 and
       new traffic the counters equal the bench's counts.

Checks of the level
-------------------

``make signoff-metal-eco`` signs off ``dsv_top_metal_eco`` with every check
of the sign-off command, then runs the project's own checks of the level
(``make own-checks-metal-eco``), its targets and its record. The trial
figures below come from trial builds of the change; the last column is the
whole runs of 762a649 (run r171), 109e6a0 (run r176) and 159b8f6 (run r181,
the last), which gave the same results.

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - check
     - what it holds
     - trial build
     - whole runs
   * - frozen
     - base layers (every cell and fill cell in its place), pins, pin order
       and outline as in the kit-update ECO's DEF
     - passed (r132)
     - passed (r171, r176, r181)
   * - equiv
     - the final netlist, register by register, against the synthesis of the
       patched RTL, with ``scan_en`` and ``scan_mode`` at 0
     - passed (r132)
     - passed (r171, r176, r181)
   * - structure, placement
     - the netlist's structure and a legal placement
     - passed (r132)
     - passed (r171, r176, r181)
   * - design, bench, coverage, mutants
     - the patched copy and its twelve runs
     - passed, lines 99.8%, branches 99.6%, 29 of 30 mutants caught (20 of
       20 in control logic), also in CI
     - passed (r171, r176, r181)
   * - rtl, gatesim
     - the final netlist against the patched RTL, and the patched bench on
       the synthesized and final netlists
     - rtl passed (r132); gatesim not run
     - passed (r171, r176, r181)
   * - slack
     - every mode and corner on the kit update's extraction
     - +28.5 ps setup, +9.5 ps hold (r134, the slack check alone)
     - passed (r171, r176, r181): +38.3 ps setup, +9.2 ps hold
   * - crossings, electrical, DRC, LVS, antenna, grid, IR and the rest
     - the level's crossings, electrical rules and physical checks
     - routing passed (r132); electrical passed (r131); the rest not run
     - passed (r171, r176, r181); antenna not applicable, since the kit has no antenna
       rules
   * - ``make scan-shift-metal-eco``
     - every chain of the metal ECO netlist, with the ECO slice, traced and
       shifted
     - passed (r132)
     - passed (r171, r176, r181)
   * - ``make reset-x-metal-eco``
     - the four-state reset simulation on the patched RTL
     - passed (r132)
     - passed (r171, r176, r181)
   * - ``make flat-timing-metal-eco``
     - flat timing of the metal ECO top with the ECO slice
     - +11.2 ps setup at the top, +19.4 ps across the slice boundary,
       +28.3 ps in the slice, +10.4 ps hold (r134)
     - passed (r171, r176, r181): +22.5 ps setup, +9.7 ps hold
   * - ``make targets-metal-eco``
     - the metal ECO's targets, listed below
     - no trial result
     - passed (r171, r176, r181)

The surviving mutant on the patched copy is the one listed above as a
D32F_S8X24 tile's key formed without the doubled tile offset, drawn there as
``head_format == FMT_D32F_S8X24`` held at 0 in ``dsv_distributor``.

``make metal-eco-record`` writes the metal ECO record from the start and
final DEFs and both sign-off reports: the spares used by kind with the pins
taken off the tie net and the outputs connected, every rerouted net, the
wiring removed and added on each metal and cut layer, and the figures before
and after. ``make metal-eco-record-fault`` writes the record of a small case
and must see it stop on a missing layout, a DEF cut off in its nets and a
via that the technology does not define.

CI runs the design, bench, coverage and mutants checks of the metal ECO top
on the patched copy, together with ``make targets-fault-metal-eco`` and
``make metal-eco-record-fault``.

Targets
-------

Release 1.3 adds spare rows to the targets of every level (``make targets``,
``targets-eco`` and ``targets-metal-eco``). The cell and cell area targets
are judged without the spares, and the figures with them are given for
information.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - row
     - target
   * - spare cells
     - 1% to 3% of the level's cells, with the count by master
   * - banned spare cells
     - none of the cells that the kit update bans
   * - spare reach
     - every other standard cell within ``DSV_SPARE_REACH`` (40 um,
       Manhattan) of the mean origin of a cluster's cells, on the level's
       final layout
   * - spare flops on a scan chain
     - every spare flop a scan flop, with SI off the tie net and QN
       connected

``make targets-metal-eco`` judges ``dsv_top_metal_eco`` against the
kit-update ECO top it started from. Sign-off's setup slack must be at least
+15 ps, flat setup slack at least +10 ps, and hold slack at least 0 in both.
No cell may be added, removed, resized or moved (fill, tap and decap cells
are compared by master and place), changed instances stay under 6%, pins and
macros stay as they were, and no banned cell is used. The spare rows above
apply as well.

The fault runs (``make targets-fault``, ``targets-fault-eco`` and
``targets-fault-metal-eco``) read small layouts in ``tests/cases/targets``
and pass only when every row fails with a measured figure. Each of the three
saw every row fail. The spare rows fail as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - fault
   * - slice
     - no spare cell, so 0% and no cluster or spare flop to judge
   * - top
     - one cluster holds 4 of the 9 cells (44%), its inverter is an xp33
       cell, it lies about 40 um from the logic against the case's reach of
       32 um, and its flop is a plain flop
   * - slice after the ECO
     - a cluster of 3 spares among 8 cells (38%), a spare flop that is an
       SLVT scan flop with SI on the tie net, and a reach of 1.3 um against
       1 um
   * - top after the metal ECO
     - a cell added, a spare removed, a cell resized and two cells moved,
       with the top's spare rows failing as after the ECO

Weaknesses
----------

The reach assumes an x2 driver. The x1 kinds (``NAND2x1``, ``NOR2x1``,
``NOR3x1``, ``AND3x1``, ``AO22x1``, ``XOR2x1``) slow by about twice as much
per fF, so an x1 spare at the full 40 um costs more than the 50 ps allowed
for the two wires. A fix on a path with little slack should use the x2 kinds.
The spare reach row measures distance only, and no timing run has sampled an
x1 spare at the full reach (design review V6).

The spares are not fixed in place. Dont-touch stops sizing and removal, not
moves, so the clock tree, repair legalization and the kit-update ECO can
shift a spare. The metal ECO's frozen check compares it with the kit-update
ECO's database, so the metal ECO itself moves none, but no check compares the
spares' places in the base layout with those after the kit-update ECO
(design review V9, open).

The bench sees the ports only. It finds a CONTROL write's cycle from the fall
of ``req_ready`` three cycles later, which only a write that starts an
invalidate gives, so the cycle rules are checked exactly only for writes of 3
and 1, and only on counters 0 and 1, whose events show at the ports.
Counters 2, 3, 4 and 7, whose events reach the top's event register one cycle
after the slice's stage 3, are checked by their sums and counts at the test's
checkpoints, not cycle by cycle at the freeze's edges. Writes of 2 and 0 are
checked for their effect, not their cycle. The spare gates themselves are
checked by sign-off's equiv and gatesim, not by the RTL bench.
