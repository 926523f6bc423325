018: ``make signoff`` from a clean clone at commit 2ebd88a
=========================================================

A fresh clone of the repository at commit 2ebd88a, with ``build/`` a link to an empty folder,
ran ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` from 14:44 UTC. This is the first build of
commit cfadac2's flow (clock gate copies in the tree stage, a marker report after every route
iteration, Vt swaps first in the ECO round), and the first ``make signoff`` that starts from
an empty build folder since the lane count was set to 8. CI ran once beside it (section CI).

Stages
------

Times from the stage logs (``build/orfs/logs``), 14 threads; the place stage ran beside CI's
own synthesis and placement.

==========================  ==========  ======================================================
stage                       time        result
==========================  ==========  ======================================================
synthesis                   3 min 20 s  75,350 cells (equal to the build of commit cfadac2)
floorplan                   3 min 40 s  20,811 flops swapped for scan flops, 54 % utilization
place                       24 min 40 s global placement 10 min 50 s, sizing 5 min 26 s,
                                        legalisation 7 min 39 s
tree                        17 min 15 s 166 clock gates with 333 copies, 499 at their
                                        registers' median; 1,295 hold buffers; scan links
                                        across leaves 18,497 of 20,795 before, 4,503 after;
                                        setup +9.1 ps, hold +0.9 ps (placement estimates)
global route                33 min 12 s no overflow on M2 to M7 (M2 56.2 %, M3 55.2 % used);
                                        888,664 um; setup +10.1 ps, hold +0.8 ps
detailed route              4 h 27 min 12 s, 0 violations after iteration 7 (below)
ECO round                   8 min; stopped with an error after writing its block (below)
==========================  ==========  ======================================================

The tree stage repeated the trial of run 017 (the same hold buffers, links and slacks), so
the gate copies of commit cfadac2 behave as measured there.

Detailed route
--------------

Violations after each iteration (``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 31412.    (iteration 0, 50 min 41 s)
    [INFO DRT-0199]   Number of violations = 4285.     (iteration 1, 1 h 28 min 45 s)
    [INFO DRT-0199]   Number of violations = 2947.     (iteration 2, 1 h 12 min 38 s)

    [INFO DRT-0199]   Number of violations = 63.       (iteration 3, 34 min 53 s)
    [INFO DRT-0199]   Number of violations = 7.        (iteration 4, 4 min 30 s)
    [INFO DRT-0199]   Number of violations = 4.        (iterations 5 and 6)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 7, 14 min 43 s)
    [INFO DRT-0267] cpu time = 57:30:43, elapsed time = 04:27:12, memory = 30143.04 (MB), peak = 35495.97 (MB)

Run 017's route of every net gave 29,441, 3,855 and 2,579 after the first three iterations in
40, 55 and 41 minutes; here the second and third took 1 h 29 min and 1 h 13 min.

Iteration 0's markers by kind and layer (the log's table): end-of-line keep-out 6,153 on M2,
recheck 5,401 on M2 and 3,654 on M3, metal spacing 1,843 on M3 and 1,451 on M4, shorts 1,384
on M2. The router writes a marker report after every iteration but the first, so commit
cfadac2's ``-drc_report_iter_step 1`` gives no file for iteration 0 (its comment in
``flow/config.mk`` says otherwise; the route-markers target reads iteration 1 by default
since this run). Iteration 1's report, read with ``scripts/route_markers.py`` against the
global-route block of the same placement::

    4285 markers in 5_route_drc.rpt-1.rpt
          948  Lef58EolKeepOut on M2
          655  Metal Spacing on M3
          455  Recheck on M2
          289  Recheck on M3
          257  Lef58EolKeepOut on M4
    by region (markers per 1,000 um2 of the region's free core):
          285  beside a macro              3450 um2    82.6
            0  beside the keep-out          256 um2     0.0
           94  beside the east edge         740 um2   127.0
          355  beside another edge         4015 um2    88.4
         3551  rest of the core           18476 um2   192.2
    tiles of 20 um with the most markers (cell density of the tile):
          235  x  121.1 to  141.1, y   61.1 to   81.1  69.5%
          216  x  101.1 to  121.1, y   21.1 to   41.1  74.9%
          155  x  101.1 to  121.1, y   61.1 to   81.1  67.5%
          153  x   61.1 to   81.1, y   61.1 to   81.1  71.7%

Neither the macros' pins, the keep-out's edge nor the east pins stand out. The markers follow
the cells' local density: counted per 20 um tile (a script outside the repository, on the same
two files), tiles of 55 to 65 % cell density hold 49 to 61 markers each, tiles of 65 to 70 %
hold 95 (18 tiles) and tiles of 70 to 75 % hold 139 (6 tiles); the 24 tiles above 65 % hold
2,543 of the 4,285 markers. They lie in the band from y = 21 to 81 um and x = 61 to 181 um.
Global placement aims at a density of 0.64, which its timing mode raised to 0.654, and the
tree's and repairs' cells come on top. A lower local density there (a lower target, or
padding for the cells of that band) is the fix that these figures point to; it changes every
stage from placement on and has not been tried.

The ECO round
-------------

The round (``eco``, ``flow/scripts/eco.tcl`` of commit cfadac2) read the route stage's block
with its own extraction and swapped cells to a slower Vt flavor on the hold paths
(``build/chiemsee_pau/eco.txt``)::

    before   setup     12.8 ps  hold  -10.0 ps  hold misses 69  slew misses 0  capacitance misses 0
    hold swaps, pass 1: 462 paths under 3.0 ps, 456 cells swapped
    hold swaps, pass 2: 42 paths under 3.0 ps, 41 cells swapped
    hold swaps, pass 3: 3 paths under 3.0 ps, 2 cells swapped
    hold swaps, pass 4: 2 paths under 3.0 ps, 0 cells swapped
    hold swaps: 499 cells, 0 refused for slack_max
      338 x SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
      74 x INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R
      27 x BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
      24 x AND2x2_ASAP7_75t_SL -> AND2x2_ASAP7_75t_L
    setup swaps: 0 cells, 0 refused for slack_min
    swaps    setup     12.8 ps  hold    1.7 ps  hold misses 0  slew misses 0  capacitance misses 0
    the swaps repaired the block: no cell added and no wire routed again

It wrote ``5_4_eco.odb`` and its SDC, and then stopped the session with ``Error: eco.tcl,
118 invoked "return" outside of a proc.``: the flow runs the round's script as the session's
main script, and the two early ends of commit cfadac2 (nothing to repair, or the swaps
enough) returned at its top level. Neither end had run before. ``make signoff`` stopped there
with status 2, about 6 h 17 min after it started, so no final stage, sign-off or check on the
routed block ran at commit 2ebd88a.

The next commit puts the round's start in a procedure. ``make signoff`` then resumed in the
same clone at that commit: the stamps of every stage up to route still matched (their inputs'
content is unchanged), so it ran the ECO round again and went on from there. What that gave is
recorded below, as far as it had ended when this record was written.

Resumed at commit 43e5f7e, from 21:16 UTC: the ECO round repeated the same swaps with the same
figures (setup +12.8 ps, hold +1.7 ps on the round's extraction, 499 cells), ended without an
error in 6 minutes, and the second-round stage printed "round 1 left nothing to repair: no
second round". The final stage ended at 21:42 UTC (final report 14 min, GDS written), and
``make checks`` on the placed block printed ``TARGETS PASS`` (SLVT 6.3 % of 75,142 cells, 16
chains of 1,379 or 1,380 core_clk flops and 122 cfg_clk flops) and ``PATH GROUPS PASS``.
``signoff run`` started after them; at 21:52 UTC it had passed lock, placement, size,
structure, design and equiv, and the rest of it (timing, DRC, LVS, IR, power, bench) and the
project's checks on the routed block (path groups with sign-off's parasitics, clock tree
report, views and their read-back, scan shift, reset simulation) had not ended when this
record was written. The build folder holds every stage's result with its stamp, so a later
``make signoff`` in a clone at commit 43e5f7e with that folder as ``build/`` runs sign-off
and those checks alone.

CI
--

``make ci`` ran once at commit 2ebd88a's flow with the CI target of commit beeb4f3 (through
global placement) in a worktree with its own empty build folder, from 15:01 UTC, beside this
run's synthesis, placement and tree stages, and passed in 1,794 s: synthesis 5 min 24 s,
floorplan 7 min, global placement with its constraint checks 13 min 40 s, then the targets,
the path groups and ``signoff run --early`` side by side in 3 min 46 s (``SIGNOFF PARTIAL``,
5 passed). The bench, coverage and mutants ran beside the flow in about 13 minutes (mutants
498 s). At commit cfadac2, through the whole place stage, CI took 2,781 s on this machine.

At 22:18 UTC ``signoff run`` had printed PASS for lock, placement, size, structure, design,
grid, bench, macros, coverage, crossings, equiv, parasitics, electrical, corners, slack (36 of
36 items), mutants, lvs, gatesim, power, drc, ir, rtl and routing, and had not yet printed its
verdict; no figure of it is taken into the README until its report is read.
