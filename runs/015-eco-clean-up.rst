015: clean-up of the ECO round's route with the router's own rule check
=======================================================================

Run 014 left the ECO round's block with 954 routing markers at sign-off, 904 of them between a
net that the round routed again and one that it held as special wires, which the router does
not check against every rule. This run adds a stage after each round that checks the round's
block with the router's rule check, every net as an ordinary wire, and routes the nets of its
markers again among the others (``flow/scripts/eco_clean.tcl``, commit 51b7b79). All figures
come from run 013's route stage block in the clone of run 014 (``5_3_fillcell.odb``, stages up
to route unchanged), at 14 threads.

What the round leaves
---------------------

**Markers.** The router's rule check (``drt::check_drc``) over the whole of run 014's block ran
out of the machine's 47 GB (killed at 49 GB, 1 min 30 s in). In tiles of 50 x 50 um it took
4 min 23 s at 8 threads and 15 GB, and found 2,029 markers on 1,362 nets, 152 of them clock
nets (sign-off's check counted 954 on the same block)::

    Lef58EolKeepOut 1168 (M2 445, M4 389, M3 230, M5 98, M6 6)
    Corner Spacing   464 (M2 215, M4 198, M3 39, M5 10)
    Metal Spacing    199 (M2 113, M3 41, M4 32, M5 12)
    Lef58SpacingEndOfLine 170, Min Width 28

The clean-up routes the nets of each marker that are not clock nets, and a marker's clock
nets only where it names no other, so that the tree's wires stay where the round measured
them: 1,246 nets.

**Access points.** A route of those nets on run 014's block, the others as ordinary wires,
stopped in its first iteration on a scan flop's SE pin without an access point (DRT-1231).
Counted on the blocks (pins of signal nets without a preferred access point)::

    route stage block (5_3_fillcell.odb)            1,940 of 319,043 (the macros' pins)
    run 014's ECO block (988a811, 6_final.odb)      26,071 of 321,053

The round clears the access points of the held nets' pins for its route (run 013 crashed
writing them back). The round of 988a811 also left the 66,827 held nets without guides,
which commit cae56e3 restores (0 nets without guides on its block). The clean-up therefore
computes every pin's access points first (``pin_access``, 2 min 35 s), and a net with a pin
that still has none keeps its wires.

The round, run again
--------------------

``make eco`` at commit f90f452 (the round of cae56e3 with its guides restored, one round)
repeated run 014's first round, 27 min in all::

    [INFO FLW-0980] before   setup      6.5 ps  hold   -8.4 ps  hold misses 146  slew misses 0  capacitance misses 0
    [INFO FLW-0980] round 1: cells 1005 new, 3 resized or moved, 0 removed, 9350 neighbours; 17223 nets to route again
    [INFO DRT-0267] cpu time = 03:40:42, elapsed time = 00:18:37, memory = 30225.37 (MB), peak = 35420.18 (MB)
    [INFO FLW-0980] round 1: the router left violations on 2 nets
    [INFO FLW-0980] round 1  setup     -1.3 ps  hold   -1.5 ps  hold misses 3  slew misses 0  capacitance misses 0

The clean-up on its block
-------------------------

The tiled check found the same 2,029 markers on this block as on run 014's. Attempts, each
on the round's block:

1. Net names taken from the report without their escapes (``bank_rdata[73]``): stopped with
   FLW-0986 before routing. The names are now read as the report gives them.
2. With every pin's access points computed first, no net among the 1,246 had a pin without
   one, and the router still stopped on the same SE pin (force_bank[0].queue.entries[1][86])
   about 8 min into its first iteration. The pin's net, net15205, was not among the routed
   nets: it kept its wires and the router, repairing around it, needed its pin. The router
   reports such a pin as it meets it but stops only at the end of the iteration, so the
   session is now ended a minute after the report, and the nets on the named pins lose their
   wires too, as the flow's notes on ECO routes advise.
3. The 1,246 nets and net15205 (1,247) routed without a stop in the first two iterations::

       [INFO DRT-0199]   Number of violations = 14447.      (iteration 0, 18 min 50 s)
       [INFO DRT-0199]   Number of violations = 5258.       (iteration 1, 20 min 1 s)

   and stopped in the third on the two D pins that had stopped run 014's route among
   ordinary wires (DRT-1231 on lane[5].filter.lane_buffer[0].stored_record[55] and
   force_bank[1].queue.entries[0][293]), both on nets that kept their wires
   (lane[5].filter.operand_record[55], force_bank[1].queue.column_op[293]).
4. The 1,249 nets with those two: 14,447 and 5,264 violations after the first two
   iterations, then a stop in the third on a macro's output pin
   (force_bank[3].pipeline.upper_ram.macro/rdata_out[10], net force_bank[3].pipeline.upper_data[10]).
5. The 1,250 nets with that one: 14,438 and 5,258, then a stop in the third iteration on the
   next pin of the same macro (rdata_out[11]). The stage then failed as written::

       [ERROR FLW-0991] round 1, pass 1: the router stopped on pins without access points three times: {force_bank\[3\].pipeline.upper_ram.macro/rdata_out[11]}

Attempts 3 to 5 ran from a copy of the committed script that took the markers from the first
check's report on the same block (and added net15205) instead of checking again, to save the
check's 5 minutes; the committed script runs the check itself.

Where the run stands
--------------------

The first iteration of each route left about seven times the markers that it started from,
most of them metal spacing and shorts on M2 to M4 around the rerouted nets, as in run 014's
route among ordinary wires (29,151 for 17,223 nets), so a clean-up route costs about as much as
the round's own route at its first two iterations (about 40 min) and more after them. Every
stop came on a pin of a net that the router had read as routed, in the iteration where it
starts to rip up the nets around its markers (the third; once the first): two D pins, an SE
pin and two output pins of one macro; none of the cells' pins among the routed nets lacked an
access point after ``pin_access`` (the macros' pins hold none in the database at any stage). Each stop cost a route of about 45 min, and each new attempt stopped on
another pin, so routing the named nets again does not converge here. Why the router finds no
access point on pins of nets that it read as routed is not traced.

Next: route the block again from its guides with every signal net's wires taken off, as the
flow's notes measured for ECO routes (the route stage took 1 h 54 min at 10 threads in run
013), and judge the slack that this moves. Taking off only the wires of the nets near the
markers is no shorter: the five stop pins lie 1.6 to 6.2 um from the nearest of the 2,029
markers, and the nets with a pin within 2 um of a marker's corner are 56,361 of about 84,000
(76,162 within 4 um, 82,630 within 7 um; counted on the round's block).

==========================  ======================================  =============================
item                        run 014 (round, held wires)             run 015
==========================  ======================================  =============================
routing markers             954 at sign-off, 2,029 router check     clean-up stopped (FLW-0991)
setup at SS                 -1.3 ps, 1 endpoint (sign-off)          not measured
hold at FF                  -0.7 ps, 3 endpoints (sign-off)         not measured
ECO round                   27 min (held route 18 min 37 s)         the same
clean-up                    none                                    3 routes of 40 to 45 min
==========================  ======================================  =============================

A first trial of that route ran at the end of this run, outside the flow (a session that reads
the round's block, ``5_4_eco.odb``, takes the wires off all 84,050 of its nets, every one with
guides, and runs the router as the route stage does, 14 threads). It passed the iterations at
which the clean-ups had stopped, without a stop, and followed the route stage's course of run
013 (29,351, 3,663, 2,617)::

    [INFO DRT-0199]   Number of violations = 29374.      (iteration 0, 16 min 15 s)
    [INFO DRT-0199]   Number of violations = 3715.       (iteration 1, 24 min 28 s)
    [INFO DRT-0199]   Number of violations = 2622.       (iteration 2, 19 min 16 s)

It was still in its fourth iteration when this record was written, so its end, its markers and its
slack are not measured.

Not done in this run: a clean-up that ends, the second round, which the Makefile runs on the
first one's cleaned block, sign-off on a cleaned block, a clean-clone run of the last commit
and ``signoff run --record``. ``make eco`` at commit 51b7b79 stops in the clean-up as above.
