019: ``make signoff`` from a clean clone at commit 03713e3
=========================================================

A fresh clone of the repository at commit 03713e3, with ``build/`` a link to an empty folder
on a machine whose build folders were all empty, ran ``make signoff NUM_CORES=14
SIGNOFF_CORES=14`` from 22:57 UTC. The clone was not changed while it ran: every stage, the
ECO round, sign-off and the project's checks on the routed block come from that one commit.
Commit 03713e3 holds the flow of commit 43e5f7e (the ECO round's start in a procedure); the
commits after it changed records only.

Stages
------

Times from the stage logs (``build/orfs/logs``), 14 threads. From placement on, one more
session ran beside it on one thread (section Cell padding), so the machine had 15 threads
busy on 15 cores.

==========================  ==========  ======================================================
stage                       time        result
==========================  ==========  ======================================================
synthesis                   2 min 3 s   75,350 cells (equal to run 018)
floorplan                   1 min 55 s  20,811 flops swapped for scan flops, 54 % utilization;
                                        constraint checks of the three modes 42 s
place                       12 min 35 s global placement 5 min 36 s, sizing 2 min 54 s,
                                        legalisation 3 min 40 s
tree                        8 min 7 s   166 clock gates with 333 copies, 499 at their
                                        registers' median; 1,295 hold buffers; scan links
                                        across leaves 18,497 of 20,795 before, 4,503 after;
                                        setup +9.1 ps, hold +0.9 ps (placement estimates)
global route                17 min 9 s  no overflow; 888,664 um; setup +10.1 ps, hold +0.8 ps
detailed route              2 h 10 min  0 violations after iteration 7 (below)
ECO round                   3 min       Vt swaps alone repaired hold (below); no second round
final                       7 min       final report and GDS, ended 02:11 UTC
==========================  ==========  ======================================================

Every figure from synthesis to the ECO round equals run 018's: the stages repeat exactly at
14 threads. This machine took about half of run 018's time for the same work, so
``make signoff`` reached sign-off 3 h 14 min after it started.

Detailed route
--------------

Violations after each iteration (``5_2_route.log``), the same counts as in run 018::

    [INFO DRT-0199]   Number of violations = 31412.    (iteration 0, 27 min 8 s)
    [INFO DRT-0199]   Number of violations = 4285.     (iteration 1, 41 min 51 s)
    [INFO DRT-0199]   Number of violations = 2947.     (iteration 2, 33 min 1 s)
    [INFO DRT-0199]   Number of violations = 63.       (iteration 3, 19 min 14 s)
    [INFO DRT-0199]   Number of violations = 7.        (iteration 4, 2 min 27 s)
    [INFO DRT-0199]   Number of violations = 4.        (iterations 5 and 6)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 7, 5 min 44 s)
    [INFO DRT-0267] cpu time = 28:30:46, elapsed time = 02:10:03, memory = 28897.87 (MB), peak = 35601.91 (MB)

The ECO round
-------------

``build/chiemsee_pau/eco.txt``, equal to run 018's resumed round::

    before   setup     12.8 ps  hold  -10.0 ps  hold misses 69  slew misses 0  capacitance misses 0
    hold swaps: 499 cells, 0 refused for slack_max
    swaps    setup     12.8 ps  hold    1.7 ps  hold misses 0  slew misses 0  capacitance misses 0
    the swaps repaired the block: no cell added and no wire routed again
    round 1 left nothing to repair: no second round

Sign-off
--------

``make checks`` on the placed block printed ``TARGETS PASS`` (SLVT 6.3 % of 75,142 cells, 16
chains of 1,379 or 1,380 core_clk flops and one of 122 cfg_clk flops, every chain file entry
matching the database) and ``PATH GROUPS PASS``. ``signoff run`` then ended at 02:28 UTC::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  electrical   13 of 13 items passed, 218 s
    PASS  routing      6 of 6 items passed, 792 s
    PASS  drc          3 of 3 items passed, 646 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  power        4 of 4 items passed, 594 s
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 94.036, recorded as 92.139 (within 1.84)
    SIGNOFF FAIL chiemsee_pau (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the block passed; the one failure is the record check, which holds the
run's main figures to within 2 % of ``runs/signoff.csv``. That file was written from run 017's
block, which had no clock gate copies. Here the power in the workload is 94.04 mW, 2.06 % above
run 017's 92.14 mW; clock power is 8.91 mW of it and the macros' 72.78 mW. The other figures
lie within their bounds (cell area 14,689 um2 against 14,861, wire length 708,665 um against
703,588, setup +12.8 ps against +15.9 ps, hold +1.6 ps against +3.5 ps). So the block of commit
03713e3 is not signed off by this run: only SIGNOFF PASS counts.

Figures of the run (``build/signoff/chiemsee_pau/report.json``):

==============================  =============================================================
setup, func, SS                 +12.8 ps (dispatch.outstanding[1] to force_bank[0].queue)
setup, func, TT and FF          +182.6 ps, +263.4 ps
setup, shift, SS                +402.6 ps
hold, SS, TT and FF             +11.4 ps, +7.5 ps, +1.6 ps (the same in both modes)
data slew                       0 pins over 320 ps at any corner; worst 294.6 ps at SS
static drop                     1.16 % (8.13 mV on VSS), VDD 1.07 %
power in the workload           94.04 mW (macros 72.78 mW, clock 8.91 mW), TT
routing                         708,665 um, 1,007,063 vias, 0 violations, 0 opens
DRC                             0 violations of the judged rules
coverage                        lines 99.75 %, branches 99.73 %
mutants                         96.7 % (29 of 30), control 95.0 % (19 of 20)
cells                           75,340 after synthesis; cell area 14,689 um2
==============================  =============================================================

Project checks on the routed block
----------------------------------

``make signoff`` went on after sign-off's failure, as it does, and these passed on the block:

- ``make path-groups`` (sign-off's SPEF): stall +346.9 ps setup at SS and +37.7 ps hold at FF
  over 335 endpoints, broadcast +515.2 ps and +8.0 ps over 656 endpoints; ``PATH GROUPS PASS``.
- ``make clock-tree-report``: core_clk registers 343.3 ps mean insertion delay and 77.6 ps skew
  at SS, 254.7 ps and 63.3 ps at TT, 204.5 ps and 55.2 ps at FF; every register clock pin
  within 30.7 um of its driver; a gate's registers clocked 88.1 ps after it at the median at
  SS.
- ``make views``: 15 views built, each read back (``views: PASS``, ``views read-back: PASS``,
  the chain file's shift run included).
- ``make scan-shift``: ``scan_shift: PASS, 16 of 16 chains pass`` on the final netlist.
- ``make xcheck``: ``XCHECK PASS`` on the design; the copy without a core reset fails as it must.

The record
----------

``signoff run signoff/chiemsee_pau.toml --record -j 8`` then ran in the same clone on the same
block (its own output folder) and ended ``SIGNOFF PASS chiemsee_pau: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, writing the 14 figures of this
run into ``runs/signoff.csv``. The next commit holds that file. A clean clone at that commit
repeats this run's stages, figures included, and its sign-off compares against them; until
such a run has passed, the block is not signed off from a clean clone.

Cell padding
------------

Run 018's marker report put the router's markers where the cells' local density is highest. The
outline is the specification's, and after the tree stage the cells fill the core's free area at
about 60 % on average (20 um tiles, macros and their halos left out), so the mean density has no
room to fall; what can change is how the free space lies between the cells. Beside this run, on
one thread, a copy of the repository at the same commit with its own build folder took run
019's synthesis and floorplan (their stamps matched) and ran the place and tree stages and
global route with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``
on the command line (one site of padding on each side of every cell). No file of the flow was
changed. Global placement raised its target density from 0.64 to 0.65 (``GPL-0302``: the
padded cells fill 64.3 % of the free area). Tile densities were counted by a script outside
the repository.

===============================  ==================  ==================
figure                           run 019             padded
===============================  ==================  ==================
placed: densest 20 um tile       64 %                58 %
after the tree: tiles above 65 % 29 of 74            1 of 74
after the tree: densest tile     72 %                65 %
legalised wire (HPWL)            464,178 um          503,849 um
tree: gate copies                333                 399
tree: hold buffers               1,295               1,387
tree: setup, hold (estimates)    +9.1 ps, +0.9 ps    +10.5 ps, +0.7 ps
global route: wire               888,664 um          944,505 um
global route: M2, M3 use         56.2 %, 55.2 %      63.2 %, 60.5 %
global route: overflow           0                   0
global route: setup, hold        +10.1 ps, +0.8 ps   +9.7 ps, -0.5 ps
===============================  ==================  ==================

Padding takes the dense band away at the cost of 6 % more wire and more use of M2 and M3,
with timing at global route about equal (the ECO round repairs hold of that size by Vt swaps,
as here). Whether it lowers the router's markers and time is open: the padded block has not
been routed in detail, which takes the whole machine for about two hours, and the flow was not
changed.
