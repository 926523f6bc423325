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
detailed route      1:54:30 (iteration 0:     ROUTE_TIME (iteration 0: 37:58,
                    22 min)                   iteration 1: about 50 min)
==================  ========================  ==========================

