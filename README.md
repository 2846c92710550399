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

The picture shows the routed top (run r44): the band with the two metadata
SRAMs at its east end over the 2x2 array of slices, under the M7 to M9 power
grid. Both levels as placed and as routed are drawn in `doc/images`.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

RTL freeze is declared at commit dba0749. Both levels are built by `make` from
RTL to a routed GDS at the outlines of the freeze, with their scan chains
stitched and no router violation, and the kit update is taken by ECO on those
layouts. This is release 1.0 of Bangka-DSV, made from commit cae059a, the
release commit. One `make signoff` from a clean clone of it, with an empty
`HOME`, eight threads and the locked outline goals in force (at most 9,313 um2
for the slice and 60,929 um2 for the top; die areas 9,312.4 and 60,928.9
um2), gave SIGNOFF PASS at every level, and the target scripts and the
project's own checks passed; `make handoff` followed (runs r58 to r61, run
record Runs r58 to r61: release 1.0 from a clean checkout). The release
changes no design input against commit a3133f9 (runs r54 to r57), so the
released layouts are those, and every figure below is repeated by the
release run.

- Baseline: SIGNOFF PASS for the slice and for the top with the slice as a
  hardened block (runs r58 and r59), with the same figures as runs r48, r49,
  r54 and r55.
- Kit-update ECO: SIGNOFF PASS for both ECO levels on the new extraction
  rules (runs r60 and r61, as r52, r53, r56 and r57), with their targets,
  flat timing and scan shift passing. The slice needed no change; the top
  changed 0.88% of its cells.

`make handoff` collects the hand-off views of both levels before and after
the ECO, with the ECO record (`runs/eco_record.rst`; see the integration
notes). Its constraints include, for each layout, mode and corner, a
resolved SDC with plain port delays against a reference register, which
loads into a timer without the sign-off installation: `make resolved-sdc`
writes each one and reads it back into a fresh OpenSTA session that
sources no file, where each gives sign-off's worst setup and hold slack,
and the unresolved SDC fails that load.

### Open items

None of these misses a target of the requirements.

- Thin margin: the top's setup slack at SS before the ECO is +0.2 ps (r49,
  repeated by r55), on the path from the request queue's head through the
  tile key's adder into the far slices' request buffers; the kit update's
  wires broke it by 22 ps, and the ECO's repair left +11.8 ps (r53, r57).
- Global-route overflow: the top's global route (r44) ends with 2,259
  overflowed gcell edges, 726 of 764 congested gcells at the west mouth of
  the row channel between the east slices and 8 in the band (x 120 to
  131 um, away from the metadata SRAMs); the detailed router clears them.
  `make congestion` counts and draws them. The design review's case R17
  stays open (run record Run r44: where the top's global route overflows).
- Structure: release 1.0 carries false paths from the reset ports to every
  register's data pin in both modes, which stand in for the scan-mode bypass
  that synthesis merged into the gates after it. The bypass is now a cell of
  its own, which synthesis keeps, and the false paths are gone (timing
  budgets, section Crossings and resets). The released layouts predate this
  change, and no whole sign-off has been run on it.
- Estimates: setup at SS and hold at FF of every path that starts or ends at
  a bank or metadata SRAM, the SRAMs' power and the IR drop computed from it
  rest on the SRAMs' typical-only Liberty view and a 10% derate. The figures
  of the table below, of the ECO record and of the run records are marked
  as estimates; the slack columns of the runs table (`runs/runs.csv`,
  `wns_ps` and `hold_ps`) count the same paths and are estimates alike.

| area | state |
|---|---|
| specification, interface, design review | written; both reviews' findings are settled in the design review table |
| reference model | every fill rule and the D24 to FP32 rule, tested on all 2^24 inputs |
| Murphi models | both pass; thirteen fault variants fail as they should |
| RTL | frozen at dba0749, `OUTSTANDING_MISSES` = 12 |
| testbench | twelve runs, passing in both simulators; coverage and mutants pass at both levels, in CI |
| scan | 4 chains a slice and 17 at the top, stitched by location and reordered by clock leaf; traced and shifted through every chain, before and after the ECO |
| layout | slice r32, top r44, both routed to GDS with no router violation |
| whole sign-off | slice and top SIGNOFF PASS (r58, r59 for release 1.0; r54, r55 and r48, r49 from clean checkouts; r46, r47 recorded) |
| kit-update ECO | slice r50 (no change), top r51; SIGNOFF PASS r52, r53 (recorded), r56, r57 from a clean checkout and r60, r61 for release 1.0 |
| project's own checks | targets, chain trace, scan shift, four-state reset and flat timing pass on both layouts and their ECOs, and each fails on its bad input |
| hand-off views | GDS, LEF, Liberty, netlist, the sign-off extraction, SDC (as written, and resolved for each mode and corner) and pin order of both levels before and after the ECO, and the ECO record, by `make handoff` |

## Targets and results

The baseline layouts are those of runs r32 (slice) and r44 (top), built from
commit a75409d, whose RTL is that of the freeze, and rebuilt unchanged from
commit 0b9a4f8 for runs r48 and r49. The ECO layouts are runs r50 and r51 of
commit 6cb92e5. One `make signoff` from commit a3133f9 rebuilt all four and
repeated every figure below (runs r54 to r57), and so did release 1.0's
from commit cae059a (runs r58 to r61). Timing is the sign-off command's, with extracted parasitics,
5% OCV and the uncertainty, the top counting the slices by their views; flat
timing is the project's own run of both routed netlists and parasitics
together. Targets that sign-off does not judge come from `make targets`,
`make targets-eco` and the own checks on the same layouts.

| target | limit | baseline | run | after the ECO | run |
|---|---|---|---|---|---|
| core_clk, slice (estimate) | 1.0 GHz at SS | setup +30.9 ps at SS, hold +11.0 ps at FF, both modes | r48 | setup +23.6 ps, hold +11.8 ps | r52 |
| core_clk, top (estimate) | 1.0 GHz at SS | setup +0.2 ps at SS, hold +11.9 ps at FF, both modes | r49 | setup +11.8 ps, hold +13.4 ps | r53 |
| core_clk, flat (estimate) | 1.0 GHz at SS | setup +0.6 ps (across the slice boundary), +22.7 ps inside a slice; hold +12.6 ps | r44, flat timing | setup +11.3 ps across the boundary, +14.0 ps inside a slice; hold +14.1 ps | r51, flat timing |
| setup and hold uncertainty | 30 ps, 8 ps | in the constraints of both levels; the sign-off sdc check passes | r48, r49 | the same constraints | r52, r53 |
| port budgets | req 450, ret 500, rfr 400, rfq 450 ps, APB 4 ns | constrained from the mean clock arrival; the sign-off constrained check passes | r49 | the same | r53 |
| hit rate | 1,000 quads per 1,000 cycles | 1,000, also within one tile | bench, test=workload | the RTL is unchanged | |
| hit latency | at most 9 cycles | 7 | bench, test=workload | the RTL is unchanged | |
| SLVT share | at most 28% of cells | slice 0.6%, top 3.2% | r32, r44 | slice 0.6%, top 3.2% | r50, r51 |
| banned cells of the kit update | none (xp33, SLVT flops and latches) | none at either level | r32, r44 | none at either level | r50, r51 |
| changed instances | under 6% a level | | | slice 0 (0%), top 331 of 37,822 (0.88%: 190 added, 133 resized, 8 moved) | r50, r51 |
| outline, pins, macro placement | unchanged by the ECO | | | unchanged at both levels (targets and sign-off's frozen check) | r52, r53 |
| slice utilization | 54% at RTL freeze | 53.8% synthesized with scan flops, 58.8% routed | r32 | the same layout | r50 |
| slice outline | from 54% | 149.958 x 62.10 um | r32 | unchanged | r50 |
| top outline | 1.6:1, long side north | 312.12 x 195.21 um (1.599:1) | r44 | unchanged | r51 |
| channels | at most 12 um | 10.03 um between columns, 10.26 um between rows, 10.28 um to the metadata SRAMs | r44 | unchanged | r51 |
| cells as placed | about 109,000 | 116,056: 19,560 a slice and 37,816 of the top's own | r32, r44 | 116,246 (38,006 at the top) | r50, r51 |
| scan | full scan, chains within one domain | 4 x 1,232 a slice; 16 chains of 1,745 or 1,746 and one of 78 at the top; 10 synchronizer flops off the chains | r32, r44 | the same chains, shifted | r50, r51 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | as set; the sign-off routing check passes at both levels | r48, r49 | the same | r52, r53 |
| power (estimate) | | slice 32.2 mW (29.1 of it the banks' stated 3 mW each); top 155.3 mW with the slices at their own runs' power | r48, r49 | slice 32.2 mW, top 155.5 mW | r52, r53 |
| static IR drop (estimate) | 0.5% slice, 2.5% top, 3% together | slice 0.40%; top 1.56% (VDD) and 1.58% (VSS) with the slices' power, 1.98% together | r48, r49 | slice 0.40%, top 1.58%, 1.98% together | r52, r53 |

Rows marked (estimate) rest in part on the SRAMs' typical-only Liberty view:
setup at SS and hold at FF of every path that starts or ends at a bank or
metadata SRAM carry a 10% derate in place of corner views, and the power and
the IR drop count the SRAMs' typical power (timing budgets, section SRAMs
with a typical view only). The ECO record and the run records mark the same
figures.

Before the ECO the top's setup slack was thin. Its worst path, in flat
timing and on the views alike, runs from the request queue's head through the
tile key's adder (`u_distributor`) into the far slices' request buffers; the
RTL forms the key after the head register, so the path carries the adder and
the wire to the far slice row in one cycle. The kit update's wire capacitance
made it fail by 22 ps, and the ECO's repair of that path left 11.8 ps.

The split of cells differs from the plan's estimate of 24,000 a slice and
13,000 at the top: a slice holds 4,928 registers and the top 8,304 of its own.
The locked cell ceilings (48,000 and 26,000) are the specification's size
bar, twice each level's estimate; the counts are compared with the estimates
here.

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
Through `.ci/run`, with an empty `HOME`, it passed in a clean clone of the
release commit cae059a in 14 min 25 s and of commit ff90daa (the release
record) in 15 min 54 s.
`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off of the slice and then of the top, then the project's own
checks (chain trace, scan shift, four-state reset and flat timing, each with
its fault run) and last the targets, which read the flat timing figures
(`make own-checks targets`). It then takes the
kit update by ECO on both levels (`make eco`), signs off the ECO levels and
runs their targets, flat timing and scan shift, and writes the ECO record
(`make signoff-eco`). It runs outside CI, and took 123 minutes on eight
threads from a clean checkout of a3133f9 and 114 minutes from one of
cae059a for release 1.0. `make handoff` then collects the views, after
`make resolved-sdc` has written the resolved constraints and checked each
against its sign-off run (with `make resolved-sdc-fault`); for release 1.0
it took 12 minutes.
`make congestion` counts and draws the top's global-route congestion, and
`make congestion-fault` feeds its two scripts bad inputs.
`make model` runs the Murphi models and `make model-test` the reference
model's tests.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA (`sta`, for
the check of the resolved constraints), Verilator, KLayout and its Python
module (`PYTHON_EXE`, for the congestion picture), Python 3 with pytest and, for `make model`, the Debian package rumur. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which step each runs are listed in [tools/README.rst](tools/README.rst).
