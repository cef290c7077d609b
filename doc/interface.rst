Korat-SHR interface
===================

Korat-SHR has two AXI4-Stream pixel ports, a register ring node and scan ports. This document
lists what you see at each port and register, and what happens wherever two requests can meet
on one address or resource. The function behind it is given in the Korat-SHR specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - North
     - Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - North
     - Core reset, active low, at least 64 ``clk`` cycles
   * - ``rng_clk``
     - in
     - 1
     -
     - North
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rng_rst_n``
     - in
     - 1
     - async
     - North
     - Ring node reset, active low, at least 8 ``rng_clk`` cycles
   * - ``rng_node_id``
     - in
     - 4
     - static
     - North
     - Node number of this block on the ring, held constant
   * - ``rng_in_valid``
     - in
     - 1
     - ``rng_clk``
     - North
     - A flit is present on ``rng_in_data``
   * - ``rng_in_data``
     - in
     - 56
     - ``rng_clk``
     - North
     - Flit from the previous node
   * - ``rng_out_valid``
     - out
     - 1
     - ``rng_clk``
     - North
     - A flit is present on ``rng_out_data``
   * - ``rng_out_data``
     - out
     - 56
     - ``rng_clk``
     - North
     - Flit to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - North
     - Mode, 0 for ``func`` and 1 for ``shift``, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - both
     - North
     - Scan chain inputs, chains 0 to 14 on ``clk`` and chain 15 on ``rng_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - North
     - Scan chain outputs, same clocks as ``scan_in``
   * - ``s_axis_tdata``
     - in
     - 72
     - ``clk``
     - West
     - Input pixel pair
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - West
     - The source presents a pair
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - West
     - The block accepts a pair. Low in reset, while the output stalls, and for a pair with
       TUSER while the frame gate is closed
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - West
     - Start of frame, with the first pair of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - West
     - End of line, with the last pair of a line
   * - ``m_axis_tdata``
     - out
     - 72
     - ``clk``
     - East
     - Output pixel pair
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - East
     - The block presents a pair
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - East
     - The sink accepts a pair
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - East
     - Start of frame, passed with its pair
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - East
     - End of line, passed with its pair

TDATA holds pixel 0 in bits 35:0 and pixel 1 in bits 71:36. Within a pixel, Y is in the low 12
bits, Cb in the next 12 and Cr in the top 12 (bits 11:0, 23:12 and 35:24 of pixel 0). Samples are
full-range and chroma is centred on 2048. Pixel 0 is the left pixel of the pair.

Both streams follow AXI4-Stream. A transfer happens at a rising edge of ``clk`` where TVALID and
TREADY are both high. The block never lowers ``m_axis_tvalid`` without a transfer except in a core
reset, and it never raises ``s_axis_tready`` during a core reset.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func``
     - ``shift``
   * - Pixel inputs (``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``m_axis_tready``)
     - 350 ps input delay on ``clk``
     - 4.5 ns on ``clk``
   * - Pixel outputs (``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``s_axis_tready``)
     - 400 ps output delay on ``clk``
     - 4.5 ns on ``clk``
   * - Ring ports (``rng_node_id``, ``rng_in_valid``, ``rng_in_data``, ``rng_out_valid``,
       ``rng_out_data``)
     - 4.5 ns on ``rng_clk``
     - 4.5 ns on ``rng_clk``
   * - ``scan_en``
     - Held at 0 by case analysis, so its 450 ps input delay on ``clk`` times no path
     - 4.5 ns on ``clk``, and at most 10 ns from its ``clk`` launch to the registers on
       ``rng_clk``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 450 ps on ``clk`` (45% of the period)
     - 4.5 ns on ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4.5 ns on ``rng_clk``
     - 4.5 ns on ``rng_clk``
   * - ``rst_n``, ``rng_rst_n``
     - At most 1 ns from the port to the reset synchronizer, no hold check
     - The same

The pixel budgets cover both sides of the abutted interface. ``s_axis_tready`` depends on
``s_axis_tvalid`` and ``s_axis_tuser`` through one gate inside the block, and that path is timed
between the two pixel budgets. Every input is driven by a BUFx2_ASAP7_75t_R and every port is loaded with 5 fF.
Delays count from the mean clock arrival at the registers. In ``shift`` both clocks have a
period of 10 ns, and ``scan_en`` is free, so every register behind a clock gate is clocked and
every scan hop and scan port is timed.

Pixel latency and flow control
------------------------------

Every pair whose input transfer completes at edge n completes its output transfer at edge
n + 29 when ``m_axis_tready`` is high (``m_axis_tvalid`` is high from edge n + 28). A start of
frame is no exception, because the frame gate makes it wait before its transfer. While
``m_axis_tready`` is low the block stops in step, taking at most one more pair into its skid
buffer. With the source and the sink both ready, one pair moves every
cycle, inside lines and across line ends.

``s_axis_tready`` is low in three cases: in core reset, while the output stalls the pipe, and
while a pair with TUSER is presented and the frame gate is closed. The gate refuses a start of
frame until the grid is idle (the previous frame's grid writes have landed and the banks have
swapped), the fetch unit is ready, no commit is pending and the pause bit is clear.
``s_axis_tready`` therefore depends on ``s_axis_tvalid`` and ``s_axis_tuser`` in the same
cycle. A start of frame waits at the port, and every pair that transfers leaves 29 cycles later.

How long a start of frame waits at the port is free. The gate never refuses it once it follows
a frame's last pair after the number of idle cycles (cycles with ``s_axis_tvalid`` low) given
below. The counts hold for every WIDTH and HEIGHT while ``m_axis_tready`` stays high.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Frame before the start of frame
     - LOG_BITS 10
     - 11
     - 12
     - 13
   * - No commit requested
     - 72
     - 76
     - 80
     - 81
   * - Commit requested before its last pair
     - 74
     - 78
     - 82
     - 83

A commit that the core carries out at edge E after the frame's last pair closes the gate again.
The gate then never refuses a start of frame that is presented from edge E + 11 on, once the
count for a commit has also passed. After a frame that ended early the gate refuses the next
start of frame however long the source was idle, because the grid closes such a frame only once
that start of frame waits at the port. While CONTROL.pause is set the start of frame waits until
the bit is cleared.

A pair that arrives when no frame is in progress and has no TUSER is outside a frame. It gets a
target gain of 0 in both lanes, so it passes unchanged, except that on a line that started
inside a frame the gain falls toward 0 by at most the step per pixel. Pairs after a core reset
and before the first TUSER are outside a frame. Such a pair never feeds the grid and never ends
or completes a frame, even where it stands on the last programmed position (the line that
follows a frame after a commit that raised HEIGHT by one). Its short-line, long-line and
long-frame events are counted as usual.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Bits not listed read 0 and are ignored on a
write. A write to an unmapped address, or to a read-only register, is answered with error and
changes nothing. A read of an unmapped address is answered with error and data 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - [31:16] 0x4B53, [15:8] register map revision, [7:0] LOG_BITS (0x4B53000A in revision 0
       and 0x4B53010A in revision 1, as built with LOG_BITS = 10)
   * - 0x0001
     - CONTROL
     - RW
     - [0] pause. [1] commit: writing 1 requests a commit, writing 0 does not cancel one, and it
       reads 1 while a commit is pending.
   * - 0x0002
     - STATUS
     - RO
     - [0] frame in progress (from the entry of its TUSER pair into stage 2 until its last
       programmed pair, or the next TUSER pair, enters stage 2), [1] start of frame refused by
       the gate (a TUSER pair presented in the previous cycle that the gate did not let in),
       [2] pipe empty (no pair in stages 2 to 29 or the skid buffer, so a pair in stage 1 does
       not count), [3] table window open, [4] read bank valid, [5] read bank index, [6] grid
       idle (from a bank swap or a core reset until the next TUSER pair enters stage 2),
       [7] commit pending
   * - 0x0003
     - LINE_ERRORS
     - RW
     - [15:0] short lines, [31:16] long lines
   * - 0x0004
     - FRAME_ERRORS
     - RW
     - [15:0] early starts of frame, [31:16] long frames
   * - 0x0005
     - FRAME_COUNT
     - RO
     - [31:0] good frames, wraps. Only a frame in progress can complete a good frame.
   * - 0x0010
     - WIDTH
     - RW staging
     - [5:0] frame width in level-1 columns of 128 pixels, saturated to 2 to 60
   * - 0x0011
     - HEIGHT
     - RW staging
     - [12:0] frame height in lines, saturated to 128 to 4352
   * - 0x0012
     - SIMILARITY
     - RW staging
     - [1:0] similarity shift
   * - 0x0013
     - LEVEL2
     - RW staging
     - [7:0] blend weight base, [15:8] blend weight slope
   * - 0x0014
     - SHADOW
     - RW staging
     - [11:0] knee (Q4.8), [23:16] slope
   * - 0x0015
     - HIGHLIGHT
     - RW staging
     - [11:0] knee (Q4.8), [23:16] slope
   * - 0x0016
     - STEP
     - RW staging
     - [11:0] gain-limit step (Q4.12)
   * - 0x1000 to 0x10FF
     - SHADOW_CURVE
     - RW table
     - Entry i at 0x1000 + i: [15:0] value, [31:16] slope, both signed Q4.12
   * - 0x1100 to 0x11FF
     - HIGHLIGHT_CURVE
     - RW table
     - Entry i at 0x1100 + i, same fields

.. list-table:: Settings after a core reset
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Default
     - Meaning
   * - WIDTH
     - 60
     - 7680 pixels
   * - HEIGHT
     - 4320
     - 8K frame
   * - SIMILARITY
     - 0
     -
   * - LEVEL2 base, slope
     - 64, 0
     - One quarter level 2
   * - SHADOW knee, slope
     - 0x400, 0
     - Mask 0, no shadow gain
   * - HIGHLIGHT knee, slope
     - 0xA00, 0
     - Mask 0, no highlight gain
   * - STEP
     - 0xFFF
     - About one stop per pixel

Field details:

* WIDTH and HEIGHT are saturated from their field bits, so a write of 64 to WIDTH (field value
  0) gives 2 columns, and a HEIGHT above 8191 is taken modulo 8192 before saturation.
* Every write to CONTROL also writes the pause bit, so a commit written while paused must keep
  bit 0 set.
* The counters saturate at 0xFFFF. How a write to LINE_ERRORS or FRAME_ERRORS clears them
  depends on the register map revision (below).
* An event, and a good frame, are counted one cycle after the pair that raises it enters stage 2.
* Reads of the staging registers return the staging copy, not the active one.
* The table entries have no reset. They hold their contents through a core reset and are
  undefined after power-up, so software loads both curves before it streams the first frames.
* A table read returns lane 0's copy. A table write writes both lanes' copies in one cycle.
* STATUS changes with the stream, and a read shows the state in the cycle in which the core
  carried it out.

Register map revisions
~~~~~~~~~~~~~~~~~~~~~~

ID bits 15:8 give the revision of the register map, so that software can tell the clear rules of
the error counters apart. Every other register and field is the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Revision
     - ID
     - Clear of the error counters
   * - 0 (release 1.3 and earlier)
     - 0x4B53000A
     - Any write to LINE_ERRORS or FRAME_ERRORS clears both of its counters, whatever the data.
   * - 1 (from release 1.4)
     - 0x4B53010A
     - A write to LINE_ERRORS clears the short-line counter when data bit 0 is 1 and the
       long-line counter when data bit 16 is 1. A write to FRAME_ERRORS clears the early-start
       counter on bit 0 and the long-frame counter on bit 16. A counter whose bit is 0 keeps its
       count and goes on counting, so a write of 0 clears nothing. Other data bits are ignored.
       The write is answered done in every case.

In both revisions an event in the same cycle as a clear of its counter leaves that counter at 1,
and a counter that is not cleared counts an event in that cycle as usual. A write of 0x00010001
clears both counters in either revision, so software that writes it works on both. A clear that
the ring carries out twice (a retry of the same write) clears again, which loses only the events
between the two.

Commit and table window
~~~~~~~~~~~~~~~~~~~~~~~

A commit copies every staging setting into the active copy at once. A pending commit closes the
frame gate, and it is applied once the gate has been closed for a full cycle, the pipe is empty,
no TUSER pair is in stage 1, the grid is idle (STATUS bit 6), and either no frame is in progress
or a start of frame waits at the input with stage 1 empty. After a frame that ended early the
grid stays busy until the next start of frame is presented, and the commit waits for it. A
commit that changes WIDTH or HEIGHT makes both banks invalid, so the next frame passes
unchanged.

Table accesses are carried out only in the table window, which is open when the pipe is empty,
no TUSER pair is in stage 1, and either no frame is in progress or a start of frame waits at the
input with stage 1 empty. Outside the window a table access is answered not done by the core
and retry by the node, and nothing is written. To load
tables during a stream, set CONTROL.pause, repeat a STATUS read until bit 3 is set, load the
entries, and clear the pause bit.

Register ring
-------------

Flit format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Values
   * - [55:54]
     - kind
     - 0 read, 1 write, 2 response, 3 other
   * - [53:50]
     - node
     - Target node of a request, or answering node of a response
   * - [49:48]
     - status
     - In a response: 0 ok, 1 retry, 2 error, 3 reserved
   * - [47:32]
     - address
     - Register word address
   * - [31:0]
     - data
     - Write data, or read data in an ok response to a read

``rng_in_valid`` qualifies ``rng_in_data``. The node registers every flit for one ``rng_clk``
cycle and forwards it unchanged, except a read or a write whose node field equals
``rng_node_id``. That request is replaced in the same slot by this node's response, with kind 2,
the same node and address, the status of the answer, and as data the read data of a collected
read (0 after an error) or otherwise the request's data field. Responses and flits of kind 3 are
always forwarded unchanged.

Accesses
~~~~~~~~

Every access is carried into the ``clk`` domain over a four-phase handshake. The first request
for an access is always answered with retry, and software repeats the same request until it
gets ok or error. Send each repeat only after the answer to the previous request has come back.
Only one master may have an access in progress at this node at a time, because the node keeps
one access and a different request discards a finished result.

For a master that sends each repeat as soon as the answer to the previous request has come back, with R ``rng_clk`` cycles from sending a request to
receiving its answer, the answer that collects the result arrives at most 8 + 2R ``rng_clk``
cycles after the first request was sent (12 for R = 2), at any clock ratio inside the window of
the specification's section Clock ratio. The bound allows for the previous access's handshake
to return to idle and for each synchronizer to resolve a cycle late. A core reset that cuts the
access adds the reset, and the collecting answer then arrives at most 8 + 2R cycles after
``rst_n`` rises again. Requests that arrive during a ring reset get no answer, and the bound
counts from the first request that reaches the node two ``rng_clk`` edges or more after
``rng_rst_n`` rises. A table access outside the table window is answered retry until the window
opens, and the bound counts from the opening.

Every register access is idempotent (no clear-on-read, no auto-increment), so an access may be
carried out more than once.

The node keeps at most one access. Its answer to a request for this node depends on its state.

.. list-table::
   :header-rows: 1
   :widths: 28 28 22 22

   * - Node state
     - Request
     - Answer
     - Next state
   * - Idle
     - Any read or write
     - retry
     - Access outstanding
   * - Access outstanding
     - Any read or write
     - retry
     - Unchanged, the request is not recorded
   * - Result ok or error
     - Identical
     - ok with data, or error
     - Idle, the result is consumed
   * - Result not done
     - Identical
     - retry
     - Access outstanding again
   * - Any result
     - Different
     - retry
     - Result discarded, the new access outstanding

Two requests are identical when their kind and address are equal and, for writes, their data.
A completed result is handed out once. After an identical repeat has collected it, the next
identical request launches a new access, so software that polls a register sees fresh data. An
access whose result is discarded has still been carried out, so a discarded write has taken
effect. A not-done result arises only from a table access outside the window. Software that
repeats a table write while the window is shut keeps getting retry, and the write is carried
out on the first repeat after the window opens.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring request while an access is outstanding
     - Answered retry. The outstanding access goes on and its result is kept for its own
       repeat.
   * - Identical repeat after completion
     - Collects the stored result (ok with data, or error) and leaves the node idle. A further
       identical request starts a new access.
   * - Different request after completion
     - The stored result is discarded, the new access is launched and the request is answered
       retry. A discarded write has been carried out.
   * - Table write outside a window
     - The core answers not done within four ``clk`` cycles of the node raising the request,
       the node answers retry and nothing is written. The ring stays free, so a STATUS read in the next slot is launched (retry)
       and collected with ok on its repeat.
   * - Table write against a start of frame
     - The window is sampled in a register, so a table write that completes in the cycle after
       a TUSER transfer can still be carried out. The frame's pixels then use the
       new entry, because they reach the tables 14 stages later. The order is free, and the
       testbench accepts the write as done before that frame or refused.
   * - Table access and pixel read of the tables
     - They never meet. The window requires an empty pipe, and a pair that enters stage 2 after
       the window was sampled reaches the tables 14 stages later, after the access.
   * - Commit against a start of frame
     - The gate is a register, so a commit carried out in the core at edge E refuses a start of
       frame from edge E + 2 on. A TUSER pair that transfers at edge E + 1 or earlier starts its
       frame with the previous settings, and the commit applies to the next frame. For a commit
       that completes around the TUSER transfer the order is free, and the testbench accepts
       either frame.
   * - Register write and commit in the same cycle
     - The active copy takes the staging value from before the write, and the new value waits
       for the next commit. A commit request carried out at the edge that applies the previous
       commit is merged with it, which has the same effect, because only one access is carried
       out at a time and the staging copy cannot change in between. A request carried out one
       cycle or more after that edge stays pending and is applied at the next opportunity.
   * - Commit and a pair outside a frame
     - The input's copy of the frame limits follows the active copy one cycle later, so a pair
       outside a frame that is accepted in the cycle after a commit is placed with the previous
       width and height. Only its line events can differ, because its target gain is 0 either
       way. Which pair outside a frame is the first placed with the new limits is free.
   * - Line outside a frame against a start of frame
     - The start of frame is gated as usual. The pairs of the line never reach the grid builder
       and never step the fetch unit's cell windows, so the frame, its grid, the validity of the
       bank that it reads and FRAME_COUNT are the same as without the line. Only the line's own
       events are counted.
   * - Counter clear and event in the same cycle
     - The counter is left at 1, so the event is not lost.
   * - Builder and fetch unit on a grid bank
     - They never meet. The builder writes only its write bank and the fetch unit reads only
       the read bank. The swap happens only after the builder's last write has landed and
       before the gate lets the next start of frame in. The fetch unit takes read data from the
       bank it addressed, even across a swap.
   * - Output stall against the frame gate
     - The stall holds ``s_axis_tready`` low for every pair, the gate only for a pair with TUSER.
       A refused start of frame transfers in the first cycle in which the gate is open and the
       pipe advances, whichever releases last. No pair is lost or repeated.
   * - Pause set in the middle of a frame, with idle cycles between lines
     - The frame goes on normally. The window stays shut, even while the pipe is empty between
       lines, until the frame's last programmed pair has entered the pipe and the pipe has
       drained. The gate then refuses the next start of frame. If the frame ends early, the
       window opens once the next start of frame waits at the input and the pipe has drained.
   * - Commit while paused
     - Applied as soon as the window condition holds, while the gate still refuses the next
       start of frame for the pause.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

The internal reset of each domain asserts and releases two cycles of its clock after its input
edge. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` during pixel input
     - Pairs accepted before the internal reset asserts are lost with the rest of the pipe.
       ``s_axis_tready`` is low during the internal reset and can be high in the first cycle
       after it. Pairs before the next TUSER are outside a frame, pass unchanged and count one
       long frame.
   * - ``rst_n`` during pixel output
     - ``m_axis_tvalid`` stays high in the first cycle of the internal reset and falls at the
       next edge, the third after ``rst_n`` falls. The pair that it presented is delivered if
       the sink accepts it at that edge, and is lost otherwise.
   * - ``rst_n`` during a ring access
     - The node answers retry. After the reset the core sees the request still raised and
       carries the access out again, and the repeat collects its result. A read then returns
       the value before or after the reset, depending on which execution it sees. A write takes
       effect before the reset, which returns the register to its default, or again after it. A core reset
       shorter than 64 cycles can corrupt the read data and is not allowed.
   * - ``rng_rst_n`` during a ring access
     - The node drops the access and its result. The core completes the access it has taken,
       so a write takes effect. The node raises its next request only after the core's
       acknowledge and busy are both low, so the first request after the reset is answered
       retry and served correctly.
   * - ``rng_rst_n`` while flits pass
     - Flits that arrive during the internal reset are dropped, including those for other nodes,
       and ``rng_out_valid`` is low. The ring master repeats requests that got no answer.
   * - Both resets together
     - Both domains return to idle. The tables keep their contents.

In the first cycle after the core reset ends, a ring access is served normally and the input
accepts a pair without TUSER. A pair with TUSER is refused until the gate opens, once the fetch
unit has loaded the first line's cells, so the first start of frame can transfer at the ninth
``clk`` edge after the edge that first samples ``rst_n`` high, and not earlier. In the first
``rng_clk`` cycle after the ring reset ends, a flit is forwarded or answered normally.
