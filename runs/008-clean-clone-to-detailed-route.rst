008: make signoff from a clean clone, stopped in detailed routing
=================================================================

``make signoff`` ran in a fresh clone of commit 3b3c77a with an empty build folder, from
22:39 on 2026-12-20, with NUM_CORES=8. Before its sign-off step was reached, the clone was
moved on to commit 787aed7, which changes only the sign-off configuration and adds the scan
shift and view scripts; no input of a flow stage changed.

Synthesis, floorplan and placement repeated run 006 exactly: the netlist, the floorplan
database and the placed database are equal byte for byte. The tree step took 11 min 35 s and
repeated run 007, now with the post-tree step that moves port registers nearer the mean
clock arrival::

    [WARNING FLW-0975] force_bank[0].pipeline.read_value[27]$_SDFF_PP0_: clocked -44 ps from the mean, no net of its branch within reach
    [INFO FLW-0976] force_bank[0].pipeline.written_value[0]$_DFF_P_ moved from clknet_4_2_0__076849_ to clknet_4_3_0__076849_, 4 um away (clocked -30 ps from the mean)
    [INFO FLW-0978] 2 of 1153 port registers moved nearer the mean arrival
    [INFO RSZ-0032] Inserted 13405 hold buffers.
    [INFO RSZ-0032] Inserted 128 hold buffers.
    worst slack max 9.0
    worst slack min 2.7

The two moves did not change their registers' arrival, since the estimate of the new
branch's delay was too coarse. Every port register was already within 44 ps of the mean at
SS, inside the 50 ps that sign-off allows, so the step stands as a guard.

Global routing (18 min 38 s) had no overflow at the platform's layer adjustment of 0.25::

    M2              688278        315490           45.84%             0 /  0 /  0
    M3             1025646        432127           42.13%             0 /  0 /  0
    M4              791274        267649           33.83%             0 /  0 /  0
    Total          4389862       1242432           28.30%             0 /  0 /  0

Its repair on global-route parasitics left setup at +9.2 ps and hold at +4.7 ps with 54
setup and 579 hold buffers, for 107,570 instances.

Detailed routing did not converge in the time left. Its first iterations, each over the
whole block, took:

=========  ========  ==========
iteration  minutes   violations
=========  ========  ==========
0          42.0      41,738
1          58.5      5,775
2          43.6      4,452
3          (half)    3,244
=========  ========  ==========

After iteration 2 most markers were end-of-line keep-out and spacing on M2 and M3 (1,146
and 251 eolKeepOut, 736 M3 spacing), with 180 M1 spacing at cell pins. Each iteration cleared
only about a fifth of them. The run was stopped at 02:22, after 3 h 43 min, in iteration 3,
and no routed database, GDS or sign-off run came out of it. The wall time of a complete ``make signoff`` is therefore not known.
Cell density on M2 (57 % of the core after the tree and hold repair) is the likely cause and
is the next thing to change: a higher global-route adjustment on M2, and padding or a
lower placement density, judged at global route.
