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

Sign-off
--------

The lines that ``signoff run`` printed, as they stand in the run's log (taken into this
record when the verdict was printed, at 06:51 UTC)::

    signoff 1.6d: chiemsee_pau (block, asap7); logs in /var/cache/chiemsee-pau/clean-020/signoff/chiemsee_pau
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  bench        15 of 15 items passed, 94 s
    PASS  crossings    5 of 5 items passed, 119 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 147 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 280 s
    PASS  electrical   13 of 13 items passed, 281 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 288 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 294 s
            note: paths that touch fakeram7_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  lvs          7 of 7 items passed, 375 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  mutants      2 of 2 items passed, 739 s
            note: survivor 15 (all): rtl/force_ram.sv:11: force_bank[2].pipeline.sum_valid stuck at 1 at pin wen_in of force_bank[2].pipeline.upper_ram.macro
            note: survivor 102 (control): rtl/pau_force_bank.sv:145: force_bank[3].pipeline.add_valid stuck at 1 as the condition of 'if (add_valid) begin', in the logic of force_bank[3].pipeline.sum_value
    PASS  power        4 of 4 items passed, 745 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      22 of 22 items passed, 759 s
    PASS  drc          3 of 3 items passed, 777 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
            note: 74359 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 822 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 10 of 64238 compare points rest on 20000 random cycles (import_unit.accept_remaining[3], import_unit.accept_remaining[4], import_unit.accept_remaining[5] and 7 more)
    PASS  ir           2 of 2 items passed, 878 s
            note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 18 pin shapes on M9
    PASS  routing      6 of 6 items passed, 993 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 1160 s
    PASS  constrained  19 of 19 items passed, 1161 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  clocks       16 of 16 items passed, 1161 s
    PASS  sdc          21 of 21 items passed, 1162 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stencil_cycles=2240 synth_cells=75340 die_area_um2=30186 core_area_um2=29437 cell_area_um2=14689 wire_length_um=7.0866e+05 power_mw=94.036 period_ns=1 setup_slack_ns=0.012818 hold_slack_ns=0.001572 timed_endpoints=86688 exceptions=14 excepted_endpoints=576 max_delays_ns=1
    SIGNOFF PASS chiemsee_pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
