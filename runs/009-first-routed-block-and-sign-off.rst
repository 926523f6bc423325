009: first routed block and the full sign-off run
=================================================

The placed and tree database of run 008 (commit 3b3c77a, the RTL of e2c24a6) was routed again
from its global route, with the router held to two iterations so that a routed database,
GDS and sign-off run existed in the session. The stages ran by hand with the flow's own
targets and NUM_CORES=14::

    make -f $FLOW_HOME/Makefile ... DETAILED_ROUTE_END_ITERATION=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    make -f $FLOW_HOME/Makefile ... do-finish do-gds

Routing took 63 min and stopped with the markers of run 008's iteration 1, exactly
(5,775; the router gives the same result at 8 and 14 threads). Finishing and the GDS took
7 min. The flow's final report read setup +0.65 ps.

``signoff run signoff/chiemsee_pau.toml --record -j 14`` took 18 min and failed:

    SIGNOFF FAIL chiemsee_pau (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed, in both modes at SS, TT and FF where they apply: lock, design, bench, coverage,
mutants, gatesim, size, structure, crossings, equiv, rtl, placement, macros, grid, power,
parasitics, corners, sdc, constrained, exceptions, goals. The port registers lie within the
clocks check's window at every corner. Every failing item is a row of signoff/pending:

==========  ===========================================================================
check       miss
==========  ===========================================================================
routing     28 router rules (1,434 M2 end-of-line keep-out, 801 M3 spacing, 187 M2
            shorts and smaller counts) and 392 shorts in the wire trace
drc         8 rules on M4 to M6 and V3 to V5, 177 markers in the 68 windows checked
lvs         203 shorts, VDD and VSS among them
slack       hold -2.5 ps at FF on 5 scan links (func) and 6 (shift)
clocks      clock pin slew 72.2 ps at TT on 10 of 22,299 pins (limit 60)
electrical  slew at SS on 7 pins, worst 395 ps at input848/A (limit 320)
ir          static drop 5.25 % on VDD and 6.18 % on VSS at the east force macros (limit 3)
==========  ===========================================================================

The first three come from the unfinished routing. Setup passes with 0.65 ps to spare at SS.
Run again with these rows in place (19 min), sign-off gave::

    SIGNOFF OPEN chiemsee_pau (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The figures matched the recorded ones, so the record check passed.

Project scripts on the same database::

    scan_shift: PASS, 16 of 16 chains pass                 (111 s)
    stall      slow   setup       295.5       229  _138784_/ENA
    stall      fast   hold         48.8       229  sequencer.read_info[17]$_SDFFE_PP0N_/D
    broadcast  slow   setup       541.8       902  lane[8].filter.operand_kind[1]$_DFF_P_/D
    broadcast  fast   hold          6.0       902  lane[0].filter.operand_atom_valid$_DFF_P_/D
    PATH GROUPS PASS                                       (sign-off's SPEF, 86 s)
    views: PASS                                            (LEF, three Liberty models, netlists, SPEF, SDC; 3 min 37 s)
    XCHECK PASS

=====================  =========  =========  ===================
figure                 007 (cts)  008 (grt)  009 (sign-off)
=====================  =========  =========  ===================
setup, SS (ps)         +9.0       +9.2       +0.65
hold, FF (ps)          +1.4       +4.7       -2.5
instances              101,631    107,570    107,570
cell area (um2)        16,936                17,008
wire length (um)                  904,886    714,050
power (mW)                                   96.2
=====================  =========  =========  ===================

Not done: detailed routing to zero markers, the repair of hold, slew and clock slew on the
extracted design, and a stronger macro grid. The numbers before sign-off are the flow's,
with placement or global-route parasitics.
