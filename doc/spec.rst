Chiemsee-PAU specification
==========================

Design
------

Chiemsee-PAU is the eighth-shell pair assignment unit of one home box in a molecular-dynamics
node ASIC. The node carries 64 of these units, one per home box, and each sits beside two
pairwise force pipelines. A unit holds the positions of its home box and of the seven boxes of
its import octant, finds the atom pairs that lie within a programmed cutoff, sends them to the
force pipelines and accumulates the forces that come back. At the end of a step the totals are
shipped back to the network interface.

The unit is one flat ASAP7 block (top module ``chiemsee_pau``) of about 50,000 placed cells and
ten SRAM macros, closed at 1.0 GHz on core_clk at the SS corner (0.63 V, 100 C). Ports, records,
registers and the step protocol are specified in the Chiemsee-PAU interface document.

Positions enter on the west side and are written into two position banks. A sequencer reads
them back one per cycle and broadcasts each record to a row of filter lanes. Matches leave
through a match queue and a dispatch unit on the east side, and the forces that return on the
east side are accumulated in four force banks. Export carries the totals back to the west.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - unit
     - module
     - function
   * - import
     - pau_import
     - writes import beats into the position banks
   * - position banks
     - position_ram (2)
     - fakeram7_128x64, one per slot parity
   * - sequencer
     - pau_sequencer
     - stencil walk, read addresses, lane-buffer wait
   * - broadcast pipeline
     - pau_broadcast_pipe
     - read register and the sideband of stages 3 to 7
   * - filter lanes
     - pau_filter_lane (LANES)
     - lane atom, differences, squares and compare
   * - match queue
     - pau_match_queue
     - match vectors and the stall condition
   * - dispatch
     - pau_dispatch
     - two channels, credits, reservations
   * - return
     - pau_return (2)
     - return register and combine register
   * - bank queues
     - pau_bank_queue (4)
     - operations waiting for a force bank
   * - force banks
     - pau_force_bank (4)
     - read-modify-write of two fakeregfile_64x64 macros
   * - export
     - pau_export
     - export walk and clear sweep
   * - control
     - pau_control
     - step phases, working copies, counters
   * - registers
     - pau_registers, pau_cfg_port
     - register file and register port

================  ========  =================================================================
parameter         value     use
================  ========  =================================================================
LANES             8         filter lanes, 8 to 16 accepted (see Size)         
FORCE_CREDITS     8         credits of each dispatch channel after reset
QUEUE_DEPTH       16        bank queue entries, a multiple of 4 (see Accumulation)
MATCH_DEPTH       32        match queue entries (see Stencil walk)
LANE_BUFFERS      3         lane buffers in each lane, a constant of the package pau_pkg
================  ========  =================================================================

GROUPS is ceil(32 / LANES), which is 4 at 8 lanes. The testbench keeps the parameters at these
values.

Atoms and boxes
---------------

An atom is named by an 8-bit index {box[2:0], slot[4:0]}. Box 0 is the home box, and box b
(1 to 7) is the neighbour at offset (b[0], b[1], b[2]) along x, y and z. A box holds up to 32
atoms. A slot at or above the working count of its box is empty and takes no part in a pair.

Position bank p holds the atoms with slot[0] = p at address {box, slot[4:1]}. Force bank k holds
the atoms with index[1:0] = k at row index[7:2]. Each force bank has two macros. Macro 0 holds
{fy, fx} and macro 1 holds {energy, fz}, with fx and fz in bits [31:0].

Step phases
-----------

A step passes through the phases below. The host starts it by writing CONTROL.START, and the
working copies of BOX_COUNT, SHIFT and THRESHOLD are taken when START takes effect, as set out
in the step protocol of the interface.

.. list-table::
   :header-rows: 1
   :widths: 12 8 45 35

   * - phase
     - code
     - work
     - ends when
   * - CLEAR
     - 0
     - the four force banks are swept to zero
     - the sweep is done (64 cycles)
   * - IDLE
     - 1
     - none
     - START is written
   * - IMPORT
     - 2
     - import beats are written into the position banks
     - the last beat is written, at once if there are none
   * - STENCIL
     - 3
     - stencil walk, filter, dispatch and accumulation
     - the last position read is issued
   * - DRAIN
     - 4
     - pairs and operations still in flight complete
     - the pipeline, match queue, outstanding pairs, combine registers, bank queues and
       read-modify-write pipelines are empty
   * - EXPORT
     - 5
     - totals are shipped and their rows zeroed
     - the last beat is accepted, at once if there are none, then DONE is set

CLEAR follows a core reset and no other event. All force rows are zero when a step starts,
because the sweep clears the banks after reset, pairs only name atoms below the working counts,
and export zeroes the row of each atom that it ships.

With all boxes full a step takes 128 import beats, 2,240 stencil cycles at 8 lanes, the drain
and 256 export beats.

Stencil walk
------------

The sequencer walks 14 box pairs (A, B) in this order::

   (0,0) (0,1) (0,2) (0,3) (0,4) (0,5) (0,6) (0,7) (1,2) (1,4) (1,6) (2,4) (2,5) (3,4)

The pairs of import boxes are those whose offsets share no set bit. Each atom pair that the
eighth-shell method assigns to the home box is then visited once.

For each box pair and each group g from 0 to GROUPS - 1 the sequencer issues LANES load reads,
in which lane l receives slot g x LANES + l of box A, and then 32 broadcast reads of slots 0 to
31 of box B. One position read is issued per cycle. A lane is valid only if its 6-bit slot
g x LANES + l is below the working count of box A. A load slot of 32 or more is not read (the
bank's ce_in stays low in that cycle), and the last group cannot read a wrapped address. A
broadcast atom is valid only if its slot is below the working count of box B. The load and
broadcast cycles are spent whatever the counts are, which fixes the stencil time.

A stencil without stalls takes 14 x GROUPS x (32 + LANES) cycles from the first position read
to the last.

======  ======  ==================  ===============
LANES   GROUPS  cycles per group    stencil cycles
======  ======  ==================  ===============
8       4       40                  2,240
11      3       43                  1,806
12      3       44                  1,848
16      2       48                  1,344
======  ======  ==================  ===============

The unit is built with 8 lanes, the accepted count nearest the planned size (see Size). The
stencil goal of the specification is the stencil time without contention, and it follows the
lane count: at 8 lanes it is 2,240 cycles. The workload is one fixed data set, the test case of
that name, and it runs without a stall cycle. Other placements at its density can stall a few
cycles (see Stall). STENCIL_CYCLES counts the cycles from the first read to the last, both
included. STALL_CYCLES counts the cycles in that window in which no read was issued. Hence STENCIL_CYCLES = 14 x GROUPS x (32 + LANES) + STALL_CYCLES.

Each lane holds three lane buffers (LANE_BUFFERS). The buffer tag of a group is its group number
modulo 3, counted over the whole walk (0, 1, 2, 0, 1, 2 and so on), so the vectors of the two
groups before a group keep their lane atoms while it loads. Before loading a buffer, the
sequencer waits until no vector in the match queue refers to it. Vectors still in the front-end
pipeline cannot refer to it, because the reads of the two groups in between keep them at least
2 x (32 + LANES) = 80 reads away, against seven pipeline stages. Such waits are counted as stall
cycles.

Box pair (0,0) yields more pairs than the two channels take during its groups, and the backlog
waits in the match queue. With two lane buffers the backlog held the buffer that the group after
next reloads, and the workload stalled (see the Chiemsee-PAU design review, R13). The queue
estimate of the reference model (model/queue_estimate.py) gives no stall cycles for the workload
with three buffers and 24 to 32 match vectors at 11, 12 and 16 lanes, so MATCH_DEPTH is 32. At
8 lanes and a 16-cycle round trip it gives 2,240 cycles and no stall at bank queue depths of 12
and 16, and 141 stall cycles at a depth of 8.

Filter arithmetic
-----------------

For a valid lane atom L and a valid broadcast atom B, each coordinate c gives the difference

   d_c = (L.c - B.c) mod 2^20

read as a signed 20-bit value. The difference is lane minus broadcast. The order matters,
because the shift rounds towards minus infinity (at SHIFT 4 a difference of 15 becomes 0 and a
difference of -15 becomes -1). Each d_c is shifted arithmetically right by the working SHIFT (0
to 31, where a shift of 19 or more leaves 0 or -1) and saturated to signed 10 bits (-512 to
511). The sum s = dx^2 + dy^2 + dz^2 is 20 bits unsigned and at most 786,432. The pair matches
when s is below the working THRESHOLD. In box pair (0,0) it also needs the lane atom's index to
be below the broadcast atom's index. The 4-bit type of a record does not take part.

THRESHOLD is limited to 261,121 (511 squared). A saturated component squares to at least
261,121. With this limit a pair with a saturated component cannot match, and two atoms
beyond the shifted 10-bit range are not taken for neighbours.

The lanes compute the magnitude of each saturated difference, clamped at 511, so the squares are
9 x 9 bits unsigned. A saturated axis then squares to 261,121, where a difference of -512
squares to 262,144 in the rule above. Neither can match, so the lanes find the pairs of the rule.

The dispatch record lists the lane atom first and the broadcast atom second. In box pair
(0,0) the lower index therefore comes first.

Dispatch
--------

A match vector holds LANES match bits, the broadcast record and index, and the lane buffer tag.
It is pushed into the match queue (MATCH_DEPTH entries) when stage 7 advances with at least one
bit set. Dispatch takes pairs from the head vector, lowest lane first, at most two per cycle and
one per channel, and pops the vector when its last match has been issued. Which pair goes on
which channel is free, because accumulation does not depend on order.

A pair is issued on channel n only when all of these hold:

- the channel has a credit,
- an entry free of reservations is available in the bank queue of its first atom,
- if the pair starts a new run, an entry is also available in the bank queue of its second atom.

The entries needed by the two pairs of one cycle are counted together. A reservation is
released when its operation leaves the bank queue. A return thus finds room in its queue
whatever the latency of the force pipeline.

Each channel keeps one outstanding-pair counter O[n], which rises by one for each pair
dispatched on n and falls by one for each return processed on n. The combine register and the
dispatch reservation both decide from this counter:

- a pair starts a new run when its second atom differs from that of the previous pair on n, or
  when O[n] is zero at dispatch, counting a return processed in the same cycle,
- the combine register of channel n is flushed in the cycle after the return that brings O[n]
  to zero, a cycle in which no return of channel n can be processed.

Both sides see the channel go idle at the same event, and each merged operation has one reserved
entry. Because returns arrive in dispatch order, a pair dispatched while O[n] is above zero
returns directly behind the previous pair and merges into the same combine register.

Each credit counter holds 0 to FORCE_CREDITS. A pair takes one credit and each credit pulse
returns one. The credit protocol and the errors that guard it are given in the interface.

Accumulation
------------

Each return {i2, i1, e, fz, fy, fx} adds (fx, fy, fz, e) to the row of atom i1 and (-fx, -fy,
-fz, 0) to the row of atom i2, modulo 2^32. The two atoms of a pair always differ.

The return unit of channel n registers the return and splits it into two operations. The
first-atom operation goes to the bank queue of i1 directly. Because the second atom is the
broadcast atom, consecutive returns on one channel usually share it. The combine register holds
one pending operation (atom, -fx, -fy, -fz). A return with the same second atom adds into it, and a
return with another second atom enqueues the held operation and starts the register anew.

Each bank queue accepts up to four operations per cycle (the first-atom operation and the
combine flush of each channel) and delivers one per cycle to its force bank. An entry holds the
row and the four 32-bit values (134 bits). The queue raises its near-full flag when it holds
QUEUE_DEPTH - 2 or more operations. The operations of one cycle are written through four
columns (entry position modulo 4), which leaves each entry a single write source. QUEUE_DEPTH
must therefore be a multiple of 4, or entries on either side of the wrap would share a column.

Queue depth
~~~~~~~~~~~

An entry is held from the dispatch of its pair until its operation leaves the queue. At the
largest round trip of 16 cycles, with about four more cycles for the return register, the
split, the queue write and the departure, an entry is held for about 20 cycles. In a dense run
the lane atoms of a vector hold consecutive slots and their first-atom operations spread evenly
over the four banks. At two pairs per cycle that is half an operation per bank per cycle, which
holds about 10 entries in each bank. The merged second-atom operations add one reservation per
channel and vector in the broadcast atom's bank, held for the six cycles of the vector and the
20 cycles after, which brings a bank to about 12 entries. A depth of 16 with the near-full flag
at 14 therefore sustains the full issue rate with a small margin, while 8 entries would limit it
to about one pair per cycle.

At a depth of 16 the workload run at a 16-cycle round trip keeps STALL_CYCLES at zero, and the
dense and stalls runs stall without loss.

Force bank loop
~~~~~~~~~~~~~~~

Each force bank completes one read-modify-write per cycle. An operation that leaves its bank
queue in cycle c has its row read by the macros at the end of c (edge E0). The macro output is
registered in a capture register at E1, the sum is formed from the capture register and
registered at E2, and it is written at E3. Both macros of the bank are read and written together.
A row read at the edge at which it is written returns the old data. Every forward therefore
lands in the capture register: the adder output for the operation one behind on the same row
(distance 1), the sum register for distance 2, and a register holding the last write for
distance 3. When consecutive operations hit one row the adder output returns to the capture
register, and the forward multiplexer and the 32-bit add must fit in one cycle. Pipelining
cannot remove this loop. The macro's read time is kept out of it, because the capture register
takes the macro output alone.

Export and clear
----------------

After the drain the export walk visits boxes 0 to 7 and slots 0 to count - 1 of the working
counts, in index order. For each atom it reads the row through the bank's maintenance access,
which writes the row to zero after reading it, and ships {energy, fz, fy, fx} as one beat.
Consecutive indices lie in different banks, which allows one atom per cycle. Empty boxes ship
nothing. When exp_ready has accepted the last beat, STATUS.DONE is set and the phase returns to
IDLE.

A maintenance access passes through the read-modify-write pipeline of its bank with an addend
of zero, so the sum register holds the row as read, and zero is written to the row. Its
read data follows 2 cycles after the access, marked by maint_rdata_valid.

After each core reset the clear sweep writes zero to rows 0 to 63 of the four banks in
parallel, which takes 64 cycles. A maintenance access and an accumulation operation cannot reach
a bank in the same cycle, because export begins only after the drain and the sweep only after
reset.

Front-end pipeline
------------------

Cycle 0 is the edge that launches a read address into a position bank.

====  ===================================================================
edge  stage
====  ===================================================================
1     the bank samples the address (ce_in is low while stalled)
2     read register
3     lane operand registers (the broadcast, one register per lane)
4     differences registered
5     shift, saturation and magnitude registered
6     squares registered
7     sum, compare and masks into the match vector register
====  ===================================================================

A position read reaches the registered match vector in 7 cycles, against the limit of 8. Each
lane keeps its own registered copy of the working THRESHOLD beside its compare, so the compare
does not wait for a fan-out tree from the control unit. The sideband of the broadcast pipeline
carries the broadcast record, index and buffer tag through stages 3 to 7 beside the lanes.

Stall
-----

The front end stalls as one. It consists of the sequencer, the position banks' ce_in, the read
register, the broadcast pipeline, the lane registers and the match vector register. The stall
condition (stall_next) is formed beside the match queue as the OR of three terms:

- the match queue has fewer than 2 free entries while its stall copy is clear, or fewer than 1
  while it is set,
- a dispatch channel has no credit,
- a bank queue holds QUEUE_DEPTH - 2 or more operations (14 at a depth of 16).

stall_next acts through registered stall copies, so a vector can still be pushed at the edge
that ends the cycle in which stall_next rises. While the match queue's copy is clear, one free
entry is kept for that push. While the copy is set no vector is pushed, and the stall has to
hold only while the queue is full. Both flags are registered from the occupancy after the
current push and pop, so they are exact in the cycle after.

stall_next is registered into one copy per lane and one per front-end unit (sequencer with the
banks' ce_in, read register, broadcast sideband and match vector push), which is LANES + 4
copies (12 at 8 lanes). Each copy is placed beside its loads and drives only the enables and
clock-gate enables of its region. The copies and the lanes' operand registers carry keep
attributes, because flat synthesis would otherwise merge each group into one flop. The target
check counts the stall copies and the operand registers in the synthesized netlist.

The bank is itself a pipeline stage, and its ce_in is driven by the sequencer's stall copy. A
bank that sampled the held address again would overwrite the read data in flight, and one atom
would be lost and another broadcast twice. The position macro holds rd_out while ce_in is low.

The stall reaches all front-end registers and clock gates in the cycle after stall_next. A
clock gate's enable is due earlier than a flop's data, because the gate's setup and its earlier
clock both count against it (see Timing budgets). An assertion in the RTL checks that
the match queue does not overflow.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

========  ==============  ==============  =============================================
clock     func period     shift period    use
========  ==============  ==============  =============================================
core_clk  1.0 ns          10 ns           datapath, macros, register file
cfg_clk   4.0 ns          10 ns           register port
========  ==============  ==============  =============================================

The two clocks are asynchronous. Each crossing is a sync_cell (two flops) on a level signal.
The register port's address, data and write flag are held stable by its handshake while they
cross, which makes a qualified crossing. The request level goes into the core and the
acknowledge level back.

Clock tree
~~~~~~~~~~

Each clock has one tree from its port on the south edge, built by the flow's tree builder with
sink clustering and BUFx12 (LVT) at every level. While the tree is built, its wires are
estimated as M5 (19 ohm/um) rather than at the platform's average of 51 ohm/um, because the
trunk is routed on M4 to M7.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - rule
   * - trunk
     - BUFx12 levels down to the leaf buffers, routed on M4 to M7 with the builder's double
       spacing on the root nets
   * - leaf nets
     - one BUFx12 drives a cluster of registers. A register more than 40 um from its leaf
       buffer is moved to a leaf of the same tree and depth that lies within 40 um, or gets a
       BUFx12 of its own beside it, one for each 30 um group. Each leaf buffer is then placed
       at the centre of its registers. Leaf nets are routed as signals on M2 to M7, and the
       40 um reach keeps them short enough for their layer not to matter
   * - clock gates
     - ICGx1, one for each enable that Yosys finds on four flops or more (166 on core_clk at
       8 lanes). Before the tree is built, each gate's registers are split into groups of at
       most 96 within 40 um of their median; each further group gets a copy of the gate on the
       same clock, enable and test enable, and each gate stands at its group's median (about
       500 gates). The builder takes the gates' clock pins as sinks of the trunk, builds a tree
       below each gate's output and balances the gated and free branches with delay buffers.
       scan_en drives every gate's test enable
   * - memories
     - the ten clock pins are held off the tree while it is built. Each memory then gets a
       BUFx12 beside its pins, fed from the nearest free tree net within 30 um that clocks it
       at least 45 ps before the median of the flops around it. The memories' inputs come
       from flops and their read path is the long one, so an early memory clock costs nothing
   * - port registers
     - a port register far from the mean arrival is moved to a leaf nearer it, so that the
       port budgets hold at every corner
   * - targets
     - clock slew at most 60 ps at every register clock pin and corner. Register insertion
       delay on core_clk about 400 ps at SS, and skew between the registers of one clock
       within 100 ps at SS
   * - reports
     - make clock-tree-report states the insertion delay and skew of the registers and the
       memories at SS, TT and FF on the routed block, with sign-off's parasitics

A clock gate sits one subtree above its registers, so its clock arrives earlier than theirs
by the insertion delay of that subtree (the gate lead, which make clock-tree-report states at
each corner). The copies keep that subtree to about one leaf level. Its enable must then arrive before the gate's own
clock, which is why the stall copies drive the gates of their own region (see Stall).

Resets
~~~~~~

core_rst_n and cfg_rst_n are active-low asynchronous inputs. Each enters a three-stage
reset synchronizer (pau_reset_sync), after which it acts as a synchronous reset in its domain.
No flop in the block has an asynchronous reset.

=======  =========================  =====================================================
stage    cell                       drives
=======  =========================  =====================================================
1        first flop of sync_cell    stage 2 only
2        second flop of sync_cell   early reset of imp_ready, exp_valid, dsp0_valid and
                                    dsp1_valid
3        one flop                   domain reset of the other registers with a reset
=======  =========================  =====================================================

The first stage can go metastable, and only the second stage is connected to it. If core_rst_n
is first sampled low at edge t, the handshake outputs are cleared at edge t + 2 and the rest of the
domain resets at edge t + 3, one cycle later if the first stage resolves late. No beat or pair
therefore moves at the edge at which the domain enters reset. Release passes through the same
chain, and the domain reset is released at the second edge after the first stage samples the
input high.
Because assertion also acts through the chain, a reset must be held low for at least four
cycles of its clock with the clock running. cfg_ack is cleared by the domain reset of the cfg
side, because a four-phase level has no transfer edge to protect.

No port accepts a transfer while the logic behind it is in reset:

- imp_ready, exp_valid and both dispatch valid outputs are low from the edge before the core
  domain reset until the core has left reset, and stay low during the clear sweep,
- return beats and credit pulses are ignored during core reset and the clear sweep,
- no register access is performed while the core is in reset, and a request waiting then is
  performed after the core leaves reset,
- while the cfg side is in reset, cfg_ack is low and cfg_req is ignored.

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - traffic
     - core reset alone
     - cfg reset alone
   * - import stream
     - beats taken before imp_ready clears are lost with the step
     - continues
   * - pairs and returns in flight
     - lost, with the force pipelines reset alongside, and the credits reload to FORCE_CREDITS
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
     - completes as stated in the interface
     - cut, and cfg_ack is low

After a core reset the first cycle accepts register accesses, including a request that waited
through the reset. A START written then is held pending until the sweep ends. Import beats,
returns and credit pulses are not accepted until the sweep has ended, and the first import beat
is accepted only after START has taken effect. After a cfg reset the first cfg_clk cycle
samples cfg_req, and a request seen then is served once the acknowledge of any cut access has
dropped. The core is not affected.

Scan
~~~~

Scan is full mux-D scan with 16 chains on scan_in[15:0] and scan_out[15:0], shifted with scan_en
at 100 MHz on both clocks. Chains 0 to 14 hold the core_clk flops and chain 15 the cfg_clk
flops. scan_en drives the test enable of each clock gate to let all flops shift. No chain ends
on the first stage of a synchronizer, which keeps that stage's single short load. The core_clk
flops are spread evenly over chains 0 to 14, about 1,170 flops a chain at the flop count of the
first synthesis. Scan flops are swapped in after floorplan and stitched by location after global
placement, and the chain order is delivered with the netlist. In RTL scan_out is tied to zero.

Size
----

The first synthesis, a flat Yosys synthesis of commit 1520146 at 12 lanes and 16 bank queue
entries, counted 86,308 cells and 17,526 flops, against the plan's 50,000 to 54,000 cells. At
about 3,000 cells a lane every accepted lane count lands far above 50,000, so the smallest, 8, is
nearest, and the unit is built with 8 lanes. The size of no other unit was changed to reach a
count. The target stays the requirements' planned size of about 50,000 cells. Sign-off bounds
the synthesized netlist at 1.5 times that, 75,000 cells, buffers and ties aside: the design as
built has 69,163 such cells, 75,340 with them and without the ten macros (run 021), and meets
the bound.

The table gives the plan's estimate at 12 lanes and the count of the design as built at 8 lanes
(run 012, commit a52316b). The unit counts come from a hierarchical synthesis with the flow's
script, which keeps module boundaries and so counts 88,597 cells in all. The flat synthesis that
the flow uses counts 75,350 cells, of which 20,811 are flops, 166 clock gates and 6,150 buffers
of the mapper's timing step (run 021), which global placement removes again before the placer's
own repair.

=======================================  ===============  ==============  =======
unit                                     plan, 12 lanes   built, 8 lanes  flops
=======================================  ===============  ==============  =======
filter lanes                             26,000           27,446          3,696
bank queues and returns                  12,000 - 16,000  25,639          9,380
match queue and dispatch                 4,000            13,826          3,125
force bank pipelines                     3,600            12,384          2,692
sequencer, broadcast, import, export,    4,500            9,302           2,577
control, registers, cfg port
total, hierarchical                      50,000 - 54,000  88,597          21,470
total, flat                                               75,350          20,811
=======================================  ===============  ==============  =======

A lane takes about 3,400 cells with its three lane buffers. The plan left out the four write
ports of each bank queue at 16 entries, and it was written for an 8-entry match queue and two
lane buffers, where the design has 32 entries and three. Each force bank pipeline came out at
about 3,100 cells against the plan's 900. Placement, the clock tree and hold repair add to the
flat count, and the run table gives the placed count of each run.

The floorplan script derives the core from the synthesized netlist. Every flop is counted at the
area of the scan flop that replaces it (SDFH, 0.3645 um2, against 0.2916 um2 for DFFHQN), and
every other cell and the ten macros (2,595 um2) at their own area. The sum is divided by the
utilization of 54 %, and the core is shaped 1.2 wide to 1 tall, with its height rounded up to
whole rows and its width to whole sites. Had plain flops been counted, the scan swap would have
added 1,278 um2 to the 17,526 flops of the first synthesis (0.0729 um2 each), about 4 % of the
core. Utilization is checked right after the swap.

The core of the design as built is given in the run table and the README.

Floorplan
---------

The outline is a rectangle 1.2 wide to 1 tall, sized as above. Data flows from the west edge to
the east edge and back to the west along the south.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - place
   * - position banks
     - west, stacked about mid-height, 10 um inside the west edge
   * - import
     - between the west edge and the banks, upper half
   * - sequencer and read register
     - just east of the bank pins, mid-height
   * - filter lanes
     - the centre band, as a grid of lane regions, no lane more than about 100 um from the read
       register
   * - match queue and dispatch
     - east of the lanes, beside the dispatch pins
   * - force banks
     - east third, two banks along the south edge and two below the keep-out
   * - return and bank queues
     - east, between the southern and the northern force banks, beside the return pins
   * - export
     - along the south, from the force banks to the export pins

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - macro
     - count
     - size (um)
     - orientation
   * - fakeram7_128x64
     - 2
     - 16.72 x 21.60
     - MY, with the pins facing east towards the sequencer
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.00
     - in each bank one MY and one R0, pins facing a channel that holds the bank's
       read-modify-write logic

The macros' signal pins lie on M4 along one edge (the west edge in R0).

=====================  ==========================================  ==========  ======
edge                   ports                                       layers      pins
=====================  ==========================================  ==========  ======
west, upper half       import                                      M4, M6      130
west, lower half       export                                      M4, M6      130
east, below keep-out   dispatch                                    M4, M6      292
east, lower half       return                                      M4, M6      290
south                  register port, clocks, resets, scan         M5          112
=====================  ==========================================  ==========  ======

Pins are placed by script from the interface's port table. The 582 east pins share the east
edge below the keep-out. In the first placed run that edge was about 145 um long, one pin per
0.50 um on each layer, which is one pin in 10 M4 tracks or in 7 M6 tracks. The supply pins are
on M9.

A 15 x 15 um keep-out at the north-east corner is reserved for the node's process monitor. It
holds a placement blockage and routing blockages on M1 to M4, no signal is routed below M5
within it, and no pin lies on the part of the north or east edge that bounds it. The rows are
cut at the keep-out, and the M1 and M2 rails end at its edge. It sits beside the dispatch pins,
where the return paths to the banks below it start.

Power grid and IR drop
----------------------

The standard-cell rails are on M1 and M2, the stripes on M5 and M6 every 5.4 um, straps on M7
every 5.4 um, and the top of the grid on M8 and M9 every 10.8 um, with the block's supply pins
on the M9 straps. Signals are routed on M2 to M7. Over each macro a grid of M5 stripes every
2.16 um reaches the macro's M4 supply pins and joins the M6 stripes above it.

The static drop on each supply net must stay within 3 % of the supply, which is 21 mV at the
typical 0.7 V at which power is analysed. The specification takes 1.5 mW per position bank and
2.5 mW per force macro. Sign-off adds these to each macro's own power at the workload's activity,
which gives about 8 mW for each force macro, 64 mW for the eight of them. They sit in two rows
along the east half of the south and north edges, so the grid there must carry about 90 mA into
a tenth of the core. The M6 stripes are thin (0.288 um) and carry current sideways only from the
nearest M7 strap. This is why the M7 straps are as close as the M6 stripes.

In run 011 sign-off counted 72.8 mW for the ten macros together, and its static drop analysis
gave 1.21 % (8.5 mV) as the worst drop.

In a hierarchy the drops of the levels add, so the 3 % holds from the node's bumps to the cells,
and the node's grid down to the block's M9 pins may take what the block leaves of it.

Timing budgets
--------------

Stages
~~~~~~

A register-to-register stage at 1.0 GHz has 970 ps after the 30 ps setup uncertainty. With 5 %
OCV on the data path about 924 ps of nominal delay remains. The macros' 218 ps read time comes
from a typical-only model and is derated by 10 % at all corners. The rows that rest on it
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - stage
     - budget
   * - address register to position or force macro
     - macro setup of 50 ps, 55 ps with the derate (estimate), leaving 915 ps for the flop and
       the wire
   * - position bank to read register
     - macro output of 218 ps, 252 ps with the derate and OCV (estimate), leaving 718 ps for the
       wire and the setup
   * - read register to lane operand registers
     - 970 ps for a wire of up to about 100 um with its repeaters
   * - force macro to capture register
     - macro output 252 ps (estimate), leaving 718 ps for the forward multiplexer and the setup
   * - capture register to capture register
     - 970 ps for the flop, the 32-bit add, the forward multiplexer and the setup
   * - stall_next to stall copies
     - 970 ps across the block, from the match queue to the copy beside each load
   * - stall copy to enables and clock-gate enables
     - 970 ps to a flop enable, and for a clock gate 970 ps less its setup (about 50 ps at SS)
       and the insertion delay of the branch below it

The last figure of the table comes from clock tree synthesis, and the slack of each row from the
timing runs after placement (see the run table). The stall and the broadcast are reported as two
path groups at both corners, with no multicycle or false path on either.

Ports
~~~~~

All ports are registered at the block edge. The external delay is the share of the period that
lies outside the block, and the rest, less the 30 ps uncertainty, is the budget inside, from the
pin to the port register or from the port register's clock to the pin.

======================  =================  =====================
interface               external delay     inside the block
======================  =================  =====================
import, export          500 ps of 1.0 ns   470 ps
dispatch, return        400 ps of 1.0 ns   570 ps
register port           1.8 ns of 4.0 ns   2,170 ps
all ports in shift      3.0 ns of 10 ns    6,970 ps
======================  =================  =====================

An output path includes the clock insertion delay to its port register. With a minimum external
delay of 0, an input path must be longer than the insertion delay at its port register plus
the flop's hold time and the 10 ps hold uncertainty. Hold is also met at the FF corner.
