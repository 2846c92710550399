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

This is release 1.1 of Bangka-DSV, made from commit 0b21a54, the release
commit. RTL freeze for release 1.1 is declared at that commit; release 1.0's
RTL was frozen at dba0749, and release 1.0 (commit cae059a, runs r58 to r61)
stays buildable from its own commit. One `make signoff` from a clean clone of
0b21a54, with an empty `HOME`, eight threads and the locked outline goals in
force, gave SIGNOFF PASS at dsv_slice, dsv_top, dsv_slice_eco and dsv_top_eco, with
the lock check, and every own check passed (runs r90 to r93, run record Runs
r79 to r93: release 1.1). The baseline's targets passed with one item open
(below). The ECO's target run ended with one error, so `make signoff` exited
non-zero: the targets script took the pending overflow row, which only the
baseline measures, for a row with no target. With that handling fixed
(commit 7077f10), `make targets-eco` on the same build passes, 0 of 40
missed. The run recorded its figures in `runs/signoff.csv`
(`--record`) in place of comparing them, since no earlier whole run of the
new layouts existed. `make handoff` followed in 13 minutes, and each of the
24 resolved constraint files gave its sign-off run's worst setup and hold
slack.

Release 1.1 changes three things against release 1.0:

- Request path: the input skid reads the view's descriptor on acceptance and
  stores format, stencil flag and depth base, so the tile key's add starts
  from the head register, and a request credit is used from the cycle after
  it arrives. The top's setup slack at SS went from +0.2 ps (r59) to
  +52.6 ps (r91). The add could not also move ahead of the skid: the
  request port's path would have missed by about 250 ps, and the testbench
  checks a hit latency of exactly 7 cycles (design review, T1).
- Reset bypass: each reset synchronizer's scan-mode bypass is a kit AO22 and
  inverter in a wrapper of its own, which synthesis keeps, so case analysis
  on `scan_mode` stops the reset pins there. The false paths from the reset
  pins to every register and to the slices' reset are gone from both modes
  and from flat timing (timing budgets, section Crossings and resets);
  `make reset-paths` shows what the timer reaches from each pin.
- Margin: the top's layout repairs setup to 40 ps after the clock tree and
  30 ps after routing, and the kit-update ECO to 25 ps.

The floorplan and power grid are those of release 1.0. A floorplan without
cells in the channels ended the global route without overflow, but its
slices' pins then drive long wires with no room for a repeater, and it failed
sign-off's slew check or the ECO's setup target (run records Runs r62 to r78
and Runs r79 to r93). A second approach put a repeater above every pin of the
far slices and kept cells out of the column channel. Its global route ended
with 2 overflowed gcell edges (r99) and it met sign-off's timing, but the
project's flat timing failed inside the top, so it was not taken (commits
bc1d003 and e0074a0, run record Runs r94 to r113). The overflow stays open.

Since the release commit, a scan-mode reset bench (`tb/dsv_scan_reset_tb.sv`,
a new file beside the locked testbench) runs as an extra bench of the top's
two sign-off configurations, so that the mutants check catches a reset
bypass whose select is stuck (Bangka-DSV verification, section Scan-mode reset
bench). The release run was made before it was added. With it, the whole
sign-off of both top configurations was run again on the release run's
layouts from a clean clone of commit 93689c6 (eight threads, each in a folder
of its own): SIGNOFF PASS dsv_top (30 passed, the record check included) and
SIGNOFF PASS dsv_top_eco (31 passed), 28 of 30 top mutants caught, 27 by the
design's own bench alone, which is what binds at a release. The slice's and top's
timing views are written one corner a session, from constraints without the
clock's driving cell; in the release run the fast view of the slice gives
`sret_valid` 149 to 164 ps from the clock, against 271 to 304 ps in the slow
view.

### Open items

None of these misses a target of the requirements. The first is a target of
release 1.1 and stands in `signoff/pending`; the targets script reports it as
open.

- Global-route overflow: the top's global route ends with 2,222 overflowed
  gcell edges (r91), 713 of 741 congested gcells in the channels between the
  slices and none in the band; the detailed router clears them. `make
  congestion` counts and draws them. The best trial reached 2 (r99) but
  failed flat timing inside the top (+10.9 ps against +20, and hold by
  1.7 ps). The design review's case R17 stays open.
- Release bars: the sign-off command's release bars (`--release`) were not
  run, because the overflow is pending.
- Estimates: setup at SS and hold at FF of every path that starts or ends at
  a bank or metadata SRAM, the SRAMs' power and the IR drop computed from it
  rest on the SRAMs' typical-only Liberty view and a 10% derate. The figures
  of the table below, of the ECO record and of the run records are marked
  as estimates; the slack columns of the runs table (`runs/runs.csv`,
  `wns_ps` and `hold_ps`) count the same paths and are estimates alike.

| area | state |
|---|---|
| specification, interface, design review | written; the findings of the plan's two reviews and of release 1.1's request path review are settled in the design review table, R17 open |
| reference model | every fill rule and the D24 to FP32 rule, tested on all 2^24 inputs |
| Murphi models | both pass; thirteen fault variants fail as they should |
| RTL | release 1.1 frozen at 0b21a54 (release 1.0 at dba0749), `OUTSTANDING_MISSES` = 12 |
| testbench | twelve runs, unchanged since release 1.0, passing in both simulators; coverage and mutants pass at both levels, in CI; a scan-mode reset bench added after the release (28 of 30 top mutants caught with it, on commit 7d3b5c5) |
| scan | 4 chains a slice and 17 at the top, stitched by location and reordered by clock leaf; traced and shifted through every chain, before and after the ECO |
| layout | slice r32 (unchanged), top r91, both routed to GDS with no router violation |
| whole sign-off | slice and top SIGNOFF PASS (r90, r91 for release 1.1; r58, r59 for release 1.0) |
| kit-update ECO | slice r92 (no change), top r93 (0.45% of its cells); SIGNOFF PASS for release 1.1, as r60 and r61 for release 1.0 |
| project's own checks | targets, chain trace, scan shift, four-state reset and flat timing pass on both layouts and their ECOs, and each fails on its bad input |
| hand-off views | GDS, LEF, Liberty, netlist, the sign-off extraction, SDC (as written, and resolved for each mode and corner) and pin order of both levels before and after the ECO, and the ECO record, by `make handoff` |

## Targets and results

The slice's layout is that of run r32, unchanged since release 1.0 and
rebuilt byte for byte by every run since. The top's layout and both ECO
layouts are those of release 1.1's run from commit 0b21a54 (runs r90 to
r93). Timing is the sign-off command's, with extracted parasitics, 5% OCV
and the uncertainty, the top counting the slices by their views; flat timing
is the project's own run of both routed netlists and parasitics together.
Targets that sign-off does not judge come from `make targets`, `make
targets-eco` and the own checks on the same layouts. Release 1.0's figures
are those of runs r58 to r61.

| target | limit | baseline | run | after the ECO | run |
|---|---|---|---|---|---|
| core_clk, slice (estimate) | 1.0 GHz at SS; release 1.1: at least +25 ps, +20 ps after the ECO | setup +30.9 ps at SS, hold +11.0 ps at FF, both modes (as in release 1.0) | r90 | setup +23.6 ps, hold +11.8 ps | r92 |
| core_clk, top (estimate) | 1.0 GHz at SS; release 1.1: at least +25 ps, +15 ps after the ECO | setup +52.6 ps at SS (+0.2 ps in release 1.0), hold +13.3 ps at FF, both modes | r91 | setup +46.1 ps (+11.8 ps in release 1.0), hold +13.7 ps | r93 |
| core_clk, flat (estimate) | 1.0 GHz at SS; release 1.1: at least +20 ps, +10 ps after the ECO | setup +22.7 ps inside a slice, +43.5 ps across the slice boundary (+0.6 ps in release 1.0), +51.2 ps inside the top; hold +14.0 ps | r91, flat timing | setup +14.0 ps inside a slice, +34.0 ps across the boundary (+11.3 ps in release 1.0), +46.4 ps inside the top; hold +14.0 ps | r93, flat timing |
| top global route | release 1.1: no overflowed gcell edge | 2,222 (open, in the pending list) | r91 | | |
| reset false paths | release 1.1: none to data pins or the slices' reset, in either mode or in flat timing | none; `make reset-paths` shows only the synchronizers' clears in the functional mode | r91 | the same constraints | r93 |
| setup and hold uncertainty | 30 ps, 8 ps | in the constraints of both levels; the sign-off sdc check passes | r90, r91 | the same constraints | r92, r93 |
| port budgets | req 450, ret 500, rfr 400, rfq 450 ps, APB 4 ns | constrained from the mean clock arrival; the sign-off constrained check passes | r91 | the same | r93 |
| hit rate | 1,000 quads per 1,000 cycles | 1,000, also within one tile | bench, test=workload (r91) | the RTL is unchanged | |
| hit latency | at most 9 cycles | 7 | bench, test=workload (r91) | the RTL is unchanged | |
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
| layers | slice M1-M6, top M1-M7, M8-M9 power | as set; the sign-off routing check passes at both levels | r90, r91 | the same | r92, r93 |
| power (estimate) | | slice 32.2 mW (29.1 of it the banks' stated 3 mW each); top 154.9 mW with the slices at their own runs' power | r90, r91 | slice 32.2 mW, top 155.1 mW | r92, r93 |
| static IR drop (estimate) | 0.5% slice, 2.5% top, 3% together | slice 0.40%; top 1.58% with the slices' power, 1.98% together | r90, r91 | slice 0.40%, top 1.58%, 1.98% together | r92, r93 |

Rows marked (estimate) rest in part on the SRAMs' typical-only Liberty view:
setup at SS and hold at FF of every path that starts or ends at a bank or
metadata SRAM carry a 10% derate in place of corner views, and the power and
the IR drop count the SRAMs' typical power (timing budgets, section SRAMs
with a typical view only). The ECO record and the run records mark the same
figures.

In release 1.0 the top's worst path ran from the skid's head register through
the descriptor read and the tile key's add into the far slices' request
buffers, with +0.2 ps at SS, and the kit update's wires broke it by 22 ps.
With the descriptor read on acceptance and setup repaired to a margin, the
top's worst path at SS has +52.6 ps on the slices' views, and in flat timing
the paths across the slice boundary have +43.5 ps; the worst flat path lies
inside a slice (+22.7 ps), whose layout is unchanged.

The split of cells differs from the plan's estimate of 24,000 a slice and
13,000 at the top: a slice holds 4,928 registers and the top 8,356 of its own.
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
Through `.ci/run`, with an empty `HOME`, it passed in a clean clone of
commit dbfb951 (release 1.1's commit with the pending list's final text) in
17 min 15 s, while the release run took the other cores, of commit
26349d6 (the release record) in 16 min 25 s, and of commit 3b99234 (with the
scan-mode reset bench in the top's mutants check) in 16 min 41 s. The
commits after 3b99234 change only the run record and this file.
`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole sign-off of the slice and then of the top, then the project's own
checks (chain trace, scan shift, four-state reset and flat timing, each with
its fault run) and last the targets, which read the flat timing figures
(`make own-checks targets`). It then takes the
kit update by ECO on both levels (`make eco`), signs off the ECO levels and
runs their targets, flat timing and scan shift, and writes the ECO record
(`make signoff-eco`). It runs outside CI, and took 114 minutes on eight
threads from a clean checkout of cae059a for release 1.0 and 146
minutes from one of 0b21a54 for release 1.1. `make handoff` then collects the views, after
`make resolved-sdc` has written the resolved constraints and checked each
against its sign-off run (with `make resolved-sdc-fault`); for release 1.0
it took 12 minutes, and 13 for release 1.1.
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
