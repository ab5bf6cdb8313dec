Pukeko-TXB interface
====================

Pukeko-TXB returns texels to the filter unit of one texture unit. The address
unit sends one pixel quad per cycle, the block reads its sixteen texels from a
32 KB line store and returns them in order, and the L2 writes lines into the
store. This document states what is seen at the ports and registers. Timing
budgets and the floorplan are in the implementation plan.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``. An
edge is a rising edge of ``clk``. A transfer on a valid/ready port completes
at the edge where both signals are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - block clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``req_valid``
     - in
     - 1
     - a quad is offered
   * - ``req_ready``
     - out
     - 1
     - the block takes a quad, driven from a register
   * - ``req_addr``
     - in
     - 208
     - sixteen 13-bit texel addresses, lane ``i`` at ``[13*i +: 13]``
   * - ``req_mask``
     - in
     - 16
     - lane enables, lane ``i`` at bit ``i``
   * - ``req_tag``
     - in
     - 16
     - request tag, returned with the texels
   * - ``fill_valid``
     - in
     - 1
     - a fill beat is sent, one credit spent
   * - ``fill_beat``
     - in
     - 1
     - beat number, 0 for rows 0 and 1, 1 for rows 2 and 3
   * - ``fill_line``
     - in
     - 8
     - line number written
   * - ``fill_data``
     - in
     - 512
     - sixteen texels of the beat
   * - ``fill_credit``
     - out
     - 1
     - one fill credit returned in each cycle it is high
   * - ``tex_valid``
     - out
     - 1
     - a completed request is offered
   * - ``tex_ready``
     - in
     - 1
     - the filter unit takes it
   * - ``tex_tag``
     - out
     - 16
     - the request's tag
   * - ``tex_data``
     - out
     - 512
     - sixteen texels, lane ``i`` at ``[32*i +: 32]``
   * - ``reg_req``
     - in
     - 1
     - register access requested
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access acknowledged, one cycle per access
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``alarm``
     - out
     - 1
     - droop alarm from the sensor
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Texel addresses and the line store
----------------------------------

A line holds an 8 by 4 tile of RGBA8 texels, 32 bits each, and the store holds
256 lines. A lane's address is ``{line[7:0], y[1:0], x[2:0]}``: bits 12 to 5
give the line, bits 4 and 3 the row ``y`` and bits 2 to 0 the column ``x``.

A quad has sixteen lanes. Lane ``i`` belongs to footprint ``i / 4``, and the
four lanes of a footprint are normally its texels (x0, y0), (x1, y0), (x0, y1)
and (x1, y1), but the block places no rule on the addresses. A lane whose
``req_mask`` bit is 0 reads nothing and returns zero.

Texel (x, y) of line L is stored in bank ``{y[1:0], x[1:0]}`` at word L, in
bits 31 to 0 of the word when ``x[2]`` is 0 and in bits 63 to 32 when it is 1.
Any 2x2 footprint therefore uses four different banks.

Requests
--------

The address unit holds ``req_valid`` and the request fields stable from the
cycle it raises ``req_valid`` until the transfer. ``req_ready`` depends only on
the block's state, never on ``req_valid`` in the same cycle. A stream of quads
in which no two enabled lanes of one quad read different lines from the same
bank, and with no fill beat, is accepted at one quad per edge, once the quads
ahead of it have left the solver and a staging slot is free, for as long as
``tex_ready`` stays high.

Lanes of one quad that read the same word of the same bank are served by one
bank read. Lanes that read different words of one bank are served in
successive cycles. A quad with no fill collision takes R solver cycles, where
R is the largest number of different lines that its enabled lanes read from any
one bank, and one cycle when no lane is enabled. Each fill beat written while
the quad has lanes pending on its banks can add one cycle. While a quad takes
more than one cycle, later quads wait.

The block accepts at least ``STAGE_DEPTH`` (64) quads while ``tex_ready`` is
held low, and at most ``STAGE_DEPTH`` plus five, before it holds ``req_ready``
low. Whenever it holds ``req_ready`` low because the staging buffer is full,
it raises ``req_ready`` again within 16 edges after the next texel transfer.

Texel return
------------

Requests are returned in the order they were accepted, each exactly once, with
the tag they were sent with. Lane ``i`` of ``tex_data`` holds the texel that
lane ``i`` addressed, or zero when its ``req_mask`` bit was 0. A quad with no
lane enabled returns its tag with all texels zero.

Once ``tex_valid`` is high it stays high, with ``tex_tag`` and ``tex_data``
unchanged, until the transfer. The filter unit may hold ``tex_ready`` low for
any number of cycles.

Latency is counted in edges from the request transfer to the texel transfer,
with ``tex_ready`` held high. It is 9 for a quad that takes one solver cycle
and is not held behind an earlier quad, and at most 12 for a quad that is
delayed only by one fill beat.

Fills and credits
-----------------

The L2 writes a line as two beats, beat 0 carrying rows 0 and 1 and beat 1
rows 2 and 3, in either order. In beat ``y[1]``, texel (x, y) of the line is at
``fill_data[32*(8*y[0] + x) +: 32]``, so each beat is two rows in raster order
with x increasing. A beat is accepted at every edge where ``fill_valid`` is
high outside reset, whatever else the block is doing, and written into the
store two edges later.

The block holds four credits. After each reset the L2's count is zero, and the
block returns all four, ``fill_credit`` being high in the first four cycles
after the reset ends. Afterwards each written beat returns its credit, no
earlier than the edge at which the beat is written. ``fill_credit`` is high
for one cycle per credit, so credits that fall due together are returned in
successive cycles. A credit counts from the cycle in which ``fill_credit`` is
high, and the L2 may spend it on a beat sent in that same cycle. The L2 sends
a beat only while its count is above zero.

Reads and fills of one line
---------------------------

A quad accepted at or after the edge that accepts the later of a line's two
beats reads the new line.

The address unit refills a line only when no quad that reads it is outstanding
(accepted and its tag not yet returned), and sends no quad that reads a line
between the acceptance of that line's two beats. A quad accepted at the same
edge as the earlier beat counts as between the beats. The earlier beat may be
accepted at the edge at which the last quad that reads the line is returned.
Beats of different lines may interleave, but a line is not filled again until
both beats of its previous fill have been accepted. If the address unit breaks
either rule,
each affected lane returns either the old or the new texel of its address, the
choice being free for each lane, and no other lane, line or request is
disturbed.

A fill beat takes its eight banks in the cycle it is written. Reads of those
banks wait one cycle, and the fill is never delayed. A quad takes as many
solver cycles as its busiest bank needs: one for each line that it reads there,
and one for each beat that takes that bank in a cycle in which a lane of the
quad is still pending there, so only the L2's order of beats bounds the delay
of a quad under a stream of fills.

Reset
-----

``rst_n`` is synchronized inside the block by two flip-flops, and the reset
that they give is applied and removed only at edges. It takes effect at the
second or third edge after ``rst_n`` falls and ends at the second or third
edge after ``rst_n`` rises. ``req_ready``, ``tex_valid``, ``fill_credit`` and
``reg_ack`` change only just after an edge, and are low from the edge at which
the reset takes effect until the edge at which it ends. No port completes a
transfer in that time, and ``fill_valid`` and ``reg_req`` are ignored.

``rst_n`` is held low for at least three edges, so that the reset has taken
effect before ``rst_n`` rises. Transfers still complete normally in the edges
between the fall of ``rst_n`` and the reset taking effect, texel transfers and
credits included, and the neighbours count them as usual. At the first edge at
which they see ``rst_n`` high again, the neighbours drop what the reset
discarded:

- the address unit drops every tag still outstanding, because the block
  discards every accepted quad and staged request and returns none of them
- the address unit marks every line absent and fills it again before reading
  it, because the line store's contents are undefined after a reset and a
  fill beat accepted before the reset may or may not have been written
- the L2 sets its credit count to zero, and the block returns four credits
  once the reset ends

A beat that the L2 sends while ``rst_n`` is low is lost with its credit, and a
quad or register access is not taken while the reset is in effect. After a
reset the counters read zero, ``SENSOR_CONTROL`` reads 1, ``TEMPERATURE`` and
``ALARM_STATUS`` read zero, and ``alarm`` is low.

In the first cycle after the reset ends, ``req_ready`` is high, so a quad
sent then completes at the next edge. A register access sent then is taken
likewise, and the first credit is returned in that cycle, so a fill beat can
be sent in it too. A quad or register access that is offered when the reset
takes effect may be held across the reset, and it is then taken after the
reset like a new one. For such a quad, its tag and masked lanes are returned as
usual, and its enabled lanes return undefined texels.

Register port
-------------

An access starts at an edge where ``reg_req`` is high and ``reg_ack`` is low.
The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable until the access completes. ``reg_ack`` is high for exactly one cycle,
the cycle after the start, with ``reg_rdata``, and the access completes at the
edge that ends that cycle, where ``reg_req`` and ``reg_ack`` are both high.
The requester may keep ``reg_req`` high and present the next access at once.
Because ``reg_ack`` is low in the cycle after a completion, the next access
starts at that edge, and back-to-back accesses complete at every second edge.

A write takes effect at the start edge. ``reg_rdata`` always carries the
register's value from before the start edge, for a write too. Registers not
listed below, and bits not listed, read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Content
   * - 0x00
     - ``QUAD_COUNT``
     - read, write
     - request transfers
   * - 0x01
     - ``RETURN_COUNT``
     - read, write
     - texel transfers
   * - 0x02
     - ``CONFLICT_COUNT``
     - read, write
     - solver cycles that leave an enabled lane of the quad pending
   * - 0x03
     - ``FILL_COUNT``
     - read, write
     - fill beats accepted
   * - 0x04
     - ``REQ_STALL_COUNT``
     - read, write
     - cycles with ``req_valid`` high and ``req_ready`` low
   * - 0x05
     - ``TEX_STALL_COUNT``
     - read, write
     - cycles with ``tex_valid`` high and ``tex_ready`` low
   * - 0x10
     - ``SENSOR_CONTROL``
     - read, write
     - bit 0 enables the sensor, reset value 1
   * - 0x11
     - ``TEMPERATURE``
     - read
     - bits 9 to 0 hold the last temperature code, bit 16 is set once a code
       has been taken since reset
   * - 0x12
     - ``ALARM_STATUS``
     - read, write 1 to clear
     - bit 0 is set when the sensor signals droop and stays set until a write
       with bit 0 set clears it

The counters are 32 bits wide and wrap. An event that happens at edge k is
added to its counter at edge k+1. A read that starts at edge n therefore
returns the events of edges up to n-2. A write that starts at edge n loads the
written value, the event of edge n-1 is lost, and events from edge n on are
added to the new value. A cycle event (a stall, a solver cycle) belongs to the
edge that ends its cycle. Cycles in reset are not counted, and the cycle that
ends at the edge at which a reset ends may or may not be counted.

``TEMPERATURE`` takes ``temp_code`` at the edge after a cycle in which the
sensor raises ``temp_valid``. ``ALARM_STATUS`` is set at the edge after a cycle
with ``droop`` high, and a set wins over a clear at the same edge.
``TEMPERATURE``, ``ALARM_STATUS`` and ``alarm`` take what the sensor delivers
whatever ``SENSOR_CONTROL`` holds, and bit 0 only drives the sensor's enable.

Droop alarm
-----------

``alarm`` is the sensor's ``droop`` output registered once, so it rises just
after the first edge after ``droop`` rises, well within the two cycles that the
power-management team allows, and falls the same way. ``alarm`` is held low
while ``scan_en`` is high, so that scan shifting never raises it.

Scan
----

With ``scan_en`` high the flip-flops form sixteen chains from ``scan_in[k]`` to
``scan_out[k]``. The chains invert between scan cells, so the data seen at
``scan_out`` is each shifted bit or its inverse, by a fixed pattern for each
chain position. The reset synchronizer is not on a chain. With ``scan_en`` low
``scan_in`` is ignored and ``scan_out`` has no meaning.
