Chiemsee-PAU interface
======================

Chiemsee-PAU receives the positions of eight boxes on a valid/ready import port, sends the
matching atom pairs to two force pipelines, accumulates the forces that they return, and ships
the totals on a valid/ready export port. A host programs it through a four-phase register port
on a separate clock (cfg_clk). All inputs and outputs are registered at the block edge. The
function behind the ports is given in the Chiemsee-PAU specification.

Ports
-----

The budget is the external input or output delay in functional mode. In shift mode all ports
have a budget of 3.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 12 18 30

   * - port
     - dir
     - width
     - clock
     - edge
     - budget and notes
   * - core_clk
     - in
     - 1
     -
     - south
     - 1.0 ns period or longer
   * - cfg_clk
     - in
     - 1
     -
     - south
     - 4.0 ns period or longer, asynchronous to core_clk; it can stop while cfg_req and cfg_ack
       are low
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - south
     - active low
   * - cfg_rst_n
     - in
     - 1
     - asynchronous
     - south
     - active low
   * - imp_valid
     - in
     - 1
     - core_clk
     - west, upper
     - 500 ps
   * - imp_ready
     - out
     - 1
     - core_clk
     - west, upper
     - 500 ps
   * - imp_data
     - in
     - 128
     - core_clk
     - west, upper
     - 500 ps
   * - exp_valid
     - out
     - 1
     - core_clk
     - west, lower
     - 500 ps
   * - exp_ready
     - in
     - 1
     - core_clk
     - west, lower
     - 500 ps
   * - exp_data
     - out
     - 128
     - core_clk
     - west, lower
     - 500 ps
   * - dsp0_valid, dsp1_valid
     - out
     - 1
     - core_clk
     - east, upper
     - 400 ps
   * - dsp0_data, dsp1_data
     - out
     - 144
     - core_clk
     - east, upper
     - 400 ps
   * - dsp0_credit, dsp1_credit
     - in
     - 1
     - core_clk
     - east, upper
     - 400 ps, one credit per cycle high
   * - ret0_valid, ret1_valid
     - in
     - 1
     - core_clk
     - east, lower
     - 400 ps
   * - ret0_data, ret1_data
     - in
     - 144
     - core_clk
     - east, lower
     - 400 ps
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - south
     - 1.8 ns, level
   * - cfg_we
     - in
     - 1
     - cfg_clk
     - south
     - 1.8 ns
   * - cfg_addr
     - in
     - 8
     - cfg_clk
     - south
     - 1.8 ns, register number
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - south
     - 1.8 ns
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - south
     - 1.8 ns, level
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - south
     - 1.8 ns
   * - scan_en
     - in
     - 1
     -
     - south
     - held low in functional mode
   * - scan_in
     - in
     - 16
     -
     - south
     - chains 0 to 14 core_clk, 15 cfg_clk
   * - scan_out
     - out
     - 16
     -
     - south
     -

Records
-------

A position record is 64 bits. The coordinates are 20-bit two's complement values, and the type
is carried along without being used.

=========  ======
bits       field
=========  ======
[19:0]     x
[39:20]    y
[59:40]    z
[63:60]    type
=========  ======

An atom index is 8 bits, {box[2:0], slot[4:0]}. The other records are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - record
     - width
     - fields
   * - import beat (imp_data)
     - 128
     - [63:0] atom of slot 2j, [127:64] atom of slot 2j + 1
   * - dispatch (dspN_data)
     - 144
     - [63:0] position_first, [127:64] position_second, [135:128] index_first,
       [143:136] index_second
   * - return (retN_data)
     - 144
     - [31:0] fx, [63:32] fy, [95:64] fz, [127:96] energy, [135:128] index_first,
       [143:136] index_second
   * - export beat (exp_data)
     - 128
     - [31:0] fx, [63:32] fy, [95:64] fz, [127:96] energy

The first atom of a pair is the lane atom and the second the broadcast atom. In box pair (0,0)
the lower index is first.

Import and export
-----------------

A beat moves at a rising edge of core_clk at which valid and ready are both high. Both ports have
two-entry skid buffers, so one beat moves per cycle while the other side holds its valid or
ready high. Once exp_valid is high it stays high with exp_data unchanged until the beat is
taken, unless a core reset intervenes. imp_ready can fall without a beat being taken.

Import beats come in box order, box 0 first, with ceil(count / 2) beats per box of the working
counts and none for a box of count 0. Beat j of box b holds slots 2j and 2j + 1. For an odd count
the upper atom of the last beat is written but not used. A step takes the sum of ceil(count / 2)
beats, at most 128.

Export beats come in index order, boxes 0 to 7 and slots 0 to count - 1, one beat per atom and
none for an empty box, at most 256 beats. The beat of atom a holds the sum, modulo 2^32 in each
field, of (fx, fy, fz, energy) over the returns whose index_first is a and of (-fx, -fy, -fz, 0)
over the returns whose index_second is a.

Dispatch and return
-------------------

A pair is sent on channel N by raising dspN_valid for one cycle with dspN_data. There is no
ready. Each channel holds FORCE_CREDITS (8) credits after core reset, a pair is sent only with a
credit, and each cycle in which dspN_credit is high returns one credit. Returns are valid-only.
Each cycle in which retN_valid is high carries one return on retN_data, which the unit always
takes. Both channels can send and receive in the same cycle.

A force pipeline connected to channel N must meet these requirements:

- it returns the results of channel N on retN in dispatch order, with index_first and
  index_second of the pair unchanged,
- it returns a pair sent in cycle c no later than cycle c + 16 while pairs arrive at one per
  cycle (the largest round trip),
- it raises dspN_credit once for each pair that leaves its input buffer of FORCE_CREDITS entries,
- it is reset with core_rst_n, so that after a core reset it holds FORCE_CREDITS free entries,
  and no return or credit of a pair sent before the reset reaches the unit after the clear
  sweep has ended.

A longer round trip gives the same totals with more stall cycles, because queue entries are
reserved at dispatch.

A credit pulse that finds the channel's credit counter at FORCE_CREDITS is dropped and sets
STATUS.CREDIT_ERROR. A return that arrives with no pair outstanding on its channel is dropped and
sets STATUS.RETURN_ERROR.

Registers
---------

Registers are 32 bits wide and addressed by register number on cfg_addr. Bits not listed read
0. Other addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONFIG
     - RO
     - 0x20100808
     - [7:0] LANES, [15:8] FORCE_CREDITS, [23:16] QUEUE_DEPTH, [31:24] MATCH_DEPTH (8 lanes,
       8 credits, 16 queue entries and 32 match vectors)
   * - 0x01
     - CONTROL
     - WO
     - 0
     - [0] START, writing 1 requests a step, reads 0
   * - 0x02
     - STATUS
     - RO, W1C [6:4]
     - 0x00000005
     - see below (reset value during the clear sweep)
   * - 0x03
     - SHIFT
     - RW
     - 0
     - [4:0] right shift of the differences
   * - 0x04
     - THRESHOLD
     - RW
     - 0
     - [17:0] match threshold of the sum of squares
   * - 0x05
     - STENCIL_CYCLES
     - RO
     - 0
     - [31:0] cycles from the first position read to the last
   * - 0x06
     - STALL_CYCLES
     - RO
     - 0
     - [31:0] cycles in that window without a read
   * - 0x07
     - PAIR_COUNT
     - RO
     - 0
     - [31:0] pairs dispatched in the current or last step
   * - 0x08 to 0x0F
     - BOX_COUNT0 to BOX_COUNT7
     - RW
     - 0
     - [5:0] atom count of box 0 to 7

========  ==============  ===========================================================
bit       STATUS field    meaning
========  ==============  ===========================================================
0         BUSY            phase is not IDLE
1         DONE            set at the end of export, cleared when START takes effect
2         CLEARING        phase is CLEAR
3         START_PENDING   a START is held until the clear sweep ends
4         START_ERROR     a START arrived during a step (sticky)
5         CREDIT_ERROR    a credit pulse was dropped (sticky)
6         RETURN_ERROR    a return was dropped (sticky)
[10:8]    PHASE           0 CLEAR, 1 IDLE, 2 IMPORT, 3 STENCIL, 4 DRAIN, 5 EXPORT
========  ==============  ===========================================================

STATUS reads 0x00000100 in IDLE after the sweep. Writing 1 to bits 4 to 6 clears them, and an
error in the same cycle as the clearing write leaves its bit set. A THRESHOLD write whose 32-bit
value is above 261,121 stores 261,121, and a BOX_COUNT write above 32 stores 32, the value being
compared as a whole unsigned word. A SHIFT write stores bits [4:0]. Reads return the stored
values. STENCIL_CYCLES, STALL_CYCLES and PAIR_COUNT are cleared when START takes effect and hold
their values after the step. They count registered strobes, so a read during the step lags by
one cycle, and they are exact once the step is over.

Register port
-------------

An access is a four-phase handshake on cfg_clk:

1. the host raises cfg_req with cfg_we, cfg_addr and cfg_wdata, and holds them stable,
2. the unit performs the access once and raises cfg_ack, with cfg_rdata for a read,
3. the host drops cfg_req,
4. the unit drops cfg_ack.

The host raises the next cfg_req only after cfg_ack is low. cfg_rdata is valid while cfg_ack is
high after a read. The access is performed in the core_clk domain, which the request reaches
and the acknowledge leaves through two-flop synchronizers, so an access takes a few cycles of
each clock.

Step protocol
-------------

1. After a core reset the unit sweeps the force banks (STATUS.CLEARING, 64 core_clk cycles).
   Registers can be accessed during the sweep.
2. The host writes BOX_COUNT0 to BOX_COUNT7, SHIFT and THRESHOLD, in any order, and then writes 1
   to CONTROL.START.
3. START is accepted in IDLE. A START written during the sweep is held pending and takes effect
   when the sweep ends. A START written during IMPORT, STENCIL, DRAIN or EXPORT is ignored and
   sets STATUS.START_ERROR.
4. When START takes effect the unit copies BOX_COUNT, SHIFT and THRESHOLD into working copies,
   which it uses until the end of the step's export, clears STATUS.DONE, STENCIL_CYCLES,
   STALL_CYCLES and PAIR_COUNT, and enters IMPORT.
5. imp_ready can rise only in IMPORT. It stays low from the last import beat until the next START
   takes effect.
6. The unit runs the stencil, drains, and ships the totals on the export port.
7. When the last export beat has been taken, or at once if the working counts give no beat,
   STATUS.DONE is set and the unit returns to IDLE.

A core reset abandons the step and returns the registers to their reset values, so the host
writes them again before the next START.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two returns name one force row, on one channel or on both
     - both are accumulated, in an order that is free, and the sums wrap modulo 2^32
   * - two pairs ready in one cycle
     - which pair goes on which channel is free, as is the order of pairs, and only the set of
       pairs sent in a step is specified
   * - a channel has no credit
     - no pair is sent on that channel, the other channel goes on sending, and the front end
       stalls until the credit returns
   * - import beat offered during a stencil or any phase but IMPORT
     - imp_ready is low and the beat waits for the next step's IMPORT
   * - register write during a step
     - the register changes, and the working copies do not change until the next START
   * - BOX_COUNT written during export
     - the register changes, and export goes on with the working counts
   * - registers written after START while it is pending in the sweep
     - the new values are used, since the working copies are taken when START takes effect
   * - export and clear sweep
     - cannot overlap, because the sweep follows only a core reset, which ends any export
   * - START during the clear sweep
     - held pending (START_PENDING), and a second START leaves one START pending
   * - START during a step
     - ignored, STATUS.START_ERROR set
   * - START during core reset
     - acknowledged after the core leaves reset, then pending until the sweep ends
   * - return with no pair outstanding on its channel
     - dropped, STATUS.RETURN_ERROR set
   * - credit pulse with the counter at FORCE_CREDITS
     - dropped, STATUS.CREDIT_ERROR set
   * - return or credit pulse during core reset or the sweep
     - ignored, no error bit set
   * - register access acknowledged by the core before a core reset
     - completes with its pre-reset read data and is not repeated, and a write performed
       before the reset is then undone by it
   * - register access arriving while the core is in reset
     - performed once the core leaves reset, on the reset register values
   * - register access cut by a cfg reset
     - cfg_ack is low after the reset, and the access may or may not have been performed, so
       the host repeats it (a repeated START finds the step running and sets START_ERROR)
   * - register request raised while the cfg side is in reset
     - ignored while the reset lasts, and performed once if cfg_req is still high in the first
       cfg_clk cycle after it
   * - clearing write to STATUS in the cycle of a new error
     - the bit stays set
