# Chiemsee-PAU

Chiemsee-PAU is the eighth-shell pair assignment unit of a molecular-dynamics node ASIC. One unit
serves a home box and the seven boxes of its import octant (up to 32 atoms each): it stores their
positions in two position banks, walks a fixed stencil of 14 box pairs through a row of filter
lanes, sends every pair within the programmed cutoff to two force pipelines, and accumulates the
returned forces in four force banks before shipping the totals back. It is one flat ASAP7 block
with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own hooks, and closed at
1.0 GHz on core_clk at the SS corner (0.63 V, 100 C).

![routed layout, cell density and clock wiring](runs/chiemsee_pau_routed.png)

**SIGNOFF PASS from a clean clone at one commit.** Run 020 (`runs/`) built the block from a
clean clone at commit b74e28d with an empty build folder, through routing, the ECO round and the
final stage, and `signoff run` ended with SIGNOFF PASS, `signoff/pending` empty. Its stages
repeat run 019's (commit 03713e3, whose flow is the same) figure for figure, so the table below
holds run 019's figures, which run 020 repeated: setup +12.8 ps at SS, hold +1.6 ps at FF, no
router, DRC or LVS fault, data slew within 320 ps at every corner, static drop 1.16 %. Run 019's
own verdict had failed on the record check alone (power 2.06 % above the figure recorded from
run 017's block); the figures were recorded from run 019's block before run 020 started. The
project's checks on the routed block (path groups, clock tree report, views with their
read-back, scan shift of every chain, four-state reset simulation) are in run 020's record as far
as they had ended when it was written. `signoff run --release` has not run yet, so release 1.0
is not yet named.

## Targets and results

Figures from run 019 in `runs/` (clean clone at commit 03713e3), where not marked otherwise.
Timing is sign-off's, with its extracted parasitics, OCV derates and uncertainty.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C | setup +12.8 ps at SS in func, +402.6 ps in shift | 019 |
| hold at every corner, both modes | +11.4 ps at SS, +7.5 ps at TT, +1.6 ps at FF | 019 |
| stencil goal at 8 lanes, 2,240 cycles | 2,240 cycles, STALL_CYCLES 0 in the workload | 019 (bench) |
| about 50,000 placed cells | 75,340 after synthesis (sign-off's count), 83,409 placed after the tree, hold repair and the ECO round, without 4,498 tap cells and the fillers | 019 |
| outline 1.2 : 1 at 54 % starting utilization | core 187.974 x 156.600 um, die 190.134 x 158.760 um (30,186 um2), 53.9 % after the scan swap | 019 |
| keep-out 15 x 15 um at the north-east corner | no cell or pin inside, routing blockages on M1 to M4 (target script) | 019 |
| pin edges | import and export west, dispatch and return east, the rest south (target script) | 019 |
| SLVT at most 28 % of cells | 6.3 % after placement | 019 |
| signals on M2 to M7, grid on M8 and M9 | sign-off routing check passes, 0 router violations | 019 |
| stall and broadcast path groups non-negative | stall +346.9 ps setup at SS, +37.7 ps hold at FF; broadcast +515.2 ps, +8.0 ps (routed, sign-off's SPEF; 335 and 656 endpoints) | 019 |
| read to match vector at most 8 cycles | 7 cycles | RTL |
| testbench, coverage, mutants | bench passes; lines 99.75 %, branches 99.73 %; mutants 96.7 % and 95.0 % (control) | 019 |
| gate simulation, equivalence, crossings | pass | 019 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner and the chain file, each read back in a fresh session (views read-back PASS) | 019 |
| four-state reset simulation | no control output unknown after reset (XCHECK PASS) | 019 |
| scan | 16 chains (15 of 1,379 or 1,380 core_clk flops, one of 122 cfg_clk flops); shift simulation passes on every chain of the final netlist | 019 |
| static IR drop within 3 % per rail | 1.16 % (8.13 mV on VSS), passes (estimate, typical-only macro views) | 019 |
| power | 94.04 mW in the workload (estimate, typical-only macro views) | 019 |
| DRC, LVS, routing | pass | 019 |
| data slew at most 320 ps | 0 pins over at every corner, worst 294.6 ps at SS | 019 |
| clock slew at most 60 ps | 30.6 ps at most (sign-off's clocks check); register insertion delay 343.3 ps mean at SS, skew 77.6 ps (71.8 ps by sign-off) | 019 |
| sign-off (`signoff run`) | SIGNOFF FAIL on the record check alone (power 2.06 % above the recorded figure); every other check passes, `signoff/pending` empty; `--record` on the same block then passed | 019 |
| sign-off from a clean clone at one commit | SIGNOFF PASS, `signoff/pending` empty, the same figures | 020 |

## Status

**RTL freeze** is declared again at commit a52316b, which set LANES to 8, the accepted lane count
nearest the planned size. The stencil goal of the specification follows the lane count, 14 x 4 x
40 = 2,240 cycles. From here the RTL changes only for a fault that a run or the bench shows.

The outline at 8 lanes is a die of 190.134 x 158.760 um (30,186 um2) around a core of 187.974 x
156.600 um, 1.198 wide to 1 tall with a 1.08 um margin, within the outline bound of the limits.
The block is flat, so timing across a hierarchy of blocks does not apply to it.

Open, by class, after run 019:

- Release 1.0: run 020 gave SIGNOFF PASS from a clean clone at commit b74e28d; `signoff run
  --release` on its block has not run, so no commit is named release 1.0 yet.
- Hold margin: hold at FF is +1.6 ps after the ECO round (run 019). The route stage left
  -10.0 ps on the round's extraction, and 499 Vt swaps (no new cell, no route) repaired it.
- Clock tree: register skew 77.6 ps at SS, 63.3 ps at TT and 55.2 ps at FF (`make
  clock-tree-report`, run 019), within the plan's 100 ps; every register clock pin within
  30.7 um of its driver; the 166 clock gates have 333 copies beside their registers, whose
  registers are clocked 88.1 ps after the gate at the median at SS (128.7 ps without copies, run
  017).
- Flow run time: detailed routing took 2 h 10 min in run 019 (4 h 27 min on the slower machine
  of run 018) and the first iteration leaves 31,412 violations, most of them end-of-line and
  recheck markers on M2 and M3. The second iteration's markers follow the cells' local
  density (run 018): 20 um tiles above 65 % density hold about twice the markers of tiles at
  55 to 65 %. The outline is set by the specification, so the cells' mean density can't drop;
  padding of one site on each side of every cell in placement spreads the same cells evenly.
  Tried through global route beside run 019 (not committed, a command-line setting on a copy of
  run 019's floorplan): after the tree stage 1 tile of 20 um above 65 % density against 29,
  global route without overflow, setup +9.7 ps and hold -0.5 ps against +10.1 and +0.8 ps, but
  6 % more wire and M2 use 63.2 % against 56.2 %. Whether the router's markers and time fall
  has not been measured: that needs a detailed route of the padded block.
- CI: on this machine, idle, the flow's share of CI (synthesis, floorplan, global placement and
  their constraint checks) took about 12 minutes at 14 threads in run 019's stage logs; CI
  itself runs it at 8 threads beside the bench, coverage and mutants, and its last measured run
  beside a `make signoff` took 1,794 s, above the 20-minute aim. CI on an idle machine has not
  been timed since.
- Size: 75,340 cells after synthesis and 83,409 placed (run 019), against the planned 50,000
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
