# Chiemsee-PAU

Chiemsee-PAU is the eighth-shell pair assignment unit of a molecular-dynamics node ASIC. One unit
serves a home box and the seven boxes of its import octant (up to 32 atoms each): it stores their
positions in two position banks, walks a fixed stencil of 14 box pairs through a row of filter
lanes, sends every pair within the programmed cutoff to two force pipelines, and accumulates the
returned forces in four force banks before shipping the totals back. It is one flat ASAP7 block
with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own hooks, and closed at
1.0 GHz on core_clk at the SS corner (0.63 V, 100 C).

![routed layout, cell density and clock wiring](runs/chiemsee_pau_routed.png)

The block is **not signed off**. It is routed without a marker and streamed to GDS from a clean
checkout by `make signoff` (run 011). Routing, DRC, LVS and the static drop pass; sign-off stays
open on hold in shift mode at one scan input, on data slew at 124 pins and on clock slew at two
register clock pins. Each failing item is a row of `signoff/pending`, and the open items are
listed under Status below.

## Targets and results

Figures from the sign-off run of run 011 in `runs/` (a clean clone of commit 1ae60a2, RTL of
e2c24a6), except where the last column names another run. Timing is sign-off's, with its
extracted parasitics, OCV derates and uncertainty.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C | setup +10.4 ps at SS in func, +327 ps in shift | 011 |
| hold at every corner | func +0.58 ps at FF; shift -5.4 ps at TT and -10.5 ps at FF on scan_in[7], open | 011 |
| stencil of at most 1,848 cycles uncontended | 1,806 cycles at 11 lanes, STALL_CYCLES 0 in the workload || 011 |
| about 50,000 placed cells (ceiling 100,000) | 84,818 synthesized; 103,384 placed cells after the tree and hold repair | 011 |
| outline 1.2 : 1 at 54 % starting utilization | core 195.696 x 163.080 um, die 197.856 x 165.240 um, 54.0 % after the scan swap || 011 |
| keep-out 15 x 15 um at the north-east corner | no cell or pin inside, routing blockages on M1 to M4 (target script) || 011 |
| pin edges | import and export west, dispatch and return east, the rest south (target script) || 011 |
| SLVT at most 28 % of cells | 6.6 % after placement || 011 |
| signals on M2 to M7, grid on M8 and M9 | sign-off routing check: no signal above M7, 0 router violations | 011 |
| stall and broadcast path groups non-negative | stall +313.3 ps setup at SS, +46.6 ps hold at FF; broadcast +572.7 ps, +6.1 ps (routed, sign-off's SPEF) | 011 |
| read to match vector at most 8 cycles | 7 cycles | RTL |
| testbench, coverage, mutants | 11 of 11 runs; lines 99.8 %, branches 99.7 %; mutants 29 of 30 and 19 of 20 || 011 |
| gate simulation of every run | synthesized and final netlists, four starts each || 011 |
| equivalence | final netlist to synthesis: 453 outputs, 22,299 registers and 1,300 macro inputs (run 011); to the RTL, 10 of 68,711 points on random runs (run 009) | 011 |
| four-state reset simulation | no control output unknown after reset || 011 |
| scan | 16 chains (15 of 1,478 or 1,479 core_clk flops, one of 122 cfg_clk flops); shift simulation passes on every chain of the final netlist || 011 |
| port registers near the mean clock arrival | within sign-off's window at every corner || 011 |
| static IR drop within 3 % per rail | 1.21 % (8.5 mV), passes | 011 |
| power | 96.2 mW in the workload | 011 |
| DRC, LVS, routing | 0 DRC markers, 0 shorts and 0 opens, 0 router violations | 011 |
| sign-off (`signoff run`) | SIGNOFF OPEN: 25 checks pass, 3 open (slack, clocks, electrical), every failing item listed in `signoff/pending` | 011 |

## Status

**RTL freeze** is declared at commit e2c24a6, the last change to `rtl/` and `design.json`. From
here the RTL changes only for a fault that a run or the bench shows, and coverage runs in CI with
the bench and mutants (`make function`). No run so far called for a change: the logic checks
on the tree database passed once the configuration listed bank 2's queue storage (see
`signoff/chiemsee_pau.toml`), and gate simulation of every bench run passed on the synthesized
and the final netlists (runs 009 and 011).

The outline that the 54 % starting utilization gives is a die of 197.856 x 165.240 um (32,693
um2) around a core of 195.696 x 163.080 um (31,914 um2), 1.2 wide to 1 tall, with a 1.08 um
margin. It can join the limits.

The block is flat, so timing across a hierarchy of blocks does not apply to it (the
integration notes, section Timing).

The full sign-off run of run 011 (28 min on 11 cores) passes lock, design, bench, coverage,
mutants, gatesim, size, structure, crossings, equiv, rtl, placement, macros, grid, power,
parasitics, corners, sdc, constrained, exceptions, record and goals, and routing, DRC, LVS and
IR drop once the rows of run 009 that they no longer fail are gone from `signoff/pending`.
`make signoff` from a clean clone took 4 h 53 min on 11 cores (run 011): 4 h to GDS, of which
detailed routing took 2 h 43 min, then sign-off, the path groups, the views, the scan shift and
the reset simulation, all of which ran.

Open, by class:

- Timing: hold in shift mode misses by 5.4 ps at TT and 10.5 ps at FF on one path, scan_in[7]
  to its chain's first flop; the flow's view read +24.5 ps on it at global route, and the
  difference is not yet traced. Setup passes by 10.4 ps, and hold in func by 0.58 ps at FF.
- Slew: 124 pins exceed 320 ps at SS, the worst (369 ps at input915/A) behind a hold buffer
  that the repair after global routing added after the last slew repair; 56 at TT and 81 at FF,
  worst on the 79 loads of one BUFx10 (351 and 364 ps). An ECO round on the extracted routed
  block (`flow/scripts/eco.tcl`) is written, but its first trial was stopped in
  its detailed route (run 011), and it is not yet in the flow.
- Clock: two register clock pins see 60.2 ps of clock slew at TT against 60. Global routing
  takes leaf clock nets on M2 and M3, and the tree builder leaves some leaf buffers far from
  their registers. The leaf repair of `flow/scripts/clock_leaves.tcl` joins the tree stage after
  run 011; it has run only as an experiment on run 011's placed database, up to global route,
  where it took the clock pins over 60 ps at SS from 20 to 0 and setup from -18.1 to +9.9 ps.
- Flow: CI took 30 minutes at commit 6a69eb1, over its 20-minute aim (the function checks 9 and
  the flow about 20, one after the other). Detailed routing is 2 h 43 min of the 4 h to GDS.
- Size: the design is about 1.7 times the planned 50,000 cells (the specification, section
  Size, has the count), and 2.1 times after the tree and hold repair (103,384 placed cells in
  run 011), most of the growth being the tree and about 12,500 hold buffers, most of them on
  scan links.
- Mutants: the bars pass, with two survivors listed in `tb/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make signoff` | the whole block from a clean checkout to GDS, then `signoff run` in both modes at SS, TT and FF, the path groups on the routed design, the hand-off views, the scan shift and the reset simulation |
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make synth floorplan place cts route final` | the flow stages, into `build/chiemsee_pau/` |
| `make eco` | an ECO round on the routed block (`flow/scripts/eco.tcl`), not yet part of the flow and not yet run to its end |
| `make checks` | floorplan and scan targets (`scripts/check_targets.py`) and the path-group report (`scripts/path_groups.tcl`) on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make path-groups` | the path-group report on the routed design with sign-off's parasitics |
| `make views` | LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and the scan chain order in `build/chiemsee_pau/views/` |
| `make scan-shift` | shift simulation of every scan chain of the final netlist (`scripts/scan_shift.py`); `make scan-shift-selftest` shows it failing on damaged inputs |
| `make xcheck` | four-state reset simulation in Icarus (`scripts/reset_xcheck.py`) |
| `python3 model/make_cases.py` | writes the test cases in `tests/cases/` |

`.ci/run` from a clean clone of commit 6a69eb1, with an empty HOME, passed in 30 minutes (the
function checks 9, the flow through placement with its checks about 20), over the 20-minute aim;
its placement repeated run 006 exactly (worst slack +25.96 ps).

`build/` is created by the flow and is not part of the repository. A stage is rebuilt when the
content of its inputs changes.

The project needs these installed tools: the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts and its asap7 platform,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file; `rtl/models/` the macro simulation models |
| `tb/` | the self-checking top-level testbench and the force pipeline model |
| `model/` | the Python reference model, the case generator and the queue estimate |
| `tests/cases/` | generated test inputs (with their generator) |
| `flow/` | ORFS configuration, constraints by mode and the flow hooks |
| `scripts/` | project checks that `signoff` does not make |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review table and integration notes |
| `runs/` | the run table, run records and the layout picture |
