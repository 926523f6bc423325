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
