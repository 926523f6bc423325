Chiemsee-PAU integration
========================

Chiemsee-PAU is delivered as a hard block for the molecular-dynamics node, one instance per home
box, each abutting its two force pipelines on the east side. The block is flat. Its netlist holds
standard cells and ten memory macros and no hardened partition, so it is timed as one design. Its
ports and protocols are specified in the Chiemsee-PAU interface document and its function in the
Chiemsee-PAU specification.

Views
-----

``make views`` writes the views from the routed database into build/chiemsee_pau/views/ and then
reads each of them back in a fresh session.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - chiemsee_pau.gds
     - layout of the block, in which the memory macros are empty cells (see Memory macros)
   * - chiemsee_pau.lef
     - abstract with the outline, the signal pins, the supply pins on M9 and the obstructions
   * - chiemsee_pau.v
     - scan-inserted netlist without the cells that have no signal pin (taps, fillers, decaps)
   * - chiemsee_pau.pg.v
     - netlist of every cell, with the supply connections
   * - scan_chains.txt
     - order of the 16 scan chains
   * - chiemsee_pau_SS.lib, chiemsee_pau_TT.lib, chiemsee_pau_FF.lib
     - interface timing model of the func mode at each corner
   * - chiemsee_pau.spef
     - parasitics of the routed block, which serve every corner (a file for each corner is
       delivered only if sign-off's corners differ)
   * - chiemsee_pau_func_SS.sdc, chiemsee_pau_func_TT.sdc, chiemsee_pau_func_FF.sdc
     - constraints of the func mode at each corner
   * - chiemsee_pau_shift_SS.sdc, chiemsee_pau_shift_TT.sdc, chiemsee_pau_shift_FF.sdc
     - constraints of the scan shift mode at each corner
   * - logs/
     - logs of the views and their read-back, and the port slacks that the read-back compares

The read-back loads the abstract into an empty database and compares it with the netlist and the
routed block, links each timing model into a wrapper of the netlist's ports in STA, traces the chain
file through the netlist's connections and shifts every chain in a simulation of the netlist, and
reads each SDC alone with the netlist and the SPEF. Every port must then show the setup and hold
slack that the sign-off constraints give it. A view that is missing or cannot be read fails the
read-back.

Outline and pins
----------------

The outline is 190.134 x 158.760 um, with the origin at its south-west corner. The core is inset
by 1.08 um on every side. Each signal pin is a single shape on the outline edge, 0.084 um deep,
and the north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 10 26

   * - edge
     - ports
     - layer
     - pins
     - pin centres (um)
   * - west
     - import: imp_valid, imp_ready, imp_data
     - M4, M6
     - 130
     - y 79.69 to 157.39
   * - west
     - export: exp_valid, exp_ready, exp_data
     - M4, M6
     - 130
     - y 1.40 to 79.06
   * - east
     - dispatch channel 0: dsp0_valid, dsp0_credit, dsp0_data
     - M4
     - 146
     - y 79.60 to 142.48
   * - east
     - dispatch channel 1: dsp1_valid, dsp1_credit, dsp1_data
     - M6
     - 146
     - y 79.57 to 142.48
   * - east
     - return channel 0: ret0_valid, ret0_data
     - M4
     - 145
     - y 1.36 to 79.12
   * - east
     - return channel 1: ret1_valid, ret1_data
     - M6
     - 145
     - y 1.36 to 79.12
   * - south
     - scan: scan_en, scan_in, scan_out
     - M5
     - 33
     - x 11.05 to 47.48
   * - south
     - register port: cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - M5
     - 75
     - x 48.35 to 85.40
   * - south
     - clocks and resets: cfg_rst_n, cfg_clk, core_clk, core_rst_n
     - M5
     - 4
     - x 88.00 to 102.11

On the west edge the pins alternate between M4 and M6 from one pin to the next. The block routes
its signals on M2 to M7. The abstract obstructs M1 to M8 over the whole outline, apart from the
keep-out below, and has no obstruction on M9, where it carries only the supply pins.

Supply and grid
---------------

VDD and VSS are the block's only supplies. Their pins are the M9 straps of the block's grid, and
the node's grid connects to them on M9.

=====  ===========  ==========  ==========  ================================================
layer  direction    width (um)  pitch (um)  use
=====  ===========  ==========  ==========  ================================================
M1     east-west    0.018       0.54        rails along the cell rows
M2     east-west    0.018       0.54        rails along the cell rows, over the M1 rails
M5     north-south  0.120       5.4         stripes, every 2.16 um over each macro
M6     east-west    0.288       5.4         stripes
M7     north-south  0.544       5.4         straps
M8     east-west    1.600       10.8        straps
M9     north-south  1.600       10.8        straps, the block's supply pins
=====  ===========  ==========  ==========  ================================================

The pitch is that of one net, and VDD and VSS alternate. On M9 the first VSS strap lies at
x = 2.28 to 3.88 um and the first VDD strap at x = 5.48 to 7.08 um, and both repeat every
10.8 um across the block. The node's M9 straps over the block must lie on these positions and
nets.

The static drop from the node's bumps to the cells of the block must stay within 3 % of the
supply, which is 21 mV at the typical 0.7 V. The drops of the levels add, so the node's grid down
to the block's M9 pins may take what the block leaves of the 3 %.

In runs 019 to 022 the block's worst static drop is 1.16 % (8.13 mV, on VSS), with ideal supplies at
its M9 pins, which leaves the node level 1.84 % (12.9 mV) of the 3 %. The figure rests on the
macros' estimated power.

Keep-out
--------

A region at the north-east corner is kept for the node's process monitor. It runs from
x = 174.054 to 190.134 um and from y = 142.680 to 158.760 um, that is 15 um inward from the
core's corner and out to the outline's corner, so it holds the 15 x 15 um box whether that is
measured from the core or from the outline.

The block has no cells, pins or wiring on M1 to M4 in the region, and its abstract has no
obstruction on M1 to M4 over it. The node can place the monitor there and wire it on M1 to M4,
entering across the north edge or across the east edge above the last dispatch pin. The block's
signals may cross the region on M5 to M7 and its grid does on M5 to M9, so the abstract
obstructs the region on M5 to M8 and the node places nothing there on M5 or above. The monitor's
supply is brought in by the node on M1 to M4, because the block's grid over the region belongs
to the block's own nets.

Clocks and resets
-----------------

========  ===========  ============  =====================================================
clock     func period  shift period  use
========  ===========  ============  =====================================================
core_clk  1.0 ns       10 ns         datapath, macros, register file
cfg_clk   4.0 ns       10 ns         register port
========  ===========  ============  =====================================================

The two clocks are asynchronous to each other, and every crossing between them is synchronized
inside the block. The timing models give each clock's insertion delay from its pin to the
registers at their corner.

core_rst_n and cfg_rst_n are active low and asynchronous. Each enters a three-stage synchronizer
and then resets its own domain synchronously, so a reset must be held low for at least four
cycles of its clock with the clock running. The force pipelines must be reset with core_rst_n.
After a core reset no return or credit pulse of a pair sent before it may reach the block once
the clear sweep has ended, 64 core_clk cycles after the block leaves reset.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - traffic
     - core_rst_n alone
     - cfg_rst_n alone
   * - import stream
     - beats taken before imp_ready clears are lost with the step
     - continues
   * - pairs and returns in flight
     - lost, with the force pipelines reset alongside, and the credits reload to 8
     - continue
   * - export stream
     - ends, and the beats not yet taken are lost
     - continues
   * - force banks
     - contents lost, swept to zero after the reset
     - unchanged
   * - registers
     - reset values, and the running step is abandoned
     - unchanged
   * - register access
     - completes as stated in the interface document
     - cut, and cfg_ack is low

imp_ready, exp_valid and both dispatch valid outputs are low from the edge before the core
domain reset until the clear sweep has ended, and returns and credit pulses are ignored during
that time. While the cfg domain is in reset, cfg_ack is low and cfg_req is ignored.

Port budgets
------------

All ports are registered at the block edge. A budget is the external delay in the func mode,
counted from the clock edge at the block's register clock pin nearest the mean arrival of that
clock, and the rest of the period, less the 30 ps setup uncertainty, lies inside the block. The
minimum external delay is 0 on every port.

===================  ===============  ========  ==============  ===============
interface            ports            clock     external delay  inside the block
===================  ===============  ========  ==============  ===============
import, export       imp_*, exp_*     core_clk  500 ps          470 ps
dispatch, return     dsp*, ret*       core_clk  400 ps          570 ps
register port        cfg_*            cfg_clk   1.8 ns          2,170 ps
===================  ===============  ========  ==============  ===============

In the shift mode every port has an external delay of 3.0 ns of the 10 ns period. The inputs are
driven by BUFx4_ASAP7_75t_L. The outputs of import and export are loaded with 10 fF and the
other outputs with 5 fF. The resets are bounded to 1 ns and have no hold check, and so are the
paths between the two clocks.

The SDC files state these budgets from the block's clock pins, one file for each mode and
corner. Each input delay is the budget plus the clock's arrival at the reference register pin,
late for -max and early for -min, and each output delay is the budget less the same arrival.
The arrivals are taken at each corner from the routed block with sign-off's parasitics, with
the clock pin driven by BUFx4_ASAP7_75t_L, and each file names the register pin and its two
arrivals in a comment. The clocks must be propagated, as each file sets them. The files source
no other file.

Timing models
-------------

Each model describes the func mode at one corner and is written in a session with only that corner
loaded, because a model written with several corners loaded can carry the slow corner's
clock-to-output delays into the fast one. The SDC's driving cells are left out while a model is
written, since the model would otherwise add the clock pin's driver delay to every arc, and the node
applies its own drivers. The scan ports have no arcs in the models, because the func mode holds
scan_en and scan_in low. VDD and VSS appear in the models as input pins without arcs. The shift mode
has no model and is timed flat, with the netlist, the SPEF and the shift SDC.

Scan
----

Scan is full mux-D scan with 16 chains. Chains 0 to 14 hold the core_clk flops and chain 15 the
cfg_clk flops, and no chain ends on the first stage of a synchronizer.

=========  ========  ===========================
chains     clock     flops in each chain
=========  ========  ===========================
0 to 14    core_clk  1,379 or 1,380
15         cfg_clk   122
=========  ========  ===========================

While scan_en is high the chains shift. scan_en selects the scan input of every scan flop and
drives the test enable (SE) of every clock gate, which holds all clock gates open. Shift runs at
up to 100 MHz on both clocks. In the func mode scan_en must be held low, and each chain's
scan_out is then held low by a gate on scan_en.

The scan flops have an inverted output only, so every stage inverts. The chain file begins each
chain with a line that gives its number, its clock, its scan_in and scan_out ports, its length
and whether scan_out is inverted (an odd length). One line follows for each flop in shift order,
from the flop next to scan_in, with its position, its instance name and its sign. A flop marked
'-' holds the bit shifted in inverted.

Memory macros
-------------

======================  =====  ==========================================
macro                   count  use
======================  =====  ==========================================
fakeram7_128x64         2      position banks
fakeregfile_64x64       8      force banks, two in each
======================  =====  ==========================================

Both are the kit's abstract-only macros, so the block's GDS holds them as empty cells and the
node merges their layout. A macro that replaces fakeram7_128x64 must hold rd_out while ce_in is
low, because the position bank is a pipeline stage that must hold its output while the front
end stalls.

The macros have a typical timing view only, which the SDC derates by 10 % at every corner (0.90
early, 1.10 late). The macros' read time of 218 ps and setup of 50 ps come from that view, so the
slack of every path into or out of a macro at SS and FF is an estimate. The macros' power is
also an estimate (their typical view plus the specification's 1.5 mW for each position bank and
2.5 mW for each force macro), and with it the block's static drop. No port path passes through a
macro, so the port budgets and the timing models do not rest on these views.

Sign-off state
--------------

The views come from the block that run 021 built with ``make signoff`` from a clean clone at
commit a8430a7 with an empty build folder, written by run 022's ``make signoff`` at commit
05f1bcd, whose stages were all up to date: setup +12.8 ps at SS, hold +1.6 ps at FF, no routing,
DRC or LVS fault. ``signoff run`` with the specification's limits and ``signoff/pending`` empty
gave SIGNOFF PASS, and the project's checks passed in the same run; ``signoff run --release``
on the same block passed as well. These are the views of release 1.0, commit 05f1bcd.