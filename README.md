# Bangka-DSV

Bangka-DSV is the depth-stencil view unit of one SM's texture path. The sampler
sends it 2x2 quads on a packed depth-stencil surface and gets back four 32-bit
texels a quad, from either plane, read in place. Decoded 8x8 tiles are held in
four identical slices; missing tiles are fetched from the texture L1 over a
credited refill link and decoded on the way in (clear, base plus 8-bit or
16-bit deltas, raw). Eight view descriptors and eight event counters sit
behind an APB port on its own clock. The block is built on ASAP7 for 1.0 GHz
at the slow corner as two levels: the slice `dsv_slice`, hardened once and
placed four times, and the top `dsv_top`.

![routed top](doc/images/dsv_top_routed.png)

The picture shows the routed top of commit acb68f0 (run r158, rebuilt byte
for byte by run r166 at a0ae29d; drawn by `make images` from the same layout,
and drawn again byte for byte from run r173's layout at 109e6a0)
without its supply grid: the band with the two metadata SRAMs at its east end over the 2x2 array
of slices, and the signal wiring, where the south slices' buses run down over
the north slices on M7 into the channel between the rows. Both levels as
placed and as routed are drawn in `doc/images` (the slice's pictures are
those of its release 1.3 layout, with the spare cells, drawn from run r172's
layout at 109e6a0, whose figures equal r165's), with the metal ECO's
wiring (`dsv_top_metal_eco_wiring.png`, run r171's layout at 762a649, drawn
again byte for byte from r176's).

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 (commit d74ca58, runs r124 to r127) is the latest release, and
releases 1.0 (cae059a) and 1.1 (0b21a54) also stay buildable from their
commits. What changed in each release is in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.3 is in progress: spare cells at both levels, the counter freeze
(CONTROL bit 1) taken at the top as a metal-only ECO (the level
`dsv_top_metal_eco`), and two repairs. The refill arbiter no longer takes a
beat on a free id that is sampled on or before the edge that transfers its
request (interface specification, Refill link), and `apb_rst_n`'s paths into
the core domain are timed for setup and hold in shift mode, at 10% of the
period, and repaired in the layout.

The figures in `runs/signoff.csv`, which the sign-off command's record check
compares every run with, were written by one `make signoff` with `--record`
from a clean clone of 109e6a0 (runs r172 to r176, run record
`runs/r172_recorded_sign_off_figures.rst`). The last whole run, one `make
signoff` with no arguments from a clean clone of 159b8f6, the commit of that
file, with an empty `HOME` and eight threads (97 minutes, exit 0), gave
SIGNOFF PASS, the record check included, for the slice (r177), the top
(r178), the slice's ECO level (r179), the top's ECO level (r180) and the
metal ECO level (r181), each with every target met or listed as pending, on
the layouts of r172 to r176, byte for byte. The figures of both runs are
those of runs r165 to r171 (a0ae29d, with the metal ECO level rebuilt
at 762a649 after two of its nets were buffered; run record
`runs/r162_freeze_selects_at_the_event_gates.rst`): the metal ECO level's
setup +38.3 ps at SS and hold +9.2 ps, flat timing +22.5 ps setup and
+9.7 ps hold. Every level gives SIGNOFF PASS, and the design is not signed
off while the targets in `signoff/pending` are missed.

### Open items

- Global-route overflow: the top's global route ends with an overflow total
  of 270 (r166), under release 1.2's cap of 2,222 but not 0; the detailed
  router clears it. The target of 0 is listed in `signoff/pending`, and the
  design review's case R17 stays open.
- Cells and area, counted without the spares: the top's own cells (32,973
  against 30,760, r166), the block's (110,765 against 109,000) and the top's
  cell area (5,625.9 against 5,460 um2) miss release 1.2's targets, and stand
  in `signoff/pending` with what limits them.
- The spare cells' places are not compared between the base and the kit
  update's ECO database (design review, case V9).
- Release bars: the sign-off command's `--release` bars were not run,
  because items are open.
- Estimates: setup and hold of paths that start or end at a bank or metadata
  SRAM, the SRAMs' power and the IR drop rest on the SRAMs' typical-only
  Liberty view (below).

| area | state |
|---|---|
| specification, interface, design review | written; R17 open; release 1.2's top changes reviewed (U1 to U5); the spare plan and the freeze change reviewed (V1 to V11, V9 open) |
| reference model | every fill rule and the D24 to FP32 rule, tested on all 2^24 inputs |
| Murphi models | both pass; thirteen fault variants fail as they should |
| RTL | release 1.1's (0b21a54) with the refill arbiter's id mend (c8ef3ac), `OUTSTANDING_MISSES` = 12; the counter freeze is a patch in `eco/`, applied to a copy for the metal ECO |
| testbench | twelve runs, passing in both simulators (`test=credits` with beats on a free id around its request); coverage and mutants pass at both levels and on the metal ECO's patched copy (freeze test in the patched bench), in CI; a scan-mode reset bench |
| scan | 4 chains a slice and 17 at the top, stitched by location and laid by clock leaf, spare flops included; every chain traced and shifted on every layout |
| layout | release 1.2: slice r32, top r125; release 1.3 (acb68f0, rebuilt byte for byte at a0ae29d): slice r157 and r165, top r158 and r166, routed to GDS with no router violation |
| whole sign-off | release 1.2: SIGNOFF PASS, slice r124, top r125; a0ae29d: SIGNOFF PASS slice r165 and top r166; 109e6a0: SIGNOFF PASS at all five levels (r172 to r176), figures recorded in `runs/signoff.csv`; 159b8f6: SIGNOFF PASS at all five levels with the record check (r177 to r181) |
| kit-update ECO | release 1.2: slice r126 (no change), top r127 (1.82% of its cells), SIGNOFF PASS; a0ae29d: SIGNOFF PASS slice r167 (no change) and top r168 (1.88% of its instances) |
| project's own checks | targets, chain trace, scan shift, four-state reset and flat timing pass on both layouts and their ECOs, and each fails on its bad input |
| hand-off views | GDS, LEF, Liberty, netlist, sign-off extraction, SDC (as written, and resolved for each mode and corner) and pin order of both levels before and after the ECO and of the metal ECO top, and the ECO and metal ECO records, by `make handoff` (made in the clone of the last whole run, after r181; `make resolved-sdc` checked all 30 resolved files against their sign-off runs) |
| spare cells | 20 clusters (300 cells) in the slice and 55 (825 cells, 2.44%) at the top, gates placed firm, none within 30 um of four slices at the top; reach 24.4 um in the slice and 29.5 um at the top (r165, r166) |
| metal ECO | `dsv_top_metal_eco`: spares connected by metal alone, no cell added, removed, resized or moved (762a649, r171: 50 spares, 105 nets in the record, 49 of them new); SIGNOFF PASS, setup +38.3 ps, hold +9.2 ps |

## Targets and results

The table below is release 1.2's. Release 1.3's whole run from a clean
clone of a0ae29d (runs r165 to r168, which rebuilt acb68f0's layouts byte for
byte), and the whole runs of 109e6a0 and 159b8f6 (runs r172 to r175 and
r177 to r180) alike, gave
the slice setup +41.4 ps and hold +13.4 ps (its layout unchanged), and the
top setup +62.2 ps and hold +7.1 ps at FF in both modes (+26.7 ps in
shift mode at SS), a clock slew of 31.2 ps at most, flat timing of +32.7 ps
setup and +7.3 ps hold, the top's own power 22.63 mW, an IR drop of 1.97% for
both levels together and a global-route overflow of 270. After the kit-update
ECO the top had setup +38.2 ps and hold +9.2 ps (1.88% of its instances
changed), and flat timing +24.1 ps setup and +9.7 ps hold. The metal ECO
top (762a649, run r171) had setup +38.3 ps and hold +9.2 ps, flat timing
+22.5 ps setup and +9.7 ps hold, and no cell added, removed, resized or
moved. Its
figures are in the run records `runs/r147_reset_hold_repair_and_macro_leaves.rst`
and `runs/r162_freeze_selects_at_the_event_gates.rst`, and in
`runs/runs.csv`.

The figures are those of release 1.2's run from commit d74ca58 (runs r124 to
r127). Release 1.2's slice layout is that of run r32, which its runs rebuilt
byte for byte. Timing is the sign-off command's, with extracted parasitics, 5%
OCV and the uncertainty, the top counting the slices by their views. Flat
timing is the project's own run of both routed netlists and parasitics
together. Targets that sign-off does not judge come from `make targets`,
`make targets-eco` and the own checks on the same layouts. Release 1.1's
figures (runs r90 to r93) are in the release notes.

| target | limit | baseline | run | after the ECO | run |
|---|---|---|---|---|---|
| core_clk, slice (estimate) | 1.0 GHz at SS; at least +25 ps, +20 ps after the ECO | setup +30.9 ps at SS, hold +11.0 ps at FF, both modes | r124 | setup +23.6 ps, hold +11.8 ps | r126 |
| core_clk, top (estimate) | 1.0 GHz at SS; at least +25 ps, +15 ps after the ECO | setup +41.9 ps at SS, hold +5.9 ps at FF, both modes | r125 | setup +34.0 ps, hold +8.9 ps | r127 |
| core_clk, flat (estimate) | 1.0 GHz at SS; at least +20 ps, +10 ps after the ECO | setup +22.7 ps inside a slice, +40.8 ps across the slice boundary, +42.8 ps inside the top; hold +6.9 ps | r125, flat timing | setup +14.0 ps inside a slice, +27.4 ps across the boundary, +33.9 ps inside the top; hold +7.8 ps | r127, flat timing |
| top's own cells as placed | at most 30,760 | 31,634 (37,371 in release 1.1), open (pending) | r125 | 31,841, open (pending) | r127 |
| block cells as placed | at most 109,000 | 109,874: 19,560 a slice and 31,634 of the top's own, open (pending) | r124, r125 | 110,081, open (pending) | r126, r127 |
| top cell area | at most 5,460 um2 | 5,528.6 um2 (5,934.2 in release 1.1), open (pending) | r125 | 5,541.0 um2, open (pending) | r127 |
| top's own power on the workload (estimate) | at most 24.9 mW | 22.49 mW (151.12 less 4 x 32.16; 26.25 mW in release 1.1) | r124, r125 | 22.60 mW (151.32 less 4 x 32.18) | r126, r127 |
| top global route | no overflowed gcell edge; release 1.2: at most 2,222 | overflow total 1,011 (2,222 in release 1.1); 0 is open (pending) | r125 | | |
| reset false paths | none to data pins or the slices' reset, in either mode or in flat timing | none; `make reset-paths` shows only the synchronizers' clears in the functional mode, and a hold check at every data pin that a reset pin reaches in shift mode (on acb68f0's synthesized top) | r125 | the same | r127 |
| setup and hold uncertainty | 30 ps, 8 ps | in both levels' constraints; sign-off's sdc check passes | r124, r125 | the same | r126, r127 |
| port budgets | req 450, ret 500, rfr 400, rfq 450 ps, APB 4 ns | from the mean clock arrival; sign-off's constrained check passes | r125 | the same | r127 |
| hit rate | 1,000 quads per 1,000 cycles | 1,000, also within one tile | bench, test=workload (r125) | RTL unchanged | |
| hit latency | at most 9 cycles | 7 | bench, test=workload (r125) | RTL unchanged | |
| SLVT share | at most 28% of cells | slice 0.6%, top 2.2% | r124, r125 | slice 0.6%, top 2.3% | r126, r127 |
| banned cells of the kit update | none (xp33, SLVT flops and latches) | none at either level | r124, r125 | none at either level | r126, r127 |
| changed instances | under 6% a level | | | slice 0 (0%), top 577 of 31,640 (1.82%: 207 added, 320 resized, 50 moved) | r126, r127 |
| outline, pins, macro placement | unchanged by the ECO | | | unchanged at both levels (targets and sign-off's frozen check) | r126, r127 |
| slice utilization | 54% at RTL freeze | 53.8% synthesized with scan flops, 58.8% routed | r32, r124 | the same layout | r126 |
| slice outline | from 54% | 149.958 x 62.10 um | r32, r124 | unchanged | r126 |
| top outline | 1.6:1, long side north | 312.12 x 195.21 um (1.599:1) | r125 | unchanged | r127 |
| channels | at most 12 um | 10.03 um between columns, 10.26 um between rows, 10.28 um to the metadata SRAMs | r125 | unchanged | r127 |
| scan | full scan, chains within one domain | 4 x 1,232 a slice; 16 chains of 1,748 or 1,749 and one of 78 at the top; 10 synchronizer flops off the chains | r124, r125 | the same chains, shifted | r126, r127 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | as set; sign-off's routing check passes at both levels | r124, r125 | the same | r126, r127 |
| power (estimate) | | slice 32.2 mW (29.1 of it the banks' stated 3 mW each); top 151.1 mW with the slices | r124, r125 | slice 32.2 mW, top 151.3 mW | r126, r127 |
| static IR drop (estimate) | 0.5% slice, 2.5% top, 3% together | slice 0.40%; top 1.58% with the slices' power, 1.98% together | r124, r125 | slice 0.40%, top 1.58%, 1.98% together | r126, r127 |

Rows marked (estimate) rest in part on the SRAMs' typical-only Liberty view.
Setup at SS and hold at FF of every path that starts or ends at a bank or
metadata SRAM carry a 10% derate in place of corner views, and the power and
the IR drop count the SRAMs' typical power (timing budgets, section SRAMs
with a typical view only). The ECO record and the run records
mark the same figures, and the `wns_ps` and `hold_ps` columns of
`runs/runs.csv` count the same paths and are estimates alike.

## Limits of the design

A quad whose enabled texels need different rows of one SRAM takes one more
cycle for each extra read. Every 2x2 footprint of a depth view or a packed
stencil view is conflict-free. On the separate stencil plane of `D32F_S8X24`
a footprint inside one 4x2 block is one read, which includes every aligned
quad, while footprints across blocks need two or four reads. The rate and
latency targets hold for every quad without such contention.

The refill arbiter takes one miss at a time and holds it through a metadata
fetch. When a slice's misses come faster, its miss entries run out and the
request port stalls for every slice (`test=misses` in runs r124 to r127: 497
hit quads per 1,000 cycles with one raw miss in 25 requests, each also a
metadata miss, at an L1 latency of 20 to 40 cycles).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the bench in the four-state simulator, synthesis and the
layout flow of the slice through global placement with its floorplan and
chain checks, the equivalence proof of that netlist against the RTL, the paths
that the timer sees from the top's reset pins in both modes (`make
reset-paths`, with its fault run), the early sign-off of both levels, and the
fault runs of the target and chain scripts.
With an empty `HOME`, `.ci/run` (eight threads) passed in a clean clone of
977146e in 11 min 21 s; the commits after it change only documents and run
records.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off of the slice and then of the top, then the project's own
checks (chain trace, scan shift, four-state reset and flat timing, each with
its fault run) and last the targets, which read the flat timing figures
(`make own-checks targets`). It then takes the kit update by ECO on both
levels (`make eco`), signs off the ECO levels, runs their targets, flat
timing and scan shift, and writes the ECO record (`make signoff-eco`). Last
it builds the metal ECO on the ECO top and signs it off with its own checks
(`make signoff-metal-eco`). It runs outside CI; from a clean checkout of
159b8f6 on eight threads it took 97 minutes (runs r177 to r181). `make
images` draws the pictures from the built layouts, the placed slice from its
last placement stage. `make handoff` collects the views, after `make
resolved-sdc` has written the resolved constraints and checked each against
its sign-off run (with `make resolved-sdc-fault`); the two took 21 minutes
together after r181.
`make cell-breakdown` counts the cells that each routed level gained after
synthesis, by class and cause, with each class's worst slack.
`make congestion` counts and draws the top's global-route congestion, and
`make congestion-fault` feeds its two scripts bad inputs.
`make model` runs the Murphi models and `make model-test` the reference
model's tests.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA (`sta`, for
the check of the resolved constraints), Verilator, KLayout and its Python
module (`PYTHON_EXE`, for the congestion picture), Python 3 with pytest and,
for `make model`, the Debian package rumur. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs
are listed in [tools/README.rst](tools/README.rst).
