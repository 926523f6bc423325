Chiemsee-PAU integration
========================

Chiemsee-PAU is delivered as a hard block for the molecular-dynamics node, one instance per home
box, each abutting its two force pipelines on the east side. Its ports and protocols are
specified in the Chiemsee-PAU interface document.

Views
-----

The GDS is written by the flow (build/chiemsee_pau/final.gds), and ``make views`` writes the other
views from the routed database into build/chiemsee_pau/views/.

======================  =============================================================================
file                    contents
======================  =============================================================================
chiemsee_pau.lef        abstract with the outline, the signal pins, the supply pins on the M9 straps,
                        and obstructions over the whole outline on M1 to M8, the keep-out included
chiemsee_pau_SS.lib     timing model of the func mode at SS
chiemsee_pau_TT.lib     timing model of the func mode at TT
chiemsee_pau_FF.lib     timing model of the func mode at FF
chiemsee_pau.v          scan-inserted netlist without the cells that have no signal pin (taps,
                        fillers, decaps)
chiemsee_pau.pg.v       netlist of every cell, with the supply connections
scan_chains.txt         order of the 16 scan chains
chiemsee_pau.spef       parasitics of the routed block, for every corner
chiemsee_pau_func.sdc   constraints of the func mode
chiemsee_pau_shift.sdc  constraints of the shift mode
======================  =============================================================================

Each timing model is written in a session of its own, from the corner's Liberty files, its
parasitics and the func constraints with scan held off. The SDC's driving cells are left out,
because the model would add the clock port's driver to every arc. The arcs carry no derate and no
clock uncertainty either, so the chip applies its own drivers, derates and uncertainty to the block
as to any cell. No model of the shift mode is written.

The parasitics are sign-off's extraction when it has run, and else the script extracts them with
the kit's rules. The kit has one set of rules, so one file serves every corner, and a file for
each corner is written only if sign-off's corners differ. The SDC files are copies of the
constraints as they are, and they source the sdc.tcl of the sign-off installation, which sets the
port budgets against the mean clock arrival.

Rules
-----

The chip must meet these rules:

- the force pipelines are reset with core_rst_n, and after a core reset no return or credit of a
  pair sent before it reaches the block after the clear sweep (64 core_clk cycles after the
  block leaves reset),
- each force pipeline returns the results of its channel in dispatch order, with the indices of
  the pair unchanged,
- the round trip from a dispatch output to the return input is at most 16 core_clk cycles while
  pairs arrive at one per cycle,
- a macro that replaces fakeram7_128x64 must hold rd_out while ce_in is low,
- core_clk and cfg_clk are treated as asynchronous, and each reset is held low for at least four
  cycles of its clock with the clock running,
- scan_en is held low in functional mode, and in shift mode it opens all clock gates of the
  block, with scan_in[15:0] and scan_out[15:0] shifted at up to 100 MHz (chains 0 to 14 on
  core_clk, chain 15 on cfg_clk),
- the 15 x 15 um corner at the north-east is kept for the process monitor, with no cells and no
  signal routing below M5,
- the chip grid connects to the supply pins on M9, and its drop to those pins is budgeted on top
  of the block's 3 %.

Timing
------

The block is flat. Its netlist holds standard cells and the ten memory macros and no hardened
partition, so it is timed and signed off as one design, and timing across a hierarchy of blocks
(flat timing of a parent with its partitions' netlists) does not apply inside it. At the chip the
block is timed from its Liberty models or, flat, from its netlist and SPEF. Port budgets count
from the mean clock arrival at the block's registers, and the models carry that latency.

Figures
-------

The outline and the cell count of each placed run are given in the run table. Pin positions,
power and port timing come from the routed design, which has not been built yet.
