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
stitched and no router violation. The sign-off command passes both levels:
SIGNOFF PASS for the slice (run r46) and for the top with the slice as a
hardened block (run r47), with their figures recorded in `runs/signoff.csv`.
Those runs were made from a second checkout of the same commit, where the
lock check has nothing to compare and is not applicable; CI runs it. The
project's own checks pass on the same layouts. `make handoff` collects the
hand-off views of both routed levels (see the integration notes). Not yet
done: the kit-update ECO and its views. `signoff/pending` holds one project item, on the
locked cell limits.

| area | state |
|---|---|
| specification, interface, design review | written; both reviews' findings are settled in the design review table |
| reference model | every fill rule and the D24 to FP32 rule, tested on all 2^24 inputs |
| Murphi models | both pass; thirteen fault variants fail as they should |
| RTL | frozen at dba0749, `OUTSTANDING_MISSES` = 12 |
| testbench | twelve runs, passing in both simulators; coverage and mutants pass at both levels, in CI |
| scan | 4 chains a slice and 17 at the top, stitched by location and reordered by clock leaf; traced and shifted through every chain |
| layout | slice r32, top r44, both routed to GDS with no router violation |
| whole sign-off | slice SIGNOFF PASS (r46), top SIGNOFF PASS (r47), figures recorded |
| project's own checks | targets, chain trace, scan shift, four-state reset and flat timing pass on r32 and r44, and each fails on its bad input |
| hand-off views | baseline of both levels built by `make handoff` |
| kit-update ECO | not started |

## Targets and results

The layouts are those of runs r32 (slice) and r44 (top), built from commit
a75409d, whose RTL is that of the freeze. Timing is the sign-off command's,
with extracted parasitics, 5% OCV and the uncertainty, the top counting the
slices by their views; flat timing is the project's own run of both routed
netlists and parasitics together. Targets that sign-off does not judge come
from `make targets` and `make own-checks` on the same layouts.

| target | limit | measured | run |
|---|---|---|---|
| core_clk, slice | 1.0 GHz at SS | setup +30.9 ps at SS, hold +11.0 ps at FF, both modes | r46 |
| core_clk, top | 1.0 GHz at SS | setup +0.2 ps at SS, hold +11.9 ps at FF, both modes | r47 |
| core_clk, flat | 1.0 GHz at SS | setup +0.6 ps (across the slice boundary), +22.7 ps inside a slice; hold +12.6 ps | r44, flat timing |
| setup and hold uncertainty | 30 ps, 8 ps | in the constraints of both levels; the sign-off sdc check passes | r46, r47 |
| port budgets | req 450, ret 500, rfr 400, rfq 450 ps, APB 4 ns | constrained from the mean clock arrival; the sign-off constrained check passes | r47 |
| hit rate | 1,000 quads per 1,000 cycles | 1,000, also within one tile | bench, test=workload |
| hit latency | at most 9 cycles | 7 | bench, test=workload |
| SLVT share | at most 28% of cells | slice 0.6%, top 3.2% | r32, r44 |
| banned cells of the kit update | none (xp33, SLVT flops and latches) | none at either level | r32, r44 |
| slice utilization | 54% at RTL freeze | 53.8% synthesized with scan flops, 58.8% routed | r32 |
| slice outline | from 54% | 149.958 x 62.10 um | r32 |
| top outline | 1.6:1, long side north | 312.12 x 195.21 um (1.599:1) | r44 |
| channels | at most 12 um | 10.03 um between columns, 10.26 um between rows, 10.28 um to the metadata SRAMs | r44 |
| cells as placed | about 109,000 | 116,056: 19,560 a slice and 37,816 of the top's own | r32, r44 |
| scan | full scan, chains within one domain | 4 x 1,232 a slice; 16 chains of 1,745 or 1,746 and one of 78 at the top; 10 synchronizer flops off the chains | r32, r44 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | as set; the sign-off routing check passes at both levels | r46, r47 |
| power | | slice 32.2 mW (29.1 of it the banks' stated 3 mW each); top 155.3 mW with the slices at their own runs' power | r46, r47 |
| static IR drop | 0.5% slice, 2.5% top, 3% together | slice 0.40%; top 1.56% (VDD) and 1.58% (VSS) with the slices' power, 1.98% together | r46, r47 |
| kit-update ECO | every target, under 6% changed cells | not started | |

The top's setup slack is thin. Its worst path, in flat timing and on the
views alike, runs from the request queue's head through the tile key's adder
(`u_distributor`) into the far slices' request buffers; the RTL forms the key
after the head register, so the path carries the adder and the wire to the
far slice row in one cycle.

The split of cells differs from the plan's estimate of 24,000 a slice and
13,000 at the top: a slice holds 4,928 registers and the top 8,304 of its own.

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
chain checks, the equivalence proof of that netlist against the RTL, the early
sign-off of both levels, and the fault runs of the target and chain scripts.
`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off of the slice and then of the top, and then the project's own
checks (`make targets own-checks`: targets, chain trace, scan shift,
four-state reset and flat timing, each with its fault run). It runs outside CI.
Its stages have each been run from this checkout's build, and CI builds the
slice's views from a clean clone, but the whole of `make signoff` has not yet
been run in one go from a clean checkout.
`make model` runs the Murphi models and `make model-test` the reference
model's tests.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout,
Python 3 with pytest and, for `make model`, the Debian package rumur. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which step each runs are listed in [tools/README.rst](tools/README.rst).
