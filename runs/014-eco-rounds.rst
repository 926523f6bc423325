014: ECO rounds on run 013's routed block
==========================================

Run 013 left sign-off with setup at -23.0 ps, hold at -5.3 ps at FF on 36 endpoints, and its
ECO round's block short of shapes from an extraction in place. This run reads that round's
results against its inputs, changes the round at each cause found, and runs it again on run
013's route stage block (``5_3_fillcell.odb`` in the clone of run 013, whose stages up to
route have the same input digests at every commit of this run, so ``make`` kept them).

Causes found on run 013's round
-------------------------------

Each figure below comes from an OpenROAD session on run 013's blocks with the round's own
extraction (``5_4_eco_before.spef``, ``5_4_eco_after.spef``), the constraints read as the round
reads them.

**Port budgets.** The SDC chooses, as it is read, the register nearest the mean clock arrival
(``at_mean_arrival``) and counts the input and output budgets from it. The round read the SDC
before the extracted wires, so the register was chosen on wires without parasitics. Read again
after the SPEF, as sign-off reads it::

                              chosen before the SPEF     chosen after it
    route stage block         setup +6.5  hold -16.1     setup +6.5  hold -8.4 (146 endpoints)
    run 013's ECO block       setup -9.7  hold  -5.7     setup -19.5 hold -5.7

Sign-off read -23.0 ps on the ECO block. The round had measured its misses against a
register 10 ps off the mean, and repaired hold at ports where none missed.

**Cells.** The flow's stages set the kit's cells that the flow may not use (DONT_USE_CELLS) in
each session; the round did not, and repaired with every cell. On the port net of
``ret0_data[141]``, whose setup slack it read as about 100 ps, it put a delay cell
(``hold19489``, HB4xp67, 99.5 ps at SS), which made sign-off's worst setup path::

    400.00  780.86 v input external delay
     99.48  885.21 v hold19489/Y (HB4xp67_ASAP7_75t_L)
     ...
            -19.50   slack (VIOLATED)

**Clock nets.** The round routed again the nets of every cell within 1 um of an edited one,
and hold buffers stand beside their flops, so 2,032 of the block's 3,493 clock nets lost their
wires (counted on ``5_4_eco_placed.odb``). Over the 30,805 endpoints with less than 40 ps of
hold slack, hold after the round minus hold before it::

    1st percentile -7.41 ps, 5th -5.05 ps, median -0.05 ps, worst -40.72 ps

33 of the 36 endpoints that missed after the round had read 2 ps or more before it, so the
round's own route, not its repair, made most of the misses.

First change and its run (commit 988a811)
-----------------------------------------

The round read the SDC again after each SPEF, set the flow's cells, repaired hold to 4 ps
in two passes (delay cells only where 110 ps of setup slack remain, then buffers where 30 ps
remain; the repair checks a cell's delay against the setup slack at one corner, and a delay
cell is about three times slower at SS than at FF), kept the neighbours' clock nets, and took
neighbours only from the edited cell's row and the rows touching it. On run 013's route stage
block, ``make signoff SIGNOFF_CORES=14`` ran the round, the final stage and sign-off::

    [INFO FLW-0980] before   setup      6.5 ps  hold   -8.4 ps  hold misses 146  slew misses 0  capacitance misses 0
    [INFO RSZ-0046] Found 1153 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 960 hold buffers.
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0980] cells: 1005 new, 3 resized or moved, 0 removed, 9350 neighbours; 17223 nets to route again
    [INFO FLW-0980] held as special wires: 66827 nets, 1155847 shapes
    [INFO DRT-0199]   Number of violations = 3.          (iterations 6 to 10)
    [INFO DRT-0267] cpu time = 03:24:40, elapsed time = 00:18:13, memory = 29568.46 (MB), peak = 34103.98 (MB)
    [INFO FLW-0980] after   setup     -1.3 ps  hold   -1.5 ps  hold misses 3  slew misses 0  capacitance misses 0

The detailed route took 18 minutes instead of 44, and the neighbours' clock nets kept their wires
again. Sign-off::

    SIGNOFF FAIL chiemsee_pau (not signed off): 24 passed; failed: drc, lvs; open: routing, slack, record
    fail setup/func/SS: -0.00126 ns (at least 0), dispatch.outstanding[1]$_SDFF_PP0_/QN to force_bank[0].queue.entries[1][407]$_DFF_P_/D; 1 of 42542 endpoints miss
    fail hold/func/FF: -0.000711 ns (at least 0), return1.combine_fx[15]$_DFF_P_/QN to force_bank[1].queue.entries[3][417]$_DFF_P_/D; 3 of 42506 endpoints miss
    fail rule/M2.S.6: 2 ... fail rule/M4.S.2: 39 ...
    fail rules/Lef58EolKeepOut/M4: 282 in .../routing/violations.txt: _000185_ and net13193 at 39.755 139.920 um, ...

Setup and hold now read at sign-off within 1 ps of the round's last measure (-1.3 against
-1.3 ps, -1.5 against -0.7 ps), the GDS holds every shape of the database (the gds/wires items
of DRC and LVS pass), and slew, electrical, power, IR drop, the path groups and the scan shift
of all 16 chains pass. Routing did not: sign-off's check found 954 markers where the router
had reported 3. Against the nets that the round routed again (the 17,223 without wires in the
placed block), 904 markers lie between a routed net and a held one, 50 between two held nets
(all on M4 and M5), and none between two routed nets. The router took the held nets' shapes
as fixed special wires and did not apply corner spacing and end-of-line rules against them.

The holding had answered a first-iteration storm of about one violation for each via on run
012's block, which the round had extracted in place before routing; run 013 showed that an
extraction in place alone breaks the shapes. The round now leaves the other nets as they
are, so that the router reads them as the route stage leaves them and checks every net
against every other.

Second change (commit d8295bd): the other nets as ordinary wires
-----------------------------------------------------------------

- the router routes the changed nets among the other nets' wires, as the route stage does;
- the nets named in the router's last violations, if any, are routed again (twice at most);
- rounds repeat, up to three, while the extracted block reads hold under 1 ps or setup under
  2 ps; each aims at 4 ps of hold and 5 ps of setup.

A dry run with the router replaced by a stub, on the same block, went through a round, its
clean-up and into a second round's route. The real round (``make eco NUM_CORES=10`` on run
013's route stage block) repaired as before (1,005 new cells, 17,223 nets to route) and the
router read the other nets as routed, so that its first iterations routed only the nets
without wires::

    [INFO DRT-0199]   Number of violations = 29151.       (iteration 0, 21 min)
        Completing 90% with 8453 violations.             (iteration 1, 31 min)
    [ERROR DRT-1231] Pin lane\[5\].filter.lane_buffer\[0\].stored_record\[55\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin force_bank\[1\].queue.entries\[0\]\[293\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 335 DRT-1231

It stopped in its third iteration after 1 h 20 min, with nothing written. Why the two D pins
lost their access points was not traced; the known remedy, routing those pins' nets again
from the start, costs another route of that length, which this session did not have.

Third change (commit cae56e3): the other nets held again
--------------------------------------------------------

The rounds hold the other nets as special wires again, as in the first change, and keep each
held net's guides (saved before the route and restored after it), so that a net held in one
route can be routed in the next: the clean-up and a second round. Sign-off's check still sees
the markers that the router does not see against held wires; that class stays open.

Reproducibility
---------------

A clean clone of commit 988a811 (``make cts``, then ``make route``, 10 threads) gave the same
database digests as run 013's clone at every stage up to global route (``sha1sum .odb`` in the
logs: synthesis 14170992..., floorplan e55d5e62..., placement 300808c8..., tree 99d4bd41...,
global route 03eefbb2...). Its detailed route was stopped at 60 % of the first iteration to
free the memory for the round.

The third change ran on the same block (``make eco NUM_CORES=14``). Its first round routed as
the first change did and ended with the same 3 violations; the clean-up's route of their two
nets then stopped::

    [INFO FLW-0980] round 1, clean-up 1: the router's last violations name 2 nets, routed again
    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

The flow therefore runs one round without the clean-up (``::cleanups 0``, one round), which is
the first change's route with the guides kept, until the clean-up and a second round have run
on a routed block. The sign-off figures of this run are those of the first change's block.

Where the run stands
--------------------

==========================  =====================  ======================================
item                        run 013                run 014 (commit 988a811's round)
==========================  =====================  ======================================
setup at SS                 -23.0 ps, 18 ends      -1.3 ps, 1 endpoint
hold at FF                  -5.3 ps, 36 ends       -0.7 ps, 3 endpoints
routing markers             about 24,000           954
DRC                         20,531 V1 and more     2 M2.S.6, 39 M4.S.2
GDS against the database    157 shapes missing     complete
ECO detailed route          44 min                 18 min
==========================  =====================  ======================================

Not done in this run: the clean-up and second round on a routed block, the cause of the
DRT-1231 stop, a clean-clone run of the last commit, and ``signoff run --record``.
