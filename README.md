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

![placed top](doc/images/dsv_top_placed.png)

The picture shows the top as placed (run r15): the band with the two
metadata SRAMs at its east end over the 2x2 array of slices.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. Both levels are built from RTL to a routed GDS with no router
marker and no DRC or LVS error. The slice's whole sign-off run ends OPEN, with
every check passed but the scan structure and the run record. The top's fails
on the items listed in `signoff/pending`: the unstitched scan chains, crossing
entries not yet run, and a netlist simulation that fails on the workload. Scan chains are not
stitched yet, RTL freeze is not declared, and the kit-update ECO and the
hand-off views are not started. Open items stand in `signoff/pending`.

| area | state |
|---|---|
| specification, interface, design review | written; both reviews' findings are settled in the design review table |
| reference model | every fill rule and the D24 to FP32 rule, tested on all 2^24 inputs |
| Murphi models | both pass; thirteen fault variants fail as they should |
| RTL | complete, `OUTSTANDING_MISSES` = 12; not frozen |
| testbench | twelve runs, all passing; coverage and mutants pass at both levels |
| layout | both levels routed to GDS (runs r18, r24) |
| whole sign-off | slice: SIGNOFF OPEN, 26 checks pass, structure (scan) and record open (r27); top: 21 checks pass, among them slack, clocks, electrical, DRC, LVS, equivalence and goals, while gatesim, power, IR drop, structure, crossings, constrained, levels and record fail (r26) |
| scan stitching, scan shift simulation, flat timing | open |
| kit-update ECO and hand-off views | open |

## Targets and results

Figures come from the runs in `runs/runs.csv` (each has a record beside it)
and from the sign-off command's own checks, made with the RTL, scripts and
testbench of commit 88df24d. The later commits change how the top drives the
slices' reset (338daba), the sign-off configuration and the documents; the
testbench, coverage and mutant checks pass on them, but the layouts have not
been built again. The top's layout (r24) was synthesized before commit
c303165, which changed assertions only, and its whole sign-off run (r26)
proved that netlist equal to the RTL of 88df24d. Timing
of the routed levels is the sign-off command's, with extracted parasitics,
5% OCV and the uncertainty; the top counts the slices by their views.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 1.0 GHz at SS | slice setup +34.8 ps, hold +11.8 ps at FF; top setup +39.7 ps, hold +12.0 ps | r20, r25 |
| setup and hold uncertainty | 30 ps, 8 ps | in the constraints of both levels; the sign-off sdc check passes | r20 |
| north port budgets | req 450, ret 500, rfr 400, rfq 450 ps | constrained from the mean clock arrival; slack positive | r25 |
| APB port budgets | 4 ns | constrained; slack positive | r25 |
| hit rate | 1,000 quads per 1,000 cycles | 1,000, also within one tile | bench, test=workload |
| hit latency | at most 9 cycles | 7 | bench, test=workload |
| SLVT share | at most 28% of cells | slice 0.8%, top 4.4% | r18, r24 |
| slice utilization | 54% at RTL freeze | 53.8% synthesized with scan flops, 58% routed | r14, r18 |
| slice outline | from 54% | 149.96 x 62.10 um | r14 |
| top outline | 1.6:1, long side north | 312.12 x 195.21 um (1.599:1) | r15 |
| channels | at most 12 um | 10.0 um between columns, 10.3 um between rows | r15 |
| cells as placed | about 24,000 a slice, 109,000 in all | 18,912 a slice and 35,546 of the top's own, 111,194 in all | r18, r24 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | as set; the sign-off routing check passes on the slice | r20 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.40% (sign-off); top 2.16% (flow's estimate) | r20, r24 |
| kit-update ECO | every target, under 6% changed cells | not started | |

A slice holds 4,928 registers and the top 8,304 of its own, so the slice
comes out under its planned size and the top over it. The sizing parameter is
at the top of its accepted range (run r03).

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

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, synthesis and the layout flow of the slice through global placement
with its checks, the equivalence proof of that netlist against the RTL, the
early sign-off of both levels and the floorplan check. `make signoff` is to
rebuild every level from a clean checkout and run the whole sign-off outside
CI; until the routing stages are in the flow it stops at the missing layouts. `make model` runs the Murphi models and `make model-test` the reference
model's tests.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout, Python 3
with pytest and, for `make model`, the Debian package rumur. The synthesis,
place-and-route, simulation and equivalence tools, their versions and which
step each runs are listed in [tools/README.rst](tools/README.rst).
