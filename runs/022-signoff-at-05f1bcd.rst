022: ``make signoff`` at commit 05f1bcd on the block of run 021
===============================================================

Run 021's clone was moved from commit a8430a7 to commit 05f1bcd, which empties
``signoff/pending`` and changes the specification's text; no stage's input differs between
the two commits. ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` ran in that clone from
21:11 UTC. Make compared each stage's input digest with its stamp and found synthesis,
floorplan, place, tree, route, both ECO stages and the final stage up to date, so the block is
the one that run 021 built from the clean clone, and this run made sign-off and every project
check on it, in one ``make signoff`` at one commit.

Checks on the placed design
---------------------------

``make checks`` (floorplan and scan targets, path groups with ideal clocks)::

    PASS  scan_swap: 20811 scan flops and 0 plain flops in the floorplan
    PASS  utilization: 53.9% after the scan swap (cells and macros over the core; 54% +/- 2%)
    PASS  aspect: die 190.13 x 158.76 um, 1.198 to 1 (1.2 +/- 1 %)
    PASS  keep_out/cells: 0 instances in the north-east 15 um box []
    PASS  keep_out/blockages: routing blockages cover the box on ['M1', 'M2', 'M3', 'M4']
    PASS  keep_out/pins: 0 pins on or within the box []
    PASS  pins/sides: 0 ports off their side [], 0 unplaced []
    PASS  pins/order: import above export and dispatch above return
    PASS  macros/position_banks: 2 position banks, facing west: []
    PASS  macros/force_pairs: 4 force bank pairs, not facing each other: []
    PASS  routing_layers: {'MIN_ROUTING_LAYER': 'M2', 'MAX_ROUTING_LAYER': 'M7'}
    PASS  slvt_share: 6.3% of 75142 cells are SLVT (at most 28%; SLVT 4767, LVT 70375, RVT 0)
    PASS  stall_copies: 12 stall copies after synthesis (8 lanes and 4 front-end units)
    PASS  operand_registers: 8 lanes with operand registers of [82] bits, record incomplete in lanes []
    PASS  chains/enable: 0 of 20811 scan flops without scan_en on SE []
    PASS  chains/0: 1379 flops, 0 not on core_clk, last registers.box_count[44]$_SDFFE_PP0P_
    PASS  chains/1: 1379 flops, 0 not on core_clk, last control.stall_cycles[5]$_SDFF_PP0_
    PASS  chains/2: 1379 flops, 0 not on core_clk, last registers.read_data[11]$_SDFF_PN0_
    PASS  chains/3: 1380 flops, 0 not on core_clk, last force_bank[0].queue.entries[0][418]$_DFF_P_
    PASS  chains/4: 1379 flops, 0 not on core_clk, last force_bank[0].queue.entries[3][27]$_DFF_P_
    PASS  chains/5: 1379 flops, 0 not on core_clk, last force_bank[0].pipeline.add_value[8]$_DFF_P_
    PASS  chains/6: 1379 flops, 0 not on core_clk, last force_bank[0].pipeline.add_value[17]$_DFF_P_
    PASS  chains/7: 1380 flops, 0 not on core_clk, last force_bank[0].queue.entries[3][414]$_DFF_P_
    PASS  chains/8: 1379 flops, 0 not on core_clk, last force_bank[0].pipeline.sum_value[2]$_DFF_P_
    PASS  chains/9: 1379 flops, 0 not on core_clk, last force_bank[0].pipeline.written_value[9]$_DFF_P_
    PASS  chains/10: 1379 flops, 0 not on core_clk, last force_bank[0].pipeline.maint_rdata[74]$_DFF_P_
    PASS  chains/11: 1380 flops, 0 not on core_clk, last force_bank[1].pipeline.sum_value[10]$_DFF_P_
    PASS  chains/12: 1379 flops, 0 not on core_clk, last force_bank[1].pipeline.written_value[52]$_DFF_P_
    PASS  chains/13: 1379 flops, 0 not on core_clk, last force_bank[1].pipeline.written_value[7]$_DFF_P_
    PASS  chains/14: 1380 flops, 0 not on core_clk, last return1.input_data[13]$_DFF_P_
    PASS  chains/15: 122 flops, 0 not on cfg_clk, last cfg_port.port_wdata[26]$_DFF_P_
    PASS  chains/coverage: 0 scan flops in no chain or in several []
    PASS  chains/hand_off: build/chiemsee_pau/scan_chains_placed.txt matches the database
    TARGETS PASS

and, with ideal clocks on the placed design::

    clocks ideal
    group      corner check    slack ps endpoints  worst endpoint
    stall      slow   setup       371.3       211  sequencer.pair[3]$_SDFFE_PP0P_/D
    stall      slow   hold         75.8       211  lane[4].filter.stage_gate.gate/ENA
    stall      fast   setup       651.4       211  sequencer.pair[3]$_SDFFE_PP0P_/D
    stall      fast   hold         31.6       211  position_bank[1].ram.memory/ce_in
    broadcast  slow   setup       600.5       656  lane[7].filter.operand_kind[1]$_DFF_P_/D
    broadcast  slow   hold         63.8       656  lane[2].filter.operand_record[13]$_DFF_P_/D
    broadcast  fast   setup       779.1       656  lane[7].filter.operand_kind[1]$_DFF_P_/D
    broadcast  fast   hold         27.6       656  lane[2].filter.operand_record[13]$_DFF_P_/D
    PATH GROUPS PASS

Sign-off
--------

``signoff run`` with the limits as locked and ``signoff/pending`` empty printed::

    signoff 1.6d: chiemsee_pau (block, asap7); logs in /var/cache/chiemsee-pau/clean-021/signoff/chiemsee_pau
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  macros       11 of 11 items passed, 138 s
    PASS  crossings    5 of 5 items passed, 156 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 194 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  parasitics   3 of 3 items passed, 281 s
    PASS  electrical   13 of 13 items passed, 281 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 286 s
            note: paths that touch fakeram7_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 286 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  lvs          7 of 7 items passed, 388 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 530 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      22 of 22 items passed, 646 s
    PASS  ir           2 of 2 items passed, 714 s
            note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 18 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 791 s
            note: survivor 15 (all): rtl/force_ram.sv:11: force_bank[2].pipeline.sum_valid stuck at 1 at pin wen_in of force_bank[2].pipeline.upper_ram.macro
            note: survivor 102 (control): rtl/pau_force_bank.sv:145: force_bank[3].pipeline.add_valid stuck at 1 as the condition of 'if (add_valid) begin', in the logic of force_bank[3].pipeline.sum_value
    PASS  drc          3 of 3 items passed, 799 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
            note: 74359 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 931 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 10 of 64238 compare points rest on 20000 random cycles (import_unit.accept_remaining[3], import_unit.accept_remaining[4], import_unit.accept_remaining[5] and 7 more)
    PASS  routing      6 of 6 items passed, 932 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 1163 s
    PASS  constrained  19 of 19 items passed, 1164 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  clocks       16 of 16 items passed, 1164 s
    PASS  sdc          21 of 21 items passed, 1165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stencil_cycles=2240 synth_cells=75340 die_area_um2=30186 core_area_um2=29437 cell_area_um2=14689 wire_length_um=7.0866e+05 power_mw=94.036 period_ns=1 setup_slack_ns=0.012818 hold_slack_ns=0.001572 timed_endpoints=86688 exceptions=14 excepted_endpoints=576 max_delays_ns=1
    SIGNOFF PASS chiemsee_pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks on the final block
---------------------------------

``make slvt``::

    PASS  slvt_share/final: 7.0% of 83409 cells are SLVT (at most 28%; SLVT 5854, LVT 77086, RVT 469)
    SLVT PASS

``make slvt-selftest`` on the same block, run beside the checks below (the bad input: LVT and
RVT cells swapped to their SLVT flavor in memory until the share is over the bar)::

    PASS  slvt_share/final (before the damage): 7.0% of 83409 cells are SLVT (at most 28%; SLVT 5854, LVT 77086, RVT 469)
    FAIL  slvt_share/final: 30.0% of 83409 cells are SLVT (at most 28%; SLVT 25023, LVT 57997, RVT 389)
    PASS  self-test: the damaged copy fails (['slvt_share/final'])
    SLVT SELF-TEST PASS

``make path-groups``, with sign-off's parasitics and propagated clocks::

    stall lanes            8 copies    87 endpoints, expected at least 32
    stall sequencer        1 copies    35 endpoints, expected at least 32
    stall read_register    1 copies    37 endpoints, expected at least 37
    stall sideband         1 copies    21 endpoints, expected at least 15
    stall match_queue      1 copies   155 endpoints, expected at least 95
    broadcast    82 read register flops   656 endpoints, expected at least 656
    clocks propagated
    group      corner check    slack ps endpoints  worst endpoint
    stall      slow   setup       346.9       335  _121680__copy1/ENA
    stall      slow   hold         98.9       335  broadcast_pipe.sampled_info[9]$_SDFFE_PP0N_/D
    stall      fast   setup       625.0       335  _121680__copy1/ENA
    stall      fast   hold         37.7       335  position_bank[1].ram.memory/ce_in
    broadcast  slow   setup       515.2       656  lane[1].filter.operand_kind[1]$_DFF_P_/D
    broadcast  slow   hold         29.1       656  lane[4].filter.operand_lane[1]$_DFF_P_/D
    broadcast  fast   setup       733.5       656  lane[1].filter.operand_kind[1]$_DFF_P_/D
    broadcast  fast   hold          8.0       656  lane[4].filter.operand_lane[1]$_DFF_P_/D
    PATH GROUPS PASS

``make clock-tree-report``, with sign-off's parasitics at each corner::

    clock    corner sinks      count   min (ps)  mean (ps)   max (ps) skew (ps)
    core_clk SS     register   20689      305.9      343.3      383.5      77.6
    core_clk SS     macro         10      274.2      317.0      348.3      74.1
    cfg_clk  SS     register     122      146.8      149.9      152.4       5.6
    leaf reach SS  20811 register clock pins, farthest 30.7 um from its driver, 0 beyond 40 um
    gate lead SS  499 clock gates, their registers clocked after the gate by 88.1 ps at the median, 104.8 ps at most (_121695_, 67 registers)
    OpenROAD 26Q2
    Features included (+) or not (-): +GPU +GUI +Python
    This program is licensed under the BSD-3 license. See the LICENSE file for details.
    Components of this program may be licensed under more restrictive licenses which must be honored.
    [INFO ORD-0030] Using 14 thread(s).
    clock    corner sinks      count   min (ps)  mean (ps)   max (ps) skew (ps)
    core_clk TT     register   20689      225.8      254.7      289.1      63.3
    core_clk TT     macro         10      204.7      236.3      259.3      54.6
    cfg_clk  TT     register     122      107.7      110.5      113.2       5.5
    gate lead TT  499 clock gates, their registers clocked after the gate by 64.1 ps at the median, 78.9 ps at most (_121695_, 67 registers)
    OpenROAD 26Q2
    Features included (+) or not (-): +GPU +GUI +Python
    This program is licensed under the BSD-3 license. See the LICENSE file for details.
    Components of this program may be licensed under more restrictive licenses which must be honored.
    [INFO ORD-0030] Using 14 thread(s).
    clock    corner sinks      count   min (ps)  mean (ps)   max (ps) skew (ps)
    core_clk FF     register   20689      180.4      204.5      235.6      55.2
    core_clk FF     macro         10      164.6      190.3      208.4      43.8
    cfg_clk  FF     register     122       85.5       88.2       91.0       5.4
    gate lead FF  499 clock gates, their registers clocked after the gate by 50.5 ps at the median, 64.1 ps at most (_121695_, 67 registers)

``make views`` wrote the 15 hand-off views (GDS, LEF, Liberty at SS, TT and FF, each in a
session of its own, netlists, SPEF, SDC by mode and corner, chain file) and printed ``views:
PASS``; the read-back of each view in a fresh session, the chain read-back with its shift of
every chain and the SDC read-back of both modes at three corners printed ``views read-back:
PASS``.

``make scan-shift`` on the final netlist::

    chain  0 (core_clk, 1379 flops): PASS, 4265 shifts
    ...
    chain 14 (core_clk, 1380 flops): PASS, 4268 shifts
    chain 15 (cfg_clk, 122 flops): PASS, 494 shifts
    scan_shift: PASS, 16 of 16 chains pass

``make xcheck`` (four-state reset simulation in Icarus; the copy without a core reset is its
bad input, which must fail)::

    design: pass
    XCHECK PASS
    copy without core reset: fail (expected fail)
    XCHECK FAIL: 420 samples with an unknown control output
    reset_xcheck: PASS

``make signoff`` exited with status 0 at 21:54 UTC.

Release
-------

After the verdict, while the project's checks ran, ``signoff run signoff/chiemsee_pau.toml
--release -j 8 --out build/signoff_release`` ran in the same clone at commit 05f1bcd. It ended
with the same 29 passed checks, ``report.json`` giving verdict PASS and release true::

    SIGNOFF PASS chiemsee_pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 05f1bcd is therefore release 1.0 of the block; its layout is the one that run 021
built from commit a8430a7, whose stage inputs are the same.
