017: the ECO round's route to its end, and sign-off of its block
================================================================

The build folder of run 016 held every stage up to route with its stamps (the stages of run
013's inputs, rebuilt at commit 58c3482). ``make signoff SIGNOFF_CORES=14`` at commit a0c9fb1
found them up to date and ran the ECO round (``eco``, ``flow/scripts/eco.tcl`` of commit
340d0b5), the second-round stage (``eco2``), the final stage and the sign-off chain. Nothing of
the repository changed while it ran; this record, ``signoff/pending`` and ``runs/`` were written
after it.

The ECO round
-------------

The round repeated run 016's repair exactly (``build/chiemsee_pau/eco.txt``)::

    before   setup      6.5 ps  hold   -8.4 ps  hold misses 146  slew misses 0  capacitance misses 0
    round 1: cells 1918 new, 4 resized or moved, 0 removed; 3812 nets with new guides
    route of every signal net from its guides: 84963 nets
    round 1  setup     15.9 ps  hold    4.6 ps  hold misses 0  slew misses 0  capacitance misses 0

Its route of all 84,963 signal nets gave the same violations as run 016's after the first two
iterations and ended with none (``5_4_eco_1.log``)::

    [INFO DRT-0199]   Number of violations = 29441.    (iteration 0, 40 min 39 s)
    [INFO DRT-0199]   Number of violations = 3855.     (iteration 1, 55 min 32 s)
    [INFO DRT-0199]   Number of violations = 2579.     (iteration 2, 40 min 45 s)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 35:34:04, elapsed time = 02:46:56, memory = 33482.64 (MB), peak = 39256.15 (MB)

On the extracted block the round read setup +15.9 ps and hold +4.6 ps, above the floors of 2
and 1 ps, so it wrote no ``5_4_eco_more``; ``eco2`` printed "round 1 left nothing to repair: no
second round" and passed the block on. The round took 2 h 47 min of route and about 55 min in
all before and after it (repair, placement, incremental global route, fill, two extractions).

Sign-off
--------

``signoff run`` of ``make signoff`` (14 cores) passed every check of the block and failed only
on the pending rows that no longer had a miss under them ("nothing fails under the pending row
...: remove the row") for routing, DRC and three slack items, with the record item open on the
row that held cell area and wire length. The rows were removed (``signoff/pending`` is empty)
and ``signoff run signoff/chiemsee_pau.toml --record -j 14`` then ran on the same block; its
verdict is given under Record run below. Figures of the first run (``report.json``):

==============================  ===========================================================
figure                          run 017
==============================  ===========================================================
setup, func                     +15.9 ps SS, +182.5 ps TT, +262.5 ps FF
hold, func and shift            +19.0 ps SS, +11.5 ps TT, +3.5 ps FF
setup, shift                    +396.3 ps SS
router violations, DRC          0, 0 (73,494 markers of the kit's stock deck, which sign-off
                                does not count)
LVS                             pass (metal and vias traced to the cells' pins)
placed cells                    85,393 (cell area 14,861 um2, 59.7 % of the core)
wire                            703,588 um, 1,006,773 vias
clock                           latency 345.6 ps, skew 68.5 ps, slew 32.9 ps (SS);
                                port skew 27.0 ps
power                           92.1 mW in the workload (72.8 mW of it the macros' views)
static IR drop                  1.16 % (8.1 mV)
bench, coverage, mutants        2,240 cycles; lines 99.75 %, branches 99.73 %; mutants
                                96.7 % and 95.0 % (control)
==============================  ===========================================================

The rest of ``make signoff`` on this block::

    PATH GROUPS PASS   (routed, sign-off's SPEF)
        stall      slow   setup       365.2       211  sequencer.pair[3]$_SDFFE_PP0P_/D
        stall      fast   hold         38.5       211  position_bank[1].ram.memory/ce_in
        broadcast  slow   setup       525.7       656  lane[0].filter.operand_kind[1]$_DFF_P_/D
        broadcast  fast   hold          7.8       656  lane[2].filter.operand_record[24]$_DFF_P_/D
    core_clk SS     register   20689      337.3      370.3      410.5      73.2
    core_clk TT     register   20689      250.7      274.9      303.7      52.9
    core_clk FF     register   20689      200.1      221.1      245.5      45.4
    leaf reach SS  20811 register clock pins, farthest 39.9 um from its driver, 0 beyond 40 um
    views: PASS
    views read-back: PASS
    scan_shift: PASS, 16 of 16 chains pass
    XCHECK PASS

The make ended with status 1 because of the stale pending rows.

Record run
----------

With ``signoff/pending`` empty, ``signoff run signoff/chiemsee_pau.toml --record -j 14`` on the
same block and build folder wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS chiemsee_pau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the block's first SIGNOFF PASS. It is not yet the clean-clone run that the closure asks
for: the stages up to route were built in run 016 at commit 58c3482 and the ECO round, the final
stage and sign-off here at commit a0c9fb1, whose inputs of those stages are the same, in one
build folder across two sessions. From a clean clone on this machine the chain takes about
9 hours (route stage 3 h 20 min, ECO round about 3 h 40 min), longer than one session.

Measurements beside the run
---------------------------

These ran on the build folder's databases with scripts outside the repository, each in one
OpenROAD session of the flow's setup (slow and fast corners loaded), while the final stage and
sign-off ran. They decide the next build and are not sign-off figures.

Hold, global route against the routed block. Per endpoint, the hold slack of the route stage's
global-route block (``5_1_grt.odb``, global-route parasitics) and of its routed block
(``5_3_fillcell.odb`` with the round's own extraction, ``5_4_eco_before_1.spef``) differ by
-1.2 ps at the median of the endpoints near the margin (-5 to 15 ps at global route, 6,038
endpoints), -4.0 ps at the 5th percentile, -6.1 ps at the 1st and -10.4 ps at the 0.05th. The
routed block clocks the registers 16.5 ps earlier at FF at the median (10.6 to 23.8 ps between
the 1st and 99th percentiles), so most of the shift is the clock's: the worst endpoints are the
write address and data pins of force bank 2's macros, whose launching flops gained up to 10 ps
more than the macros' clock pins. Of the 2,194 endpoints under 7 ps after the route, 1,373 are
scan inputs (SI). A hold margin at global route would leave such a tail however large it is:
at 6 ps, counting the shifts as they fell, 28 endpoints would still read under 0 ps after the
route.

Vt swaps in place of new cells. A script that gives each cell on a hold path under 3 ps the next
slower threshold-voltage flavor of the same cell (SLVT to LVT, LVT to RVT), where every pin of
the cell keeps 3 ps of setup and had 15 ps before, was run on the route stage's block with
run 016's extraction and the RVT views read into the session. The flavors of an ASAP7 cell
share footprint and pins, so no wire changes::

    TRIAL before   setup      6.5 ps  hold   -8.4 ps  hold misses 146
    TRIAL hold swaps, pass 1: 816 paths under 3.0 ps, 756 cells swapped
    TRIAL hold swaps, pass 2: 59 paths under 3.0 ps, 56 cells swapped
    TRIAL hold swaps, pass 3: 8 paths under 3.0 ps, 6 cells swapped
    TRIAL hold swaps, pass 4: 2 paths under 3.0 ps, 0 cells swapped
    TRIAL hold swaps: 818 cells, 0 refused
    TRIAL   560 x SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    TRIAL   120 x INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R
    TRIAL   69 x BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
    TRIAL   21 x HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_R
    TRIAL after hold swaps setup      6.7 ps  hold    1.9 ps  hold misses 0

In one session of about 10 minutes the swaps took the block that the round repaired with 1,918
new cells and a route of 2 h 47 min to hold +1.9 ps and setup +6.7 ps. An earlier try with the
flow's own flavors only (LVT and SLVT) swapped 12 cells, since the flow loads no RVT. Sign-off
has not read a block repaired this way.

Clock gates. On the tree stage's block the 166 clock gates drive 134 registers each at the
median (263 at most), which lie up to 127.5 um from their median; the gates lie 10.8 um from it
at the median and 60 um at most. On this run's routed block with sign-off's parasitics at SS,
a gate's registers are clocked 128.7 ps after the gate at the median and 150.9 ps at most
(gate _121751_, 241 registers). The tree stage was run once more on the placed block with each
gate's registers split into groups of at most 96 within 40 um of their median, a copy of the
gate for each further group, and each gate at its group's median (a script of the next commit,
``flow/scripts/clock_gates.tcl``), at 6 threads beside the sign-off chain. On placement
estimates at SS:

==============================  ==================  ==================
tree stage                      run 016 (gates)     with the copies
==============================  ==================  ==================
clock gates                     166                 499
gate lead, median / most        129.7 / 150.8 ps    88.9 / 105.3 ps
hold buffers (RSZ-0032)         2,483               1,295
scan links across leaves        4,529               4,503
worst setup / hold              +10.4 / +0.3 ps     +9.1 / +0.9 ps
==============================  ==================  ==================

A first setting, groups of 48 within 15 um, made 2,143 copies and was stopped. Only the tree
stage was run with the copies; the path groups, the route and sign-off were not.

Not done in this run: a clean-clone run; CI was not timed (the last CI of the previous commit
passed in 2,781 s on this machine, above the 20-minute aim, where the earlier machine took
1,169 s); the first route iteration's markers were not kept, so where they lie was not read.
