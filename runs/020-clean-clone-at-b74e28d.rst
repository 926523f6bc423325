020: ``make signoff`` from a clean clone at commit b74e28d
=========================================================

A fresh clone of the repository at commit b74e28d, with ``build/`` a link to an empty folder,
runs ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` from 02:52 UTC. Commit b74e28d differs from
run 019's commit 03713e3 in ``runs/`` alone: run 019's record and ``runs/signoff.csv``, which
``signoff run --record`` wrote from run 019's block. No stage's input differs, so the stages
are expected to repeat run 019's figures, as run 019 repeated run 018's; the record check then
compares the run against figures of the same block.

This record is written while the run goes on and says what had ended when it was written.
