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

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The RTL of both levels, its specification, reference model, Murphi models and
testbench are in place, and both levels are synthesized and placed at full
size. Nothing is routed yet, so nothing is signed off: the clock trees,
routing, GDS, scan stitching, the whole sign-off run of each level and the
kit-update ECO are still open. Open items stand in `tb/pending` and
`signoff/pending`.

| area | state |
|---|---|
| specification, interface, design review | written; the second review's six cases are settled in the design review table |
| reference model | all fill rules and the D24 to FP32 rule, tested on every 2^24 input |
| Murphi models | both pass; thirteen fault variants fail as they should |
| RTL | complete; `OUTSTANDING_MISSES` is 12; RTL freeze is not declared |
| testbench | twelve runs, all passing; mutants and coverage as in the table below |
| synthesis and placement | both levels placed with positive slack at SS (runs r14, r15) |
| clock tree, routing, GDS, views | open |
| whole sign-off, flat timing, scan, IR drop | open |
| kit-update ECO and hand-off views | open |

## Targets and results

Figures come from the runs named in `runs/runs.csv` and from the sign-off
command's function checks, on the commit that this README was last written
with. Placed timing is at SS with scan flops, clock gates, 5% OCV and the
uncertainty in, with ideal clocks and no routing.

| target | limit | measured | run |
|---|---|---|---|
| core_clk | 1.0 GHz at SS | slice +62.3 ps, top +71.8 ps worst slack after placement | r14, r15 |
| setup and hold uncertainty | 30 ps, 8 ps | in the constraints of both levels | early sign-off in CI |
| north port budgets | req 450, ret 500, rfr 400, rfq 450 ps | constrained; placed slack positive | r15 |
| APB port budgets | 4 ns | constrained; placed slack positive | r15 |
| hit rate | 1,000 quads per 1,000 cycles | 1,000, also within one tile | bench, test=workload |
| hit latency | at most 9 cycles | 7 | bench, test=workload |
| SLVT share | at most 28% of cells | slice 0.8%, top 1.9% | r14, r15 |
| slice utilization | 54% | 53.8% synthesized with scan flops, 56% placed | r14 |
| slice outline | from 54% | 149.96 x 62.10 um | r14 |
| top outline | 1.6:1, long side north | 312.12 x 195.21 um (1.599:1) | r15 |
| channels | at most 12 um | 10.0 um between columns, 10.3 um between rows | r15 |
| cells as placed | about 24,000 a slice, 109,000 in all | 17,349 a slice, 33,881 top's own, about 103,300 in all | r14, r15 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | set in the flow; not routed yet | |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | not run | |
| kit-update ECO | every target, under 6% changed cells | not started | |

The placed slice has 4,928 registers and the top 8,309 of its own, so the
slice comes out under its planned size and the top over it; the sizing
parameter is at the top of its accepted range (run r03).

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
