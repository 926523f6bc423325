# Chiemsee-PAU

Chiemsee-PAU is the eighth-shell pair assignment unit of a molecular-dynamics node ASIC. One unit
serves a home box and the seven boxes of its import octant (up to 32 atoms each): it stores their
positions in two position banks, walks a fixed stencil of 14 box pairs through a row of filter
lanes, sends every pair within the programmed cutoff to two force pipelines, and accumulates the
returned forces in four force banks before shipping the totals back. It is one flat ASAP7 block
with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own hooks, and closed at
1.0 GHz on core_clk at the SS corner (0.63 V, 100 C).

![routed layout, cell density and clock wiring](runs/chiemsee_pau_routed.png)

**SIGNOFF PASS, with every project check passing in the same run.** Run 022 (`runs/`) ran
`make signoff` at commit 05f1bcd in the clone of run 021, which had built every stage from a
clean clone at commit a8430a7 with an empty build folder; the stages' inputs are the same at
both commits, so make found every stage up to date and ran sign-off and the project's checks on
that block. `signoff run`, with the specification's limits as locked and `signoff/pending`
empty, ended with SIGNOFF PASS, and the project's checks passed: the floorplan and scan
targets, the path groups on the placed and the routed design, the SLVT share of the final block
(7.0 %), the clock tree report, the hand-off views with their read-back, the scan shift of all
16 chains and the four-state reset simulation. Every figure below is from that block.
`signoff run --release` on the same block then passed too, so **commit 05f1bcd is release 1.0**.

## Targets and results

Figures from runs 021 and 022 in `runs/` (the block built from a clean clone at commit a8430a7),
where not marked otherwise.
Timing is sign-off's, with its extracted parasitics, OCV derates and uncertainty.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C | setup +12.8 ps at SS in func, +402.6 ps in shift | 022 |
| hold at every corner, both modes | +11.4 ps at SS, +7.5 ps at TT, +1.6 ps at FF | 022 |
| stencil goal at 8 lanes, 2,240 cycles | 2,240 cycles, STALL_CYCLES 0 in the workload test case | 022 (bench) |
| about 50,000 placed cells; sign-off's bound 75,000 after synthesis, buffers and ties aside | 69,163 after synthesis without buffers and ties (sign-off's count), 75,340 with them; 83,409 placed after the tree, hold repair and the ECO round, without 4,498 tap cells and the fillers | 022 |
| outline 1.2 : 1 at 54 % starting utilization | core 187.974 x 156.600 um, die 190.134 x 158.760 um (30,186 um2), 53.9 % after the scan swap | 022 |
| keep-out 15 x 15 um at the north-east corner | no cell or pin inside, routing blockages on M1 to M4 (target script) | 022 |
| pin edges | import and export west, dispatch and return east, the rest south (target script) | 022 |
| SLVT at most 28 % of cells | 7.0 % of the final block's 83,409 cells (`make slvt`), 6.3 % after placement | 022 |
| signals on M2 to M7, grid on M8 and M9 | sign-off routing check passes, 0 router violations | 022 |
| stall and broadcast path groups non-negative | stall +346.9 ps setup at SS, +37.7 ps hold at FF; broadcast +515.2 ps, +8.0 ps (routed, sign-off's SPEF; 335 and 656 endpoints) | 022 |
| read to match vector at most 8 cycles | 7 cycles | RTL |
| testbench, coverage, mutants | bench passes; lines 99.75 %, branches 99.73 %; mutants 96.7 % and 95.0 % (control) | 022 |
| gate simulation, equivalence, crossings | pass | 022 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner and the chain file, each read back in a fresh session (views read-back PASS) | 022 |
| four-state reset simulation | no control output unknown after reset (XCHECK PASS) | 022 |
| scan | 16 chains (15 of 1,379 or 1,380 core_clk flops, one of 122 cfg_clk flops); shift simulation passes on every chain of the final netlist | 022 |
| static IR drop within 3 % per rail | 1.16 % (8.13 mV on VSS), passes (estimate, typical-only macro views) | 022 |
| power | 94.04 mW in the workload (estimate, typical-only macro views) | 022 |
| DRC, LVS, routing | pass | 022 |
| data slew at most 320 ps | 0 pins over at every corner, worst 294.6 ps at SS | 022 |
| clock slew at most 60 ps | 30.6 ps at most (sign-off's clocks check); register insertion delay 343.3 ps mean at SS, skew 77.6 ps (71.8 ps by sign-off) | 022 |
| sign-off (`signoff run`) with every project check, one run at one commit | SIGNOFF PASS, `signoff/pending` empty; targets, path groups, SLVT, clock tree report, views, scan shift and reset simulation pass | 022 |
| release (`signoff run --release`) | SIGNOFF PASS, release: commit 05f1bcd is release 1.0 | 022 |

## Status

**RTL freeze** is declared again at commit a52316b, which set LANES to 8, the accepted lane count
nearest the planned size. The stencil goal of the specification follows the lane count, 14 x 4 x
40 = 2,240 cycles. From here the RTL changes only for a fault that a run or the bench shows.

The outline at 8 lanes is a die of 190.134 x 158.760 um (30,186 um2) around a core of 187.974 x
156.600 um, 1.198 wide to 1 tall with a 1.08 um margin, within the outline bound of the limits.
The block is flat, so timing across a hierarchy of blocks does not apply to it.

Open, by class, after run 022:

- Size: sign-off's bound holds (69,163 cells after synthesis without buffers and ties, against
  75,000), but the block has 83,409 placed cells against the planned 50,000; the units come out
  larger than the plan (the specification, section Size).
- Hold margin: hold at FF is +1.6 ps after the ECO round (runs 019 to 022). The route stage left
  -10.0 ps on the round's extraction, and 499 Vt swaps (no new cell, no route) repaired it.
- Clock tree: register skew 77.6 ps at SS, 63.3 ps at TT and 55.2 ps at FF (`make
  clock-tree-report`, run 022), within the plan's 100 ps; every register clock pin within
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
- CI: `.ci/run` passed in 1,064 s (17 min 44 s) on the landing of commit 316a23d, within the
  20-minute aim; it has not been timed since.
- Mutants: the bars pass, with two survivors listed in `tb/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make signoff` | the whole block from a clean checkout to GDS, the ECO round included, then `signoff run` in both modes at SS, TT and FF, the floorplan and scan targets, the SLVT share of the final block, the path groups on the routed design, the clock tree report, the hand-off views, the scan shift and the reset simulation |
| `make slvt` | the SLVT share of the final block, without taps, fillers and decaps (`scripts/check_targets.py --final`); `make slvt-selftest` shows it failing on a copy with cells swapped to SLVT beyond 28 % |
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
