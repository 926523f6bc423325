013: fanout limit, 1 ps hold margin and the ECO round in the chain, from a clean clone
=====================================================================================

Three changes from run 012's misses went into the flow (commit a30e9ca), and the ECO round's
detailed route was changed once more before the round ran (commit a464999):

- the placement repair splits nets of more than 32 loads (``flow/scripts/place_fanout.tcl``);
- the tree and route stages keep 1 ps of hold margin instead of 5, with the chains ordered leaf
  by leaf after the tree (in the flow since commit 46924b5);
- the ECO round on the extracted block runs between route and final, repairs slew once more
  after its hold repair, and holds the wires of the nets that it leaves alone as special wires
  while it routes the ones that it changed.

``make signoff SIGNOFF_CORES=10`` ran on a fresh clone of a30e9ca with ``build/`` a link to an
empty folder, from 21:52. Before the route stage ended, the clone was moved on to commit
a464999, and after each failed ECO attempt to the next commit, each of which changes only the
ECO script among the flow's inputs (and the Makefile's constraint checks, which no stamp
covers), so the stages up to route kept their stamps and each ``make signoff`` restarted at
the ECO stage, the later ones at 14 threads.

Hold margin from the measured difference
----------------------------------------

The flow's hold slack and sign-off's were compared endpoint by endpoint on run 012's block at
FF: the flow's from the tree stage's database with placement parasitics at the fast corner, as
its hold repair saw them, and sign-off's from its per-endpoint figures (sta.tsv of func at FF).
29,373 endpoints with a flow slack under 40 ps matched. Sign-off minus flow, in ps:

=====================  ==========  =====  =====  ======  ==================
flow slack (ps)        endpoints   p1     p5     median  sign-off under 2 ps
=====================  ==========  =====  =====  ======  ==================
0 to 5                 20          -1.5   -1.0   +8.9    0
5 to 6                 995         -2.4   -1.5   +1.3    2
6 to 8                 1,343       -4.6   -2.3   +0.4    11
8 to 12                2,479       -6.6   -4.8   -0.1    6
12 to 20               5,824       -7.8   -4.6   -0.1    1
20 to 40               18,712      -10.8  -6.2   +0.2    0
=====================  ==========  =====  =====  ======  ==================

The two agree at the median, and the spread grows with the slack. Near the margin, where nearly
all endpoints are scan links within one leaf, 1 % of endpoints read 2.4 ps worse at sign-off.
The worst difference is 25.6 ps, and the miss of run 012 (the link into
force_bank[3].pipeline.written_value[63]) read 11.9 ps in the flow and -4.0 ps at sign-off. No
margin that leaves the same-leaf links unbuffered covers such outliers, so the margin was set
to 1 ps and the ECO round, whose extraction matches sign-off's, repairs what misses.

Slew of the bank read selects
-----------------------------

In run 012, place11729 (BUFx10) drove 109 loads (55 OA211x2 and 54 NAND2x1) within 14 x 12 um.
With sign-off's parasitics at SS::

    place11729/Y   slew  91.0 ps  (94.4 fF: 79.0 fF of pins, 15.4 fF of wire)
    _085014_/A2    slew 352.8 ps  wire delay 116.4 ps

The slew at the driver is low and the wire degrades it, so the estimate of the net's routed
tree is what failed. TT reads the loads as slow as SS (368 ps against 369 ps) and FF slower
(387 ps), although their cells are faster, because the input capacitance of the loads rises
with the corner: NAND2x1's B pin is 0.955 fF
at SS, 1.025 fF at TT and 1.130 fF at FF, and 79 of the net's 94 fF are pins. The fanout limit
now splits such nets before legalization::

    [INFO RSZ-0035] Found 722 fanout violations.
    [INFO RSZ-0038] Inserted 1154 buffers in 733 nets.

Flow
----

The flow's stages, from the logs and the files' times, at 10 threads:

==================  ========  ==========================================================
stage               time      result
==================  ========  ==========================================================
synthesis           2:26      75,350 cells, as in run 012
floorplan           3:09      with the three constraint checks
placement           14:18     global 5:12, resize 2:38 (722 nets over 32 loads, 1,154
                              buffers), detailed 3:19, then the constraint checks
clock tree          9:14      scan links across leaves 18,469 of 20,795 before the reorder,
                              4,529 after; 3,048 hold endpoints, 2,483 hold buffers; worst
                              setup +10.4 ps, hold +0.3 ps (placement parasitics)
global route        15:31     no overflow, 884,984 um; 433 slew misses repaired with 667
                              buffers, 300 hold endpoints with 308 buffers, then 4 slew
                              misses with 7 buffers; worst setup +10.1 ps, hold +0.7 ps
detailed route      1:54:30   violations after iterations 0 to 7: 29,351, 3,663, 2,617, 91,
                              10, 8, 8 and 0; 702,412 um
==================  ========  ==========================================================

Against run 012, the block after global route went from 92,972 to 83,475 cells (tap cells
and macros aside). The hold buffers fell from 9,601 to 2,791, and the fanout limit and the
slew repair at global route added about 1,800 buffers. Detailed routing took 1 h 54 min instead of 2 h 36 min, and its first iteration 22 min instead
of 32, with about the same number of violations (29,351 against 28,606), still mostly
end-of-line and recheck markers on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             37      0   5480      0   3910      0   1450      0    396      0     56      0      4
    Short                0      1   1370     57    596     42    759     65    351     10    144      2      2
    eolKeepOut           0      0   6174      0    696      0   1208      0    183      0     45      0      0

ECO round
---------

The round extracted the routed block and measured it at both corners with its margins (hold
2 ps, setup 0)::

    [INFO FLW-0980] before  setup      6.5 ps  hold  -16.1 ps  hold misses 257  slew misses 0  capacitance misses 0
    [INFO FLW-0980] cells: 581 new, 4 resized or moved, 0 removed, 16707 neighbours; 21762 nets to route again
    [INFO FLW-0980] held as special wires: 61864 nets, 990211 shapes

No pin exceeds the slew limit on the extracted block, so the fanout limit cleared run 012's slew
class at its cause. Hold misses at 257 endpoints, by up to 16.1 ps, which the 1 ps margin left
to the round.

The first attempt (commit a464999) routed the 21,762 nets around the held wires and converged::

    [INFO DRT-0199]   Number of violations = 21258.     (iteration 0, 15 min)
    [INFO DRT-0199]   Number of violations = 3950.
    [INFO DRT-0199]   Number of violations = 2844.
    [INFO DRT-0199]   Number of violations = 104.
    ...
    [INFO DRT-0199]   Number of violations = 0.        (iteration 7)
    [INFO DRT-0198] Complete detail routing.

and then crashed while it wrote the access points back into the database, so nothing was
written::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The first trial of the held wires, on run 012's block beside this run, had been stopped at a
memory limit at 10 % of the first iteration.

The second attempt (commit 2d7df7b) computed the access points of every pin before the held
nets were made special, as the route stage does before global routing, and routed with
-no_pin_access. That pin access wrote its points without a fault, but the router, reusing them
for every net, reported::

    Completing 50% with 561318 violations.
    Completing 60% with 918220 violations.

and was stopped. The third attempt (commit 1ceebe4) lets the router compute its own access
points, as the first did, and clears the stored ones of the held nets' pins beforehand, since
those nets, special during the route, are what the round has and the route stage has not.

The third attempt routed as the first, faster at 14 threads, and wrote its result without a
fault::

    [INFO DRT-0267] cpu time = 08:49:15, elapsed time = 00:43:04, memory = 30043.68 (MB), peak = 36467.29 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR FLW-0981] _000000_ lost its wires in the ECO round

but the router's write-back had destroyed the wires of the held nets, which the round's own
check caught before anything was written. The fourth attempt (commit f796dfe) detaches each
held net's wire from its net for the route and attaches it again afterwards. It ran from 03:07
to 03:59 at 14 threads (detailed route 44 min) and wrote its block::

    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0038] Inserted 43 buffers in 31 nets.
    [INFO RSZ-0046] Found 635 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 538 hold buffers.
    [INFO RSZ-0098] No setup violations found
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0980] after   setup     -9.7 ps  hold   -5.7 ps  hold misses 36  slew misses 0  capacitance misses 0

The held wires came back on every net, and the changed nets routed clean. The round's repair
saw no setup miss on its estimate of the new wires, yet once routed and extracted setup reads
-9.7 ps, and hold still misses at 36 endpoints by up to 5.7 ps. The 581 new cells and the
16,707 cells within 1 um of an edited one made 21,762 nets to route again, and those nets were
routed around the held wires rather than as before.

=================================  =======================  ========================
figure                             run 012                  run 013 (before the ECO)
=================================  =======================  ========================
hold endpoints at the tree         14,704                   3,048
hold buffers, tree and route       9,601                    2,791
cells after global route           92,972                   83,475
setup after global route           +10.6 ps                 +10.1 ps
hold after global route            +4.7 ps                  +0.7 ps
detailed route                     2:36:25                  1:54:30
slew misses, extracted (ECO)       106                      0
hold misses, extracted (ECO)       9 (worst -5.7 ps)        257 (worst -16.1 ps)
setup, extracted (ECO)             +3.2 ps                  +6.5 ps
=================================  =======================  ========================

Sign-off
--------

``make signoff`` went on to the final stage (fill, report and GDS, 6 min), the target checks and
``signoff run signoff/chiemsee_pau.toml -j 14`` (21 min)::

    SIGNOFF FAIL chiemsee_pau (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Electrical failed only on the slew rows of run 012, under which nothing fails any more: no pin
of the block exceeds the slew limit at any corner, so the fanout limit closed that class. Hold
at SS and TT passes in both modes. What fails::

    fail setup/func/SS: -0.022983 ns (at least 0), ret0_data[141] to return0.base_fy[7]$_SDFF_PN0_/D; 18 of 42542 endpoints miss, by 0.3715 ns in all
    fail hold/func/FF: -0.005334 ns (at least 0), return1.combine_fx[15]$_DFF_P_/QN to force_bank[1].queue.entries[3][417]$_DFF_P_/D; 36 of 42506 endpoints miss, by 0.05287 ns in all
    fail rules/Min_Area/M2: 18788 in .../routing/violations.txt: _000033_ at 31.077 35.991 um, ...
    fail rules/Corner_Spacing/M3: 4928 in .../routing/violations.txt: _000001_ and _000031_ at 47.259 4.023 um, ...
    fail rule/V1.M2.EN.2: 20531 of 'enclosure of V1 by M2 on one side : 5nm' at (122.23, 38.53) in chiemsee_pau, ...
    fail gds/wires: 157 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 15.075 um, ...

The round had measured hold at the same 36 endpoints (-5.7 ps) after its route, and setup at
-9.7 ps, 13 ps better than sign-off reads it. The
routing, DRC and LVS misses are new: run 012's block and this run's route stage had none. They
lie all over the die and on nets that the round did not route (minimum area on M2 across the
block, V1 enclosures mostly in its south-east quarter), so the held nets came back short of
shapes, although each got its own wire object back. The router's own check had passed, and
during the route those nets were special wires made from the shapes that the wire iterator
gives. Which shapes were lost was not traced, but one lead was found. The round extracts the
block in place, and OpenRCX orders every net's wire as it does so: on this run's routed block,
extract_parasitics turned _000033_, a held net with minimum-area markers, from an unordered wire
of 97 shapes into an ordered one of 100, its segments split in two where they meet::

    before: 97 ordered 0 75 ordered 0
    after: 100 ordered 1 78 ordered 1

The round therefore copied ordered wires into the special wires and wrote ordered wires back,
for every net of the block. To tell the two apart, sign-off's routing check alone
(``signoff run ... --only routing``, 6 threads each, side by side) was run on two copies of this
run's route stage block (5_3_fillcell.odb): one as routed, and one after only
``extract_parasitics`` in place and ``write_db``::

    as routed:              FAIL  routing  6 of 7 items passed   (only the stale pending row fails)
    extracted in place:     OPEN  routing  5 of 19 items passed
        fail rules/Min_Area/M2: 19016 ...
        fail rules/Corner_Spacing/M3: 5196 ...
        fail rules/Corner_Spacing/M4: 2962 ...

The block as routed is clean, and extraction in place alone gives the markers of the ECO
block, with the same nets and places (_000033_ at 31.077 35.991 um, _000010_ and _000018_ at
46.287 6.957 um). The held wires and the router are not the cause: the round's own extraction
is. The round now extracts in a session of its own, on the route stage's block before and on
its written block after, and reads the SPEF (commit 42ccf1b, with this paragraph). A trial of
that session on this run's block read the same slacks as the round's in-place extraction (hold
-16.1 ps, setup +6.5 ps) and left the wires unordered. The round has not run again with it. The list in signoff/pending was rewritten from this
run: the stale hold and slew rows removed, and a row for each failing item.

The path groups on the routed block with sign-off's parasitics::

    stall      slow   setup       368.6       211  sequencer.pair[3]$_SDFFE_PP0P_/D
    stall      fast   hold         32.5       211  position_bank[1].ram.memory/ce_in
    broadcast  slow   setup       525.2       656  lane[0].filter.operand_kind[1]$_DFF_P_/D
    broadcast  fast   hold          3.2       656  lane[2].filter.operand_record[4]$_DFF_P_/D
    PATH GROUPS PASS

The clock tree report (insertion delay of the register clock pins, in ps)::

    core_clk SS     register   20689      349.6      383.7      423.1      73.5
    core_clk TT     register   20689      259.5      284.9      313.6      54.1
    core_clk FF     register   20689      207.4      229.5      253.9      46.5
    leaf reach SS  20811 register clock pins, farthest 39.9 um from its driver, 0 beyond 40 um

The register skew of core_clk is 73.5 ps at SS (105.2 ps in run 012), within the 100 ps that the
clocking plan aims at, and no register lies beyond the plan's 40 um from its leaf buffer.

The rest of ``make signoff`` passed on this block, which ended with status 1 because sign-off
failed::

    views: PASS
    views read-back: PASS
    scan_shift: PASS, 16 of 16 chains pass
    XCHECK PASS

==========================  ================  ====================
figure (sign-off)           run 012           run 013
==========================  ================  ====================
setup, SS (ps)              +21.0             -23.0 (18 endpoints)
hold, worst (ps)            -4.0 (FF, 5)      -5.3 (FF, 36)
hold at SS and TT           -1.3, -0.6        +8.9, +2.2
slew misses, SS             106               0
routing, DRC, LVS           pass              fail (ECO round)
placed cells                92,972            84,056
wire (um)                   652,656           705,873
power (mW)                  92.2              92.1
static drop                 1.16 %            1.16 %
clock skew, SS (ps)         105.2             73.5
==========================  ================  ====================

Not done
--------

Run 012's block stays the best routed database: it passes routing, DRC and LVS. The ECO round
with its extraction in a separate session has not run, and a second ECO round, on the 36 hold
misses and the setup that the first one left, was not tried. Nor was the other course, the round's changes
routed with every other net's wire destroyed and its guides kept, which takes about as long as
the route stage. The clock gates are not cloned
beside their registers. The markers of the router's first iteration were not kept, so where
they lie was not read. CI was timed after this run, from a clean clone of commit 42ccf1b: it passed in 19 min 29 s (1,169 s). The per-endpoint comparison of hold was made
with scripts outside the repository, on run 012's databases and sign-off's sta.tsv of func at
FF; TT, SS and the shift mode were not compared.
