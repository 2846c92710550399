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

The picture shows the routed top of release 1.1 (run r91) without its supply
grid: the band with the two metadata SRAMs at its east end over the 2x2 array
of slices, and the signal wiring, where the south slices' buses run down over
the north slices on M7 into the channel between the rows. Both levels as
placed and as routed are drawn in `doc/images`.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

This is release 1.1 of Bangka-DSV, made from its release commit 0b21a54 by
runs r90 to r93. Releases 1.0 (commit cae059a) and 1.1 (commit 0b21a54) each
stay buildable from their own commit. What changed in each release, and why,
is in [doc/release_notes.rst](doc/release_notes.rst).

### Open items

None of these misses a target of the requirements.

- Global-route overflow: the top's global route ends with 2,222 overflowed
  gcell edges (r91), which the detailed router clears. It is a release 1.1
  target, listed in `signoff/pending`, and the design review's case R17
  stays open.
- Release bars: the sign-off command's `--release` bars were not run,
  because the overflow is pending.
- Estimates: setup and hold of paths that start or end at a bank or metadata
  SRAM, the SRAMs' power and the IR drop rest on the SRAMs' typical-only
  Liberty view (below).

| area | state |
|---|---|
| specification, interface, design review | written; R17 open |
| reference model | every fill rule and the D24 to FP32 rule, tested on all 2^24 inputs |
| Murphi models | both pass; thirteen fault variants fail as they should |
| RTL | frozen at 0b21a54, `OUTSTANDING_MISSES` = 12 |
| testbench | twelve runs, passing in both simulators; coverage and mutants pass at both levels, in CI; a scan-mode reset bench since the release |
| scan | 4 chains a slice and 17 at the top, stitched by location and reordered by clock leaf; every chain traced and shifted before and after the ECO |
| layout | slice r32, top r91, routed to GDS with no router violation |
| whole sign-off | SIGNOFF PASS, slice r90, top r91 |
| kit-update ECO | slice r92 (no change), top r93 (0.45% of its cells), SIGNOFF PASS |
| project's own checks | targets, chain trace, scan shift, four-state reset and flat timing pass on both layouts and their ECOs, and each fails on its bad input |
| hand-off views | GDS, LEF, Liberty, netlist, sign-off extraction, SDC (as written, and resolved for each mode and corner) and pin order of both levels before and after the ECO, and the ECO record, by `make handoff` |

## Targets and results

The figures are those of release 1.1's run from commit 0b21a54 (runs r90 to
r93). The slice's layout is that of run r32, rebuilt byte for byte by every
run since. Timing is the sign-off command's, with extracted parasitics, 5%
OCV and the uncertainty, the top counting the slices by their views. Flat
timing is the project's own run of both routed netlists and parasitics
together. Targets that sign-off does not judge come from `make targets`,
`make targets-eco` and the own checks on the same layouts.

| target | limit | baseline | run | after the ECO | run |
|---|---|---|---|---|---|
| core_clk, slice (estimate) | 1.0 GHz at SS; release 1.1: at least +25 ps, +20 ps after the ECO | setup +30.9 ps at SS, hold +11.0 ps at FF, both modes | r90 | setup +23.6 ps, hold +11.8 ps | r92 |
| core_clk, top (estimate) | 1.0 GHz at SS; release 1.1: at least +25 ps, +15 ps after the ECO | setup +52.6 ps at SS, hold +13.3 ps at FF, both modes | r91 | setup +46.1 ps, hold +13.7 ps | r93 |
| core_clk, flat (estimate) | 1.0 GHz at SS; release 1.1: at least +20 ps, +10 ps after the ECO | setup +22.7 ps inside a slice, +43.5 ps across the slice boundary, +51.2 ps inside the top; hold +14.0 ps | r91, flat timing | setup +14.0 ps inside a slice, +34.0 ps across the boundary, +46.4 ps inside the top; hold +14.0 ps | r93, flat timing |
| top global route | release 1.1: no overflowed gcell edge | 2,222, open (pending) | r91 | | |
| reset false paths | release 1.1: none to data pins or the slices' reset, in either mode or in flat timing | none; `make reset-paths` shows only the synchronizers' clears in the functional mode | r91 | the same | r93 |
| setup and hold uncertainty | 30 ps, 8 ps | in both levels' constraints; sign-off's sdc check passes | r90, r91 | the same | r92, r93 |
| port budgets | req 450, ret 500, rfr 400, rfq 450 ps, APB 4 ns | from the mean clock arrival; sign-off's constrained check passes | r91 | the same | r93 |
| hit rate | 1,000 quads per 1,000 cycles | 1,000, also within one tile | bench, test=workload (r91) | RTL unchanged | |
| hit latency | at most 9 cycles | 7 | bench, test=workload (r91) | RTL unchanged | |
| SLVT share | at most 28% of cells | slice 0.6%, top 3.2% | r90, r91 | slice 0.6%, top 3.2% | r92, r93 |
| banned cells of the kit update | none (xp33, SLVT flops and latches) | none at either level | r90, r91 | none at either level | r92, r93 |
| changed instances | under 6% a level | | | slice 0 (0%), top 168 of 37,465 (0.45%: 94 added, 72 resized, 2 moved) | r92, r93 |
| outline, pins, macro placement | unchanged by the ECO | | | unchanged at both levels (targets and sign-off's frozen check) | r92, r93 |
| slice utilization | 54% at RTL freeze | 53.8% synthesized with scan flops, 58.8% routed | r32, r90 | the same layout | r92 |
| slice outline | from 54% | 149.958 x 62.10 um | r32, r90 | unchanged | r92 |
| top outline | 1.6:1, long side north | 312.12 x 195.21 um (1.599:1) | r91 | unchanged | r93 |
| channels | at most 12 um | 10.03 um between columns, 10.26 um between rows, 10.28 um to the metadata SRAMs | r91 | unchanged | r93 |
| cells as placed | about 109,000 | 115,611: 19,560 a slice and 37,371 of the top's own | r90, r91 | 115,705 (37,465 at the top) | r92, r93 |
| scan | full scan, chains within one domain | 4 x 1,232 a slice; 16 chains of 1,748 or 1,749 and one of 78 at the top; 10 synchronizer flops off the chains | r90, r91 | the same chains, shifted | r92, r93 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | as set; sign-off's routing check passes at both levels | r90, r91 | the same | r92, r93 |
| power (estimate) | | slice 32.2 mW (29.1 of it the banks' stated 3 mW each); top 154.9 mW with the slices at their own runs' power | r90, r91 | slice 32.2 mW, top 155.1 mW | r92, r93 |
| static IR drop (estimate) | 0.5% slice, 2.5% top, 3% together | slice 0.40%; top 1.58% with the slices' power, 1.98% together | r90, r91 | slice 0.40%, top 1.58%, 1.98% together | r92, r93 |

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
Through `.ci/run`, with an empty `HOME`, it passed in a clean clone of
commit 3b99234 in 16 min 41 s. The commits after it change only a run record
and the documents.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off of the slice and then of the top, then the project's own
checks (chain trace, scan shift, four-state reset and flat timing, each with
its fault run) and last the targets, which read the flat timing figures
(`make own-checks targets`). It then takes the kit update by ECO on both
levels (`make eco`), signs off the ECO levels, runs their targets, flat
timing and scan shift, and writes the ECO record (`make signoff-eco`). It
runs outside CI and took 146 minutes on eight threads from a clean checkout
of 0b21a54. `make handoff` then collects the views in 13 minutes, after
`make resolved-sdc` has written the resolved constraints and checked each
against its sign-off run (with `make resolved-sdc-fault`).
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
