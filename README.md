# Chiemsee-PAU

Chiemsee-PAU is the eighth-shell pair assignment unit of a molecular-dynamics node ASIC. One unit
serves a home box and the seven boxes of its import octant (up to 32 atoms each): it stores their
positions in two position banks, walks a fixed stencil of 14 box pairs through a row of filter
lanes, sends every pair within the programmed cutoff to two force pipelines, and accumulates the
returned forces in four force banks before shipping the totals back. It is one flat ASAP7 block
with ten SRAM macros, built with OpenROAD-flow-scripts and the project's own hooks, and closed at
1.0 GHz on core_clk at the SS corner (0.63 V, 100 C).

![routed layout, cell density and clock wiring](runs/chiemsee_pau_routed.png)

The block is **not signed off**. It is routed and streamed to GDS, and the full sign-off run
(run 009) fails on routing, DRC, LVS, hold, slew, clock slew and IR drop. Each failing item
is a row of `signoff/pending`, and the open items are listed under Status below.

## Targets and results

Figures from the sign-off run of run 009 in `runs/` (routed database of commit 3b3c77a, RTL of
e2c24a6), except where the last column names another run. Timing is sign-off's, with its
extracted parasitics, OCV derates and uncertainty.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C | setup +0.65 ps at SS, both modes | 009 |
| hold at every corner | -2.5 ps at FF on 5 scan links (func) and 6 (shift), open | 009 |
| stencil of at most 1,848 cycles uncontended | 1,806 cycles at 11 lanes, STALL_CYCLES 0 in the workload | 009 |
| about 50,000 placed cells (ceiling 100,000) | 84,818 synthesized; 107,570 after the tree, hold repair and routing | 009 |
| outline 1.2 : 1 at 54 % starting utilization | core 195.696 x 163.080 um, die 197.856 x 165.240 um, 54.0 % after the scan swap | 006 |
| keep-out 15 x 15 um at the north-east corner | no cell or pin inside, routing blockages on M1 to M4 (target script) | 006 |
| pin edges | import and export west, dispatch and return east, the rest south (target script) | 006 |
| SLVT at most 28 % of cells | 6.6 % after placement | 006 |
| signals on M2 to M7, grid on M8 and M9 | sign-off routing check: no signal above M7; 5,775 router markers open | 009 |
| stall and broadcast path groups non-negative | stall +295.5 ps setup at SS, +48.8 ps hold at FF; broadcast +541.8 ps, +6.0 ps (routed, sign-off's SPEF) | 009 |
| read to match vector at most 8 cycles | 7 cycles | RTL |
| testbench, coverage, mutants | 11 of 11 runs; lines 99.8 %, branches 99.7 %; mutants 29 of 30 and 19 of 20 | 009 |
| gate simulation of every run | synthesized and final netlists, four starts each | 009 |
| equivalence | final netlist to synthesis, and to the RTL (10 of 68,711 points on random runs) | 009 |
| four-state reset simulation | no control output unknown after reset | 009 |
| scan | 16 chains (15 of 1,478 or 1,479 core_clk flops, one of 122 cfg_clk flops); shift simulation passes on every chain of the final netlist | 009 |
| port registers near the mean clock arrival | within sign-off's window at every corner | 009 |
| static IR drop within 3 % per rail | 5.25 % on VDD, 6.18 % on VSS, open | 009 |
| power | 96.2 mW in the workload | 009 |
| DRC, LVS, routing | open: markers of the unfinished detailed routing | 009 |
| sign-off (`signoff run`) | SIGNOFF OPEN: 22 checks pass, 7 open, every failing item listed in `signoff/pending` | 009 |

## Status

**RTL freeze** is declared at commit e2c24a6, the last change to `rtl/` and `design.json`. From
here the RTL changes only for a fault that a run or the bench shows, and coverage runs in CI with
the bench and mutants (`make function`). No run so far called for a change: the logic checks
on the tree database passed once the configuration listed bank 2's queue storage (see
`signoff/chiemsee_pau.toml`), and gate simulation of every bench run passed on the synthesized
and the final netlists (run 009).

The outline that the 54 % starting utilization gives is a die of 197.856 x 165.240 um (32,693
um2) around a core of 195.696 x 163.080 um (31,914 um2), 1.2 wide to 1 tall, with a 1.08 um
margin. It can join the limits.

The block is flat, so timing across a hierarchy of blocks does not apply to it (the
integration notes, section Timing).

The full sign-off run (run 009, 18 min on 14 cores) passes lock, design, bench, coverage,
mutants, gatesim, size, structure, crossings, equiv, rtl, placement, macros, grid, power,
parasitics, corners, sdc, constrained, exceptions and goals.

Open, by class:

- Routing: detailed routing does not converge on this placement. Run 008 cleared only a fifth
  of the markers an iteration (41,738, 5,775, 4,452) and run 009 stopped the router after two
  iterations. The routing, DRC and LVS rows of `signoff/pending` all come from this. M2 is
  crowded at 57 % cell density after the tree and the hold buffers.
- Timing: hold misses by 2.5 ps at FF on a few scan links, seven pins exceed the slew limit at
  SS and ten register clock pins exceed 60 ps of clock slew at TT. An ECO stage on the routed
  database is not written yet.
- Power: the static drop is 5.25 % on VDD and 6.18 % on VSS at the east force macros, over the
  limit of 3 %.
- Flow: `make signoff` from a clean clone ran for 3 h 43 min and was stopped in detailed
  routing (run 008), so its wall time to the end is not known. CI takes 30 minutes, over its
  20-minute aim.
- Size: the design is about 1.7 times the planned 50,000 cells (the specification, section
  Size, has the count), and 2.2 times after the tree and hold repair, which add 13,500 hold
  buffers on scan links.
- Mutants: the bars pass, with two survivors listed in `tb/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make signoff` | the whole block from a clean checkout to GDS, then `signoff run` in both modes at SS, TT and FF, the path groups on the routed design, the hand-off views, the scan shift and the reset simulation |
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make synth floorplan place cts route final` | the flow stages, into `build/chiemsee_pau/` |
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
