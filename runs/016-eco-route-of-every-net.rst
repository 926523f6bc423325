016: the ECO round with a route of every signal net, on a new machine
====================================================================

Run 015's clean-up routed the nets of the router check's markers among ordinary wires, and
stopped on pins that the router found without an access point until the stage failed. Commit
340d0b5 takes the clean-up out: each ECO round now gives the nets that it changed new guides by
the incremental global route and then routes every signal net again from its guides, with the
route stage's arguments (``route_all`` in ``flow/scripts/eco.tcl``). The nets of cells beside
the edited ones no longer get new guides, since no net keeps its wires. The round aims at 7 ps
of hold and setup (4 and 5 before), since sign-off's closing notes give slack within 7 ps after
such a route. A second round follows only when the first one's block, extracted again, reads
hold under 1 ps, setup under 2 ps, or any slew or capacitance miss (``5_4_eco_more``).

The machine
-----------

The build folder was empty at the start of this run (a new machine), so the stages up to route
were built again from the committed files: ``make cts NUM_CORES=10``, then ``make route
NUM_CORES=14``, at commit 58c3482, whose inputs of those stages are run 013's. Every figure that
the stages print up to the route stage's first iteration equals run 013's::

    synthesis         75,350 cells
    placement         [INFO RSZ-0035] Found 722 fanout violations.
                      [INFO RSZ-0038] Inserted 1154 buffers in 733 nets.
    clock tree        [INFO FLW-0993] scan links across leaves: 18469 of 20795 before, 4529 after
                      [INFO RSZ-0032] Inserted 2483 hold buffers.
                      worst slack max 10.4, min 0.3
    global route      433 slew violations, 667 buffers; 300 hold endpoints, 308 hold buffers;
                      worst slack max 10.1, min 0.7
    detailed route    [INFO DRT-0199]   Number of violations = 29351.   (iteration 0)
                      [INFO DRT-0199]   Number of violations = 3663.    (iteration 1)

This machine is slower, at the same thread counts or more, than the one of run 013:

==================  ========================  ==========================
step                run 013 (10 threads)      run 016 (10; route 14)
==================  ========================  ==========================
synthesis           2:26                      3:11
global placement    5:12                      9:42
placement resize    2:38                      4:46
clock tree          9:14                      15:58
global route        15:31                     31:24
detailed route      1:54:30 (iteration 0:     2:47:13 (iterations 0 to 3:
                    22 min)                   38, 51, 39 and 20 min)
==================  ========================  ==========================

The detailed route ended as run 013's did, with the same violations after each iteration (29,351,
3,663, 2,617, 91, 10, 8, 8 and 0) and 702,412 um of wire, so the route stage is repeatable from
a clean build at these thread counts, also on another machine.

The round's repair
------------------

``make eco NUM_CORES=14`` at commit 340d0b5 read the route stage's block, extracted in a session
of its own, as run 014 did (``build/chiemsee_pau/eco.txt``)::

    [INFO FLW-0980] before   setup      6.5 ps  hold   -8.4 ps  hold misses 146  slew misses 0  capacitance misses 0
    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0038] Inserted 45 buffers in 31 nets.
    [INFO RSZ-0046] Found 2196 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1873 hold buffers.
    [INFO RSZ-0033] No hold violations found.                 (the buffer pass, 30 ps of setup margin)
    [INFO RSZ-0094] Found 1 endpoints with setup violations.  (under 7 ps; one cell swapped to a faster Vt)
    [INFO RSZ-0034] Found 7 slew violations.                  (after the hold repair)
    [INFO FLW-0980] round 1: cells 1918 new, 4 resized or moved, 0 removed; 3812 nets with new guides
    [INFO FLW-0980] route of every signal net from its guides: 84963 nets

The hold aim of 7 ps took 2,196 endpoints and 1,873 hold buffers, where run 014's aim of 4 ps
took about 1,000 new cells. The repair, on the extracted wires of the block and estimates for
the new ones, read hold at +7.0 ps and setup at +15.2 ps when it ended.

After the repair the block holds 85,393 cells (tap cells and macros aside; 4,342 delay cells
HB*, 9,914 buffers), against 83,475 after the route stage of run 013.

The round's route
-----------------

The route of all 84,963 signal nets started at 02:55 on 14 threads. Its first iteration left
29,441 violations after about 40 min (the route stage: 29,351 after 38 min)::

    [INFO DRT-0199]   Number of violations = 29441.
    [INFO DRT-0199]   Number of violations = 3855.      (iteration 1, 58 min; the route stage: 3,663 after 51)
    [INFO DRT-0267] cpu time = 12:39:26, elapsed time = 00:58:28, memory = 35603.95 (MB), peak = 40224.30 (MB)

This record was written while the route ran: its end, its markers, the block's slack on
extracted wires and whether the round asks for a second round are not measured here. At the
route stage's pace the route ends about 3 h 20 min after it started, later than this run could
last, so the round's block is not written in this run and the next run routes it again (the
stage has no stamp until it ends). Its peak of 40.2 GB, of the machine's 47, leaves no room for
a second OpenROAD session of any size beside it.

The stage as run: the make process that ran this round was stopped about ten minutes into the
route by a process match in a watcher script of this run (its pattern matched the shell command that started it); the
round's OpenROAD session went on unharmed, and a script of this run makes the stage's copy and
stamp when that session ends, as the recipe of commit db859c5 makes them (``eco.odb`` and
``eco.sha256``), if its log holds no error.

Not done in this run: the end of the round's route, the second round, the final stage,
sign-off, a clean-clone run of the last commit and ``signoff run --record``. At this machine's
pace the route stage takes 2 h 47 min and a round about 3 h, and the final stage with sign-off
about an hour more.

Noticed and left as it is: ``eco.tcl`` deletes ``5_4_eco_more`` only on the path that repairs,
so when a round finds nothing to repair, a flag left by an earlier round in the same build folder
stays, and ``eco2`` then runs a round that finds nothing and passes the block on, at the cost of
one extraction. A change to ``eco.tcl`` would make this run's round start again, so the script
is left unchanged until the round's result is read.

Next: ``make signoff SIGNOFF_CORES=14`` on this build folder (``eco2`` passes the round's block
on or runs a second round, then the final stage and sign-off), and judge the round's route by
sign-off's routing, DRC and slack.
