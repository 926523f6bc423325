021: ``make signoff`` from a clean clone at commit a8430a7
==========================================================

A fresh clone of the repository at commit a8430a7, with ``build/`` a link to an empty folder
on a machine whose build folders were all empty, runs ``make signoff NUM_CORES=14
SIGNOFF_CORES=14`` from 16:49 UTC. The clone is not changed while it runs: every stage, the ECO
round, sign-off and the project's checks on the final block come from that one commit.

Commit a8430a7 differs from run 020's commit b74e28d in four ways:

- the limits of the specification as locked now: a planned size of 50,000 cells, so that the
  size check's bar is 75,000 synthesized cells, and the 8-lane die of 30,186 um2 as the outline
  bound;
- ``signoff/pending`` lists the size check (75,340 cells in runs 019 and 020);
- the ECO round's Vt swaps count the SLVT share without physical-only cells (taps, fillers,
  decaps), as the target script does, and print the share after each kind of swap;
- ``make signoff`` checks the SLVT share of the final block (``make slvt``).

No stage before the ECO round has an input that differs from run 020's, so those stages are
expected to repeat run 020's figures. The guard bounds swaps to SLVT at 28 % of the cells,
and the round of run 020 swapped to slower flavors only, so the round is expected to repeat
them too.

This record is written while the run goes on and says what had ended when it was written.

Stages
------

Times from the stage logs (``build/orfs/logs``), 14 threads. From placement on, one more
session ran beside it on one thread (section Synthesis without the mapper's buffers).

==========================  ============  ========================================================
stage                       time          result
==========================  ============  ========================================================
synthesis                   2 min 11 s    75,350 cells (75,340 without the ten macros), as in
                                          run 020
floorplan                   2 min 17 s    20,811 flops swapped for scan flops; core 187.974 x
                                          156.600 um
place                       14 min 59 s   global placement 6 min 44 s, sizing 3 min 29 s,
                                          legalisation 4 min 13 s
tree                        9 min 40 s    166 clock gates with 333 copies; 1,295 hold buffers;
                                          scan links across leaves 18,497 of 20,795 before,
                                          4,503 after; setup +9.1 ps, hold +0.9 ps (placement
                                          estimates)
global route                22 min 15 s   no overflow; 888,664 um; setup +10.1 ps, hold +0.8 ps
==========================  ============  ========================================================

Up to global route every figure equals run 020's. The stages took about a quarter longer than
in run 020, with the session beside it. Detailed routing started at 18:10 UTC.

Global placement removed the synthesized netlist's buffers before the placer's own repair::

    [INFO RSZ-0026] Removed 6175 buffers.

Synthesis without the mapper's buffers
--------------------------------------

Of the 75,340 synthesized cells, 6,150 are BUFx2 buffers (4,070 SLVT, 2,080 LVT) that the
mapper's speed script inserts in its ``buffer -c`` step, and global placement removes every
buffer again before the placer's own repair (``RSZ-0026`` above). Beside run 021, on one
thread, a git worktree at commit a8430a7 ran the same flow with one change, not committed: the
synthesis script passes the mapper a copy of its speed script without the ``buffer`` line. It
ran through global route (``make place cts`` and the flow's ``do-5_1_grt``, ``NUM_CORES=1``).

==========================  ======================  ======================
figure                      run 021                 without ``buffer -c``
==========================  ======================  ======================
cells after synthesis       75,340                  69,629 (464 buffers)
floorplan setup             +225.0 ps               -2,161.7 ps
buffers removed in GPL      6,175                   464
setup after placement       -0.8 ps                 -2.9 ps
cells after placement       79,650                  79,775
SLVT after placement        6.3 %                   1.9 %
tree: hold buffers          1,295                   1,106
tree: setup, hold           +9.1 ps, +0.9 ps        +8.8 ps, +0.6 ps
global route wire           888,664 um              888,996 um
global route: setup, hold   +10.1 ps, +0.8 ps       -2.5 ps, -27.5 ps
==========================  ======================  ======================

The count falls below the bar, and the placed design is nearly the same size. At global route
the repair stopped short of hold (``[WARNING RSZ-0064] Unable to repair all hold checks within
margin``, 537 endpoints found, 198 hold buffers): 14 endpoints stay below zero, the worst the
return inputs from their ports (``ret1_data[45]`` -27.6 ps, ``ret0_data[46]`` -18.3 ps) and
scan links into return and force bank registers (-8.9 ps and better), read from a session on
the globally routed database with its estimated parasitics. The floorplan's repair put two
flops (``control.shift[2]``, ``control.shift[3]``) on RVT, the flavor barred until the ECO
round, which the scan swap kept. The variant has not been routed in detail or signed off.

Detailed route and the ECO round
--------------------------------

Detailed routing gave the same counts after every iteration as runs 019 and 020 (31,412,
4,285, 2,947, 63, 7, 4, 4, 0) and ended with no violation::

    [INFO DRT-0267] cpu time = 34:14:29, elapsed time = 02:36:19, memory = 29838.39 (MB), peak = 36005.48 (MB)

The ECO round (``build/chiemsee_pau/eco.txt``) repeated run 020's swaps, and now reports the
SLVT share as the target script counts it::

    before   setup     12.8 ps  hold  -10.0 ps  hold misses 69  slew misses 0  capacitance misses 0
    hold swaps: 499 cells, 0 refused for slack_max
    SLVT after hold swaps: 5854 of 83409 cells, 7.0 % (at most 28 %)
    setup swaps: 0 cells, 0 refused for slack_min
    SLVT after setup swaps: 5854 of 83409 cells, 7.0 % (at most 28 %)
    swaps    setup     12.8 ps  hold    1.7 ps  hold misses 0  slew misses 0  capacitance misses 0
    the swaps repaired the block: no cell added and no wire routed again

No second round followed.

Sign-off
--------

The final stage ended and ``make checks`` printed ``TARGETS PASS`` (SLVT 6.3 % of 75,142 cells
after placement) and ``PATH GROUPS PASS`` on the placed design. ``signoff run`` with the copied
limits then printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 50 s
    FAIL  size         2 of 3 items passed, 50 s
            fail pending/*: nothing fails under the pending row chiemsee_pau:size: remove the row
    ...
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stencil_cycles=2240 synth_cells=75340 die_area_um2=30186 core_area_um2=29437 cell_area_um2=14689 wire_length_um=7.0866e+05 power_mw=94.036 period_ns=1 setup_slack_ns=0.012818 hold_slack_ns=0.001572 timed_endpoints=86688 exceptions=14 excepted_endpoints=576 max_delays_ns=1
    SIGNOFF FAIL chiemsee_pau (not signed off): 28 passed; failed: size; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with run 020's figures. The size check itself passed against the new
bar: it counts the synthesized netlist without buffers and ties (``signoff help logic``, section
size; the figure ``logic_cells``, 69,163 in ``report.json``), which is 1.383 times the planned
50,000 within the bar of 1.5, while ``synth_cells`` (75,340) counts all. The pending row
covered nothing, and sign-off fails a row under which nothing fails.

``make slvt`` then printed, on the final block::

    PASS  slvt_share/final: 7.0% of 83409 cells are SLVT (at most 28%; SLVT 5854, LVT 77086, RVT 469)
    SLVT PASS

``make path-groups`` printed ``PATH GROUPS PASS`` and ``make clock-tree-report`` ended. The
run was stopped at 21:10 UTC while ``make views`` was writing the timing models, since the
size row had to leave ``signoff/pending`` and the verdict and every check are wanted from one
run at one commit: commit 05f1bcd removes the row, and run 022 continues from this clone.
Views, scan shift and the reset simulation of run 021 did not run to their end.
