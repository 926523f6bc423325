# Chiemsee-PAU

Chiemsee-PAU is the eighth-shell pair assignment unit of a molecular-dynamics node ASIC. One unit
serves a home box and the seven boxes of its import octant (up to 32 atoms each): it stores their
positions in two position banks, walks a fixed stencil of 14 box pairs through a row of filter
lanes, sends every pair within the programmed cutoff to two force pipelines, and accumulates the
returned forces in four force banks before shipping the totals back. It is one flat ASAP7 block
with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own hooks, and closed at
1.0 GHz on core_clk at the SS corner (0.63 V, 100 C).

![routed layout, cell density and clock wiring](runs/chiemsee_pau_routed.png)

The block is **not signed off**. Its best routed block is run 012's, built with 8 lanes from a
clean checkout, which passes routing, DRC, LVS and every other check but hold, missed by up to
4.0 ps on one to five scan links, and data slew at about 106 pins. Run 014 took the ECO round
on run 013's routed block to setup -1.3 ps and hold -0.7 ps at sign-off, with slew, LVS and
the GDS passing, but left 954 routing markers between the nets that it routed again and those
that it held. Run 015 added a clean-up stage after each round, which checks the round's block
with the router's own rule check and routes the nets of its markers again among ordinary wires;
in run 015 it stopped three times on pins that the router found without an access point, and
the stage failed there. The ECO round now routes every signal net again from its guides after
its repair, in place of the clean-up; run 016 rebuilt the stages up to route on a new machine
with run 013's results and started such a round, whose route had not ended when its record was
written. Each item that fails in run 014 is a row
of `signoff/pending`, and the open items are listed under Status below.

## Targets and results

Figures from run 012 in `runs/`. Its flow stages ran from a clean clone of commit 583f129, its
final stage and `make signoff` at commit 9970d42, which changes none of the earlier stages'
inputs. Timing is sign-off's, with its extracted parasitics, OCV derates and uncertainty.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C | setup +21.0 ps at SS in func | 012 |
| hold at every corner, both modes | -1.3 ps at SS, -0.6 ps at TT, -4.0 ps at FF on scan links, open | 012 |
| stencil goal at 8 lanes, 2,240 cycles | 2,240 cycles, STALL_CYCLES 0 in the workload | 012 |
| about 50,000 placed cells | 75,350 after synthesis, 74,014 placed, 92,972 after the tree and hold repair | 012 |
| outline 1.2 : 1 at 54 % starting utilization | core 187.974 x 156.600 um, die 190.134 x 158.760 um (30,186 um2), 53.9 % after the scan swap | 012 |
| keep-out 15 x 15 um at the north-east corner | no cell or pin inside, routing blockages on M1 to M4 (target script) | 012 |
| pin edges | import and export west, dispatch and return east, the rest south (target script) | 012 |
| SLVT at most 28 % of cells | 6.4 % after placement | 012 |
| signals on M2 to M7, grid on M8 and M9 | sign-off routing check passes, 0 router violations | 012 |
| stall and broadcast path groups non-negative | stall +365.2 ps setup at SS, +19.9 ps hold at FF; broadcast +529.0 ps, +7.1 ps (routed, sign-off's SPEF; 211 and 656 endpoints) | 012 |
| read to match vector at most 8 cycles | 7 cycles | RTL |
| testbench, coverage, mutants | 11 of 11 runs; lines 99.75 %, branches 99.73 %; mutants 29 of 30 and 19 of 20 | 012 |
| gate simulation, equivalence, crossings | pass | 012 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner and the chain file, each read back in a fresh session (views read-back PASS) | 012 |
| four-state reset simulation | no control output unknown after reset (XCHECK PASS) | 012 |
| scan | 16 chains (15 of 1,379 or 1,380 core_clk flops, one of 122 cfg_clk flops); shift simulation passes on every chain of the final netlist | 012 |
| static IR drop within 3 % per rail | 1.16 % on VSS (8.1 mV) and 1.07 % on VDD, passes (estimate, typical-only macro views) | 012 |
| power | 92.2 mW in the workload (estimate, typical-only macro views) | 012 |
| DRC, LVS, routing | pass | 012 |
| data slew at most 320 ps | 106 pins over at SS (worst 369 ps), 102 at TT, 110 at FF, open | 012 |
| clock slew at most 60 ps | passes at every corner; register insertion delay 380 ps mean at SS, skew 105 ps | 012 |
| sign-off (`signoff run`) | SIGNOFF OPEN: 26 checks pass; slack and electrical open, every failing item listed in `signoff/pending` | 012 |

## Status

**RTL freeze** is declared again at commit a52316b, which set LANES to 8, the accepted lane count
nearest the planned size. The stencil goal of the specification follows the lane count, 14 x 4 x
40 = 2,240 cycles. From here the RTL changes only for a fault that a run or the bench shows.

The outline at 8 lanes is a die of 190.134 x 158.760 um (30,186 um2) around a core of 187.974 x
156.600 um, 1.198 wide to 1 tall with a 1.08 um margin, within the outline bound of the limits.
The block is flat, so timing across a hierarchy of blocks does not apply to it.

Open, by class. The table gives run 012's figures, whose block is still the best routed one.
Run 014 (`runs/`) ran the ECO round again on run 013's route stage block: with the port budgets
chosen on the extracted wires, the flow's cell set, hold repaired to 4 ps with setup margins
that cover a delay cell's slow-corner delay, and the neighbours' clock nets kept, sign-off
(commit 988a811) read setup -1.3 ps at SS on 1 endpoint and hold -0.7 ps at FF on 3, and 954
routing markers that the router did not see against the held wires. Routing the changed nets
among ordinary wires stopped on DRT-1231 after 1 h 20 min, and the clean-up route on DRT-0053,
so the flow ran one round without them (commit 912f651). Run 015 (commit 51b7b79) puts a
clean-up stage after each round: the router's rule check in 50 um tiles (2,029 markers on 1,362
nets of run 014's block), every pin's access points computed again, and the markers' nets routed
among ordinary wires, with the nets of any pin that the router stops on (DRT-1231) routed again
too. Each of its routes (1,247 to 1,250 nets) left about 14,400 violations after the first
iteration and 5,260 after the second, then stopped in the third on another pin of a net that it
had read as routed (two D pins, then two output pins of one macro), and after three stops the
stage failed (FLW-0991). The clean-up is gone: each round now gives the changed nets new guides
and routes every signal net again from its guides, as the route stage does (run 015, Next), and
a second round follows when the first leaves misses. In run 016 the first round, aimed at 7 ps,
added 1,918 cells (1,873 hold buffers for 2,196 endpoints) and routed all 84,963 signal nets
again; its route had not ended when the record was written, so nothing of it is measured yet.
Each failing item is a row of `signoff/pending`.

- Hold: in run 012 one scan link from the match queue to force bank 3 misses by 1.3 ps at SS,
  0.6 ps at TT and 4.0 ps at FF (five endpoints at FF), in both modes, across two gated branches
  whose clocks differ by 46 ps. Compared endpoint by endpoint at FF, the flow's hold and
  sign-off's agree at the median, but 1 % of the endpoints near the margin read 2.4 ps worse at
  sign-off and the worst 25.6 ps, so no margin on estimated wires covers them. The tree and route
  stages now keep 1 ps, and the ECO round on the extracted block repairs the rest. With the chains
  ordered leaf by leaf after the tree, run 013 took 2,791 hold buffers instead of 9,601, and its
  extracted block misses hold at 257 endpoints (worst -16.1 ps) before the ECO round.
- Slew: in run 012 about 106 pins exceed 320 ps, most of them the 109 loads of one BUFx10
  (369 ps at SS, 387 ps at FF, since the loads' input capacitance rises with the corner). The
  placement repair now splits nets of more than 32 loads, and in run 013 no pin exceeds the limit
  at any corner.
- ECO: the round is in the chain between route and final. It holds the wires of the nets that
  it leaves alone as special wires while it routes the ones that it changed. In run 013 that
  route converged to 0 violations in 43 to 59 min, but the first attempt crashed in the router's
  write-back of the access points and the third found the held nets' wires destroyed by it. With
  those wires detached for the route (commit f796dfe), the fourth attempt wrote its block with
  no router violation, but sign-off finds the held nets short of shapes all over the die (18,788
  minimum-area markers on M2, 20,531 V1 enclosures, 157 shapes missing from the GDS), and setup
  and hold misses from the 21,762 nets, most of them neighbours of the 581 new cells, that were
  routed again around the held wires. The lost shapes come from the round's extraction in place,
  which orders every net's wire: the route stage's block, only extracted in place and written,
  reads the same markers, and as routed none. The round now extracts in a session of its own
  (run 014) and routes every signal net again (after run 015).
- Clock tree: the register skew of core_clk was 105 ps at SS in run 012 and is 73.5 ps in run 013
  (54.1 ps at TT, 46.5 ps at FF, `make clock-tree-report`), within the 100 ps that the clocking
  plan aims at. No register clock pin lies beyond the plan's 40 um from its leaf buffer (farthest
  39.9 um in run 013). The clock gates are not yet cloned beside their registers.
- Flow: detailed routing took 1 h 54 min in run 013 (2 h 36 min in run 012); its first iteration
  left 29,351 violations, most of them end-of-line and recheck markers on M2 and M3. CI took
  19 min 29 s from a clean clone of commit 42ccf1b, within its 20-minute aim.
- Size: 75,350 cells after synthesis and 92,972 after the tree and hold repair (83,475 in run
  013), against the
  planned 50,000 (the specification, section Size, corrects the plan unit by unit).
- Mutants: the bars pass, with two survivors listed in `tb/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make signoff` | the whole block from a clean checkout to GDS, the ECO round included, then `signoff run` in both modes at SS, TT and FF, the path groups on the routed design, the hand-off views, the scan shift and the reset simulation |
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make synth floorplan place cts route eco eco2 final` | the flow stages, into `build/chiemsee_pau/`; `eco` is an ECO round on the extracted routed block (`flow/scripts/eco.tcl`: repair, then a route of every signal net from its guides), and `eco2` a second one when the first leaves misses, whose block the final stage streams; each round is a stage of its own, so a stopped run resumes after the last round that ended |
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
