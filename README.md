# Chiemsee-PAU

Chiemsee-PAU is the eighth-shell pair assignment unit of a molecular-dynamics node ASIC. One unit
serves a home box and the seven boxes of its import octant (up to 32 atoms each): it stores their
positions in two position banks, walks a fixed stencil of 14 box pairs through a row of filter
lanes, sends every pair within the programmed cutoff to two force pipelines, and accumulates the
returned forces in four force banks before shipping the totals back. It is one flat ASAP7 block
with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own hooks, and closed at
1.0 GHz on core_clk at the SS corner (0.63 V, 100 C).

![routed layout, cell density and clock wiring](runs/chiemsee_pau_routed.png)

Run 017 (`runs/`) gives the block's first **SIGNOFF PASS**, with `signoff/pending` empty: the ECO
round on the extracted routed block repaired hold with 1,918 new cells, routed every signal net
again from its guides without a violation, and left setup +15.9 ps at SS and hold +3.5 ps at FF.
It is not yet a clean-clone run at one commit: its stages up to route were built in run 016 at
commit 58c3482 and the rest at commit a0c9fb1, whose inputs of those stages are the same, in one
build folder. Commit cfadac2 changes every stage's inputs after run 017 (Vt swaps first in the
ECO round with RVT loaded for them, clock gate copies beside their registers, the router's
markers kept after every iteration). Run 018 builds that flow from a clean clone at commit
2ebd88a; its record in `runs/` gives the stages that had ended when it was written, and until
its sign-off has run, run 017's block and figures stand for commit a0c9fb1 and not for the
current one.

## Targets and results

Figures from run 017 in `runs/` (block of commit a0c9fb1, see above), where not marked
otherwise. Timing is sign-off's, with its extracted parasitics, OCV derates and uncertainty.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C | setup +15.9 ps at SS in func, +396.3 ps in shift | 017 |
| hold at every corner, both modes | +19.0 ps at SS, +11.5 ps at TT, +3.5 ps at FF | 017 |
| stencil goal at 8 lanes, 2,240 cycles | 2,240 cycles, STALL_CYCLES 0 in the workload | 012 |
| about 50,000 placed cells | 75,340 after synthesis, 85,393 placed after the tree, hold repair and the ECO round | 017 |
| outline 1.2 : 1 at 54 % starting utilization | core 187.974 x 156.600 um, die 190.134 x 158.760 um (30,186 um2), 53.9 % after the scan swap | 012 |
| keep-out 15 x 15 um at the north-east corner | no cell or pin inside, routing blockages on M1 to M4 (target script) | 012 |
| pin edges | import and export west, dispatch and return east, the rest south (target script) | 012 |
| SLVT at most 28 % of cells | 6.4 % after placement | 012 |
| signals on M2 to M7, grid on M8 and M9 | sign-off routing check passes, 0 router violations | 017 |
| stall and broadcast path groups non-negative | stall +365.2 ps setup at SS, +38.5 ps hold at FF; broadcast +525.7 ps, +7.8 ps (routed, sign-off's SPEF; 211 and 656 endpoints) | 017 |
| read to match vector at most 8 cycles | 7 cycles | RTL |
| testbench, coverage, mutants | bench passes; lines 99.75 %, branches 99.73 %; mutants 96.7 % and 95.0 % (control) | 017 |
| gate simulation, equivalence, crossings | pass | 017 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner and the chain file, each read back in a fresh session (views read-back PASS) | 017 |
| four-state reset simulation | no control output unknown after reset (XCHECK PASS) | 017 |
| scan | 16 chains (15 of 1,379 or 1,380 core_clk flops, one of 122 cfg_clk flops); shift simulation passes on every chain of the final netlist | 017 |
| static IR drop within 3 % per rail | 1.16 % (8.1 mV), passes (estimate, typical-only macro views) | 017 |
| power | 92.1 mW in the workload (estimate, typical-only macro views) | 017 |
| DRC, LVS, routing | pass | 017 |
| data slew at most 320 ps | sign-off's electrical check passes at every corner | 017 |
| clock slew at most 60 ps | 32.9 ps at most; register insertion delay 370 ps mean at SS, skew 73.2 ps (68.5 ps by sign-off) | 017 |
| sign-off (`signoff run`) | SIGNOFF PASS: 28 checks pass, `signoff/pending` empty | 017 |

## Status

**RTL freeze** is declared again at commit a52316b, which set LANES to 8, the accepted lane count
nearest the planned size. The stencil goal of the specification follows the lane count, 14 x 4 x
40 = 2,240 cycles. From here the RTL changes only for a fault that a run or the bench shows.

The outline at 8 lanes is a die of 190.134 x 158.760 um (30,186 um2) around a core of 187.974 x
156.600 um, 1.198 wide to 1 tall with a 1.08 um margin, within the outline bound of the limits.
The block is flat, so timing across a hierarchy of blocks does not apply to it.

Open, by class, after runs 017 and 018:

- Clean clone: `make signoff` from a clean clone at one commit has not run to its end. Run 018
  started one at commit 2ebd88a with an empty build folder (the first build of commit
  cfadac2's flow); its record holds every stage that had ended when it was written. Its tree
  stage built the clock gate copies as measured in run 017, and its route stage took 50 min
  for the first iteration and 1 h 29 min for the second, slower than run 017's route. Vt swaps
  alone (SLVT to LVT, LVT to RVT, no new cell and no route) took run 016's route-stage block
  from hold -8.4 ps to +1.9 ps in about 10 minutes (818 cells, measured beside run 017); the
  ECO round runs them first since commit cfadac2, and sign-off has not yet read a block
  repaired that way.
- Hold margin at the route stage: the routed block reads hold 1.2 ps worse than the global route
  estimate at the median and 6.1 ps worse at the 1st percentile of the endpoints near the margin,
  mostly from the clock (run 017); the ECO round repairs the rest.
- Clock tree: register skew 73.2 ps at SS, 52.9 ps at TT and 45.4 ps at FF (`make
  clock-tree-report`, run 017), within the plan's 100 ps, and no register clock pin beyond 40 um
  from its leaf buffer. In run 017 the 166 clock gates were not copied beside their registers: a gate's
  registers are clocked 128.7 ps after it at the median at SS. Groups of at most 96 registers
  within 40 um, a gate copy for each, took that to 88.9 ps on placement estimates and the tree
  stage's hold buffers from 2,483 to 1,295 (run 017, tree stage only); run 018's tree stage
  built the same copies (499 gates, 1,295 hold buffers).
- Flow run time: the first route iteration leaves about 31,400 violations (run 018), most of
  them end-of-line and recheck markers on M2 and M3. The router writes no marker report for
  that iteration; the second iteration's 4,285 markers (run 018) lie mostly away from the
  macros, the keep-out and the east pins and follow the cells' local density: 20 um tiles above
  65 % cell density hold 95 to 139 markers each against 49 to 61 at 55 to 65 %, in a band
  across the middle of the core. A lower local density there has not been tried. CI took
  2,781 s at commit cfadac2 on this machine, through the whole place stage. Since then it stops after global
  placement (sizing and legalisation run in `make signoff`), and took 1,794 s on this machine
  with a `make signoff` running beside it: synthesis 5 min, floorplan 7 min, global placement
  and its checks 14 min, then `signoff run --early` 4 min, with the bench, coverage and mutants
  (13 min) beside them. That is still above the 20-minute aim.
- Size: 75,340 cells after synthesis and 85,393 placed (run 017), against the planned 50,000
  (the specification, section Size, corrects the plan unit by unit).
- Mutants: the bars pass, with two survivors listed in `tb/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make signoff` | the whole block from a clean checkout to GDS, the ECO round included, then `signoff run` in both modes at SS, TT and FF, the path groups on the routed design, the hand-off views, the scan shift and the reset simulation |
| `make ci` | the test command of continuous integration (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` and the reset simulation beside the flow through global placement (`make global-place`, whose hook stitches the scan chains), the targets and path groups on its database (`make ci-checks`) and `signoff run --early` on it (`make ci-early`) |
| `make synth floorplan place cts route eco eco2 final` | the flow stages, into `build/chiemsee_pau/`; `eco` is an ECO round on the extracted routed block (`flow/scripts/eco.tcl`: Vt swaps that move no wire, and for what they leave a repair with new cells, a route of every signal net from its guides and swaps again), and `eco2` a second one when the first leaves misses, whose block the final stage streams; each round is a stage of its own, so a stopped run resumes after the last round that ended |
| `make route-markers ITERATION=1` | where the router's markers of one iteration lie (the router writes none after the first, iteration 0), by kind, layer, region and 20 um tile (`scripts/route_markers.py`) |
| `make checks` | floorplan and scan targets (`scripts/check_targets.py`) and the path-group report (`scripts/path_groups.tcl`) on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make path-groups` | the path-group report on the routed design with sign-off's parasitics; `make path-groups-selftest` shows it failing on bad inputs |
| `make clock-tree-report` | insertion delay and skew of the registers and memories at SS, TT and FF on the routed design |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner and the scan chain order in `build/chiemsee_pau/views/`, each read back in a fresh session; `make views-selftest` shows the read-backs failing on damaged copies |
| `make scan-shift` | shift simulation of every scan chain of the final netlist (`scripts/scan_shift.py`); `make scan-shift-selftest` shows it failing on damaged inputs |
| `make xcheck` | four-state reset simulation in Icarus (`scripts/reset_xcheck.py`) |
| `python3 model/make_cases.py` | writes the test cases in `tests/cases/` |

`.ci/run` runs the function checks (`signoff run --only lock,design,bench,coverage,mutants`) and
the four-state reset simulation beside the flow through placement with its target checks, the
path groups and `signoff run --early`. From a clean clone of commit 03af72f, with an empty
build folder, it passed in 23 min 18 s (1,398 s), against 30 minutes when the two ran one after
the other (commit 6a69eb1). The function checks alone take 4 min (242 s at commit a30e9ca), so
the flow is the long part. With the constraint checks of the three modes side by side (about
35 s instead of 90 s, twice), `.ci/run` passed from a clean clone of commit 42ccf1b in
19 min 29 s (1,169 s), within the 20-minute aim, on an otherwise idle machine.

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
