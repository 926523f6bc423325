020: ``make signoff`` from a clean clone at commit b74e28d
=========================================================

A fresh clone of the repository at commit b74e28d, with ``build/`` a link to an empty folder,
runs ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` from 02:52 UTC. Commit b74e28d differs from
run 019's commit 03713e3 in ``runs/`` alone: run 019's record and ``runs/signoff.csv``, which
``signoff run --record`` wrote from run 019's block. No stage's input differs, so the stages
are expected to repeat run 019's figures, as run 019 repeated run 018's; the record check then
compares the run against figures of the same block.

This record is written while the run goes on and says what had ended when it was written.

Stages
------

Times from the stage logs, 14 threads, nothing else running beside it.

==========================  ==========  ======================================================
stage                       time        result
==========================  ==========  ======================================================
synthesis                   1 min 51 s  Yosys step; 75,350 cells as in run 019
floorplan                   1 min 27 s  first step; as in run 019
place                       11 min 36 s global placement 5 min 16 s, sizing 2 min 47 s,
                                        legalisation 3 min 32 s
tree                        7 min 45 s  166 clock gates with 333 copies; 1,295 hold buffers;
                                        scan links across leaves 18,497 before, 4,503 after;
                                        setup +9.1 ps, hold +0.9 ps (placement estimates)
global route                16 min 8 s  888,664 um; setup +10.1 ps, hold +0.8 ps
==========================  ==========  ======================================================

Up to global route every figure equals run 019's. Detailed routing started at 03:40 UTC; in
run 019 it took 2 h 10 min.

At 04:51 UTC detailed routing had ended its first iteration with 31,412 violations, as in run
019 (29 min 3 s here, 27 min 8 s there), and was in its second.

Detailed routing ended with 0 violations after 2 h 33 min (run 019: 2 h 10 min, the same
counts after every iteration). The ECO round then printed the same lines as run 019's (hold
-10.0 ps before, 499 Vt swaps, hold +1.7 ps, setup +12.8 ps on its extraction, no second
round), and the final stage was writing its report at 06:26 UTC.
