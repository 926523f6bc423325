011: make signoff from a clean clone, routed without a marker
==============================================================

``make signoff SIGNOFF_CORES=11`` ran on a fresh clone of commit 1ae60a2 (run 010's flow with
detailed routing allowed iterations 0 to 10), with ``build/`` a link to an empty folder. It
started at 08:36:53 and ended at 13:29:53, a wall time of 4 h 53 min (17,580 s), with exit
status 2 because sign-off failed; every step ran.

The flow's stages, from the logs (``genElapsedTime.py``), 11 threads:

==================  ========  ==========================================================
stage               time      result
==================  ========  ==========================================================
synthesis           2:46
floorplan           2:38      54.0 % after the scan swap
placement           19:56     global 8:28, resize 4:28, detailed 6:39
clock tree          15:22     worst setup +10.3 ps, hold +4.8 ps (placement parasitics)
global route        25:31     no overflow; 812 hold buffers; worst setup -18.13 ps, at the
                              enable of the clock gate _138869_ (as in run 010)
detailed route      2:43:24   violations after iterations 0 to 6: 31,655, 3,752, 2,395, 61,
                              8, 8 and 0; the router then stopped
fill, GDS, report   9:04
total               3:58:41   to GDS, besides the constraint checks between stages
==================  ========  ==========================================================

Placement and the tree repeated run 010 exactly (same slacks, same 812 hold buffers at 11
threads as at 12). The time of each stage includes runs of 4 threads beside it.

Sign-off
--------

``signoff run signoff/chiemsee_pau.toml -j 11`` (inside ``make signoff``, 28 min):

    SIGNOFF FAIL chiemsee_pau (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC, LVS and IR failed only on rows of the pending list under which nothing failed
any more: 0 router violations, 0 DRC markers, 0 shorts and 0 opens, and a static drop of 1.21 %
(8.5 mV, limit 3 %). The list was rewritten from this run: every stale row removed, and one row
for each failing item:

==========  ===========================================================================
check       miss
==========  ===========================================================================
slack       hold in shift at TT -5.4 ps and at FF -10.5 ps, one endpoint:
            scan_in[7] to force_bank[0].pipeline.add_value[13]/SI
clocks      clock pin slew 60.2 ps at TT (limit 60) on 2 of 22,299 pins, both modes
electrical  slew over 320 ps on 124 pins at SS (worst 369 ps at input915/A, behind the hold
            buffer hold24682), 56 at TT and 81 at FF (worst 351 and 364 ps at
            _108519_/B1, one of 79 loads of a BUFx10), both modes
==========  ===========================================================================

Setup passes with +10.4 ps at SS in func; hold in func passes with +0.58 ps at FF. Sign-off's
figures: 103,384 placed cells, 711,439 um of wire, 96.2 mW in the workload, clock skew 94 ps.

Run again on the same build with the new list in place (``signoff run ... --record -j 8``,
29 min beside other runs), sign-off gave::

    SIGNOFF OPEN chiemsee_pau (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to runs/signoff.csv.

Project scripts on the same database, inside ``make signoff``::

    stall      slow   setup       313.3       229  _138785_/ENA
    stall      fast   hold         46.6       229  sequencer.read_last$_SDFFE_PP0N_/D
    broadcast  slow   setup       572.7       902  lane[8].filter.operand_kind[0]$_DFF_P_/D
    broadcast  fast   hold          6.1       902  lane[0].filter.operand_record[53]$_DFF_P_/D
    PATH GROUPS PASS                                       (routed, sign-off's SPEF)
    views: PASS                                            (LEF, three Liberty models, netlists, SPEF, SDC)
    scan_shift: PASS, 16 of 16 chains pass                 (133 s)
    XCHECK PASS                                            (and FAIL, as it must, on the copy without core reset)

Traced on this run's databases
------------------------------

The clock gate ``_138869_`` and its branch. Its 74 registers (``match_queue.head_record``,
``head_index``, ``head_buffer``) lie in two groups 130 um apart, and the tree builder's last
level hung ``head_buffer[1]`` 128 um from its leaf buffer: 130 ps of clock slew at SS on
placement wires. At global route the gate's enable missed by 18.1 ps: the gate is clocked at
209 ps, the register that launches the enable (``head_match[1]``, behind a gate of its own and
three of the tree's delay buffers) at 392 ps. Delaying the gate's clock does not help: the same
registers launch a path to ``dispatch.outstanding[13]`` with only 12.5 ps at the tree stage.

Leaf clock nets. Global routing keeps the nets above the leaves on M4 to M7 but routes a leaf
net on the signal layers: the leaf of ``_076854_`` whose buffer sat 28 um from its 14 registers
ran 23 um of M2 and read 66 ps of clock slew at SS on global-route wires.

Experiments
-----------

On this run's placed database, 4 threads, judged after the tree and at global route:

=============================  ============  ============  ==========  ==========  =========
variant                        setup (grt)   hold (grt)    hold bufs   clock pins  overflow
                                                           (grt)       > 60 ps SS
=============================  ============  ============  ==========  ==========  =========
run 011                        -18.13 ps     +4.77 ps      812         7 / 20      0
tree: 20 um clusters           (tree: +9.8)  (tree: +3.1)              61 / -
leaf repair, steps 1 and 2     +10.95 ps     +4.44 ps      763         0 / 24      0
leaf repair, steps 1 to 3      +9.94 ps      +4.19 ps      1,154       0 / 0       0
=============================  ============  ============  ==========  ==========  =========

Clock pins over 60 ps are counted at SS, after the tree on placement wires and at global route
on its wires. The leaf repair (``flow/scripts/clock_leaves.tcl``, sourced from the tree stage's
POST_CTS_TCL before timing repair) moves a register more than 40 um from its leaf buffer to a
leaf of the same tree and depth within 40 um (9 registers), gives the rest a clock buffer beside
them (12 buffers), and moves a leaf buffer more than 10 um from the middle of its registers
there (161 buffers). The third step costs 391 hold buffers and 1 ps of setup at global route,
and takes the clock pins over 50 ps at SS there from 92 to 11 (worst 55.9 ps); all three steps
join the tree stage. Smaller clusters were rejected. The clock slews of sign-off are at TT, so
these counts at SS only rank the variants. The tree with clusters of at most 20 um and
obstruction-aware buffering (CTS_ARGS) was judged after the tree alone.

ECO round
---------

``flow/scripts/eco.tcl`` (``make eco``, not part of the flow) ran on this run's routed block
at 4 threads. On the extracted wires (OpenRCX with the platform's rules) it read setup +6.2 ps,
hold -5.8 ps and 124 slew misses at SS, the count that sign-off gives. The repair added 47 cells
and resized or moved 9, and 107 nets were to be routed again. Global routing took the change
incrementally, but the detailed route worked through the whole block again: 10 % of its first
iteration in 9 minutes beside the sign-off run, and it was stopped there. Its result is not
known, and the round is not in the flow. Its count of removed cells (108,855) counted the
filler cells; the script now takes its snapshot after removing them.
