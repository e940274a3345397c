Field mapper interface
======================

You connect the field mapper to the framer on the symbol link, to the DAC gearbox on the DAC bus, and
to the chip's configuration ring. This page gives what you see at each port and register, fully
enough to verify from. The arithmetic behind the codes is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 889 ps (1.2 GHz grade 833 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - a symbol beat is offered
   * - ``sym_data``
     - in
     - 8
     - ``clk``
     - four PAM4 symbols, symbol i in bits 2i+1 to 2i, symbol 0 the earliest
   * - ``sym_ready``
     - out
     - 1
     - ``clk``
     - the block takes a beat at the next edge
   * - ``dac_data``
     - out
     - 128
     - ``clk``
     - eight samples, lane k's arm A code in bits 16k+7 to 16k and arm B code in 16k+15 to 16k+8
   * - ``dac_valid``
     - out
     - 1
     - ``clk``
     - ``dac_data`` holds a beat
   * - ``dac_stall``
     - in
     - 1
     - ``clk``
     - the gearbox takes no beat at the next edge
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``ring_clk`` domain, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, opens every clock gate, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - scan chain outputs

Symbol link
-----------

A beat transfers at a rising edge of ``clk`` where ``sym_valid`` and ``sym_ready`` are both high.
The framer may hold ``sym_valid`` high with any data while ``sym_ready`` is low, and it may change
its beat then. ``sym_ready`` is a register and does not depend on ``sym_valid`` in the same cycle.

``sym_ready`` is low in reset, in standby and during the tap load. In a run, its value after an edge
is high when the beats held in the skid buffer before the edge, plus the beat that transfers at the
edge, number at most one. It is therefore high after a single beat arrives at a stalled edge with the
buffer empty, and low after a second one arrives. In a run with no stall it stays high, and a beat
every cycle passes without a bubble. Every beat that transfers is emitted exactly once, in order.

DAC bus
-------

A beat transfers at a rising edge of ``clk`` where ``dac_valid`` is high and ``dac_stall`` is low.
While ``dac_stall`` is high, ``dac_valid`` and ``dac_data`` hold. ``dac_data`` changes only at an edge
where a new beat is loaded, and it holds the last beat's codes while ``dac_valid`` is low. After reset
it is all zeros until the first beat.

``dac_valid`` is low in reset whatever ``dac_stall`` does, and for one cycle after the ``clk`` domain
leaves reset.

Configuration ring
------------------

The ring is a byte-wide path through the four field mappers of the chip. A frame is a run of
consecutive cycles with ``ring_in_valid`` high, and frames are separated by at least one cycle with
it low. The ring master sends a frame only after the previous one has returned.

Frame format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - command, 0x01 read, 0x02 write
   * - 2
     - address, bits 15 to 8
   * - 3
     - address, bits 7 to 0
   * - 4 to 7
     - data, bits 31 to 24 first
   * - 8
     - status, sent as 0x00

A frame has exactly nine bytes.

Hop count
~~~~~~~~~

Every node decrements the hop count of every frame it passes on, modulo 256. A node that receives a
frame with a hop count other than zero forwards every byte one cycle later, with byte 0 decremented
and the rest unchanged, whatever the frame's length. A byte on ``ring_in_data`` in cycle t appears on
``ring_out_data`` in cycle t + 1.

The node that receives hop count zero keeps the frame and sends nothing while it holds it. If the
frame has exactly nine bytes, the node performs the access in the ``clk`` domain and then sends the
frame on with hop count 255, the read data in bytes 4 to 7 and the status in byte 8, as nine
consecutive valid bytes. A served frame therefore never reaches another node with hop count zero.
When ``ring_in_valid`` is first low in cycle t at the end of a kept nine-byte frame, the first
returned byte is on ``ring_out_data`` by cycle t + 6, or by t + 7 when the ``clk`` domain enters
reset during the access and the reset's synchronizer resolves late. A kept frame of any other length
is discarded, with no access and nothing sent.

A node starts a frame only with a byte whose previous cycle had ``ring_in_valid`` low, as seen by the
node out of reset. Bytes that arrive while the node holds a frame, from its first byte until the last
byte of the returned frame has left, are discarded. ``ring_out_data`` is 0 in every cycle in which
``ring_out_valid`` is low.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - none
     - as sent, the frame was not served
   * - 0x01
     - ok
     - the access was performed
   * - 0x02
     - rejected
     - unknown command, unmapped address, a write to a read-only register, or a tap set out of range
   * - 0x03
     - busy
     - a memory access, or a write other than ``CONTROL``, outside standby with the pipeline drained
   * - 0x04
     - reset
     - the ``clk`` domain was in reset, or had left it less than three ``ring_clk`` periods before
       the frame's end reached the node, and the access may or may not have been performed

When a frame is both rejected and busy (an out-of-range ``TAP_SET`` written in run, for example), it
returns rejected. A frame with a status other than ok returns its data bytes as it received them. A
write returns its data bytes unchanged with every status. A read with the ok status returns the
register or memory word.

Registers
---------

Addresses are 16 bits and name 32-bit words. Unused bits read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - read
     - 0x464D01, T
     - bits 31 to 8 are 0x464D01, bits 7 to 0 the tap count T
   * - 0x0001
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``run``: 1 for run, 0 for standby
   * - 0x0002
     - ``STATUS``
     - read
     - 0x4
     - bit 0 running (taps loaded, beats accepted), bit 1 tap load in progress (not while the load waits
       for the pipeline to drain), bit 2 pipeline empty
   * - 0x0003
     - ``TAP_SET``
     - read, write
     - 0
     - bits 3 to 0: the tap set that the next run loads, below floor(256 / T)
   * - 0x0004
     - ``GAIN_A``
     - read, write
     - 0x140
     - bits 11 to 0: arm A gain, unsigned, codes a turn with 4 fractional bits
   * - 0x0005
     - ``GAIN_B``
     - read, write
     - 0x140
     - bits 11 to 0: arm B gain
   * - 0x0006
     - ``BIAS_A``
     - read, write
     - 0x2000
     - bits 15 to 0: arm A bias, signed, codes with 6 fractional bits
   * - 0x0007
     - ``BIAS_B``
     - read, write
     - 0x2000
     - bits 15 to 0: arm B bias
   * - 0x1000 to 0x10FF
     - tap SRAM
     - read, write
     - none
     - word w at 0x1000 + w, cI in bits 11 to 0, cQ in 23 to 12, bits 31 to 24 stored
   * - 0x2000 to 0x21FF
     - arccos SRAMs
     - read, write
     - none
     - 0x2000 + 64 lane + segment, with the offset in bits 13 to 0 and the slope in 27 to 14. A
       read returns that lane's copy, and a write goes to the segment in all eight lanes whatever
       the lane field.

Every other address is unmapped. ``STATUS`` bit 2 is set when the skid buffer and every pipeline
stage are empty, the output register included.

Run and standby
~~~~~~~~~~~~~~~

Writing ``run`` = 1 in standby starts a run. The block waits until the pipeline is drained, loads
the tap set named by ``TAP_SET``, clears the symbol history, the previous phase and the turn count,
and then raises ``sym_ready``. From the edge at which the load starts, ``sym_ready`` rises T + 4
edges later, and ``STATUS`` shows the load in progress. In the one cycle in which the history is
cleared, ``STATUS`` reads 0x4. Writing ``run`` = 0 during a load lets the load finish, and the block
then returns to standby. Writing ``run`` = 0 while the block waits for the pipeline to drain cancels
the load, and the block is in standby again. In a run, writing ``run`` = 0 stops the link.
``sym_ready`` falls, every beat already accepted is emitted, and ``STATUS`` bit 2 rises when the
last one has left. Writing the value that ``run`` already has changes nothing.

The pipeline is drained in a cycle when it was empty in the cycle before and no beat transferred in
that cycle. The standby checks below and the start of a load wait for a drained pipeline, so they
come one cycle after ``STATUS`` bit 2 rises.

Standby ends at the write of ``run`` = 1, not at the start of the load. A memory access or a guarded
register write made while the block waits for the pipeline to drain returns busy.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring memory access against the datapath or the loader
     - served only in standby with the pipeline drained and no load in progress. Otherwise the frame
       returns busy, nothing changes, and the traffic is not disturbed.
   * - write to ``TAP_SET``, ``GAIN_*`` or ``BIAS_*`` in run, during a load, or with beats still in
       the pipeline
     - busy, nothing changes
   * - read of any register at any time
     - served
   * - write of ``CONTROL`` with traffic
     - served. The cycle in which ``sym_ready`` falls, relative to the beats offered, is not
       specified, and every beat that transfers is emitted.
   * - write of ``run`` = 1 while the pipeline drains
     - the load starts once the pipeline is drained
   * - a frame arriving while the node holds one
     - its bytes are discarded
   * - ``dac_stall`` in any cycle, with a beat in any stage, the SRAM read stage included
     - every stage holds, and no beat is lost, repeated or changed
   * - ``rst_n`` during a ring access
     - the frame returns with the reset status, or with its normal status if the access was complete
       and acknowledged first. A read never returns cleared data with the ok status.
   * - ``ring_rst_n`` during a ring access
     - the frame is lost, and if the node was sending it back, the part already sent leaves the node
       as a short frame, which no node serves. An access that the ``clk`` side has started
       completes once, and no access is performed without a frame or twice for one frame.
   * - ``ring_rst_n`` released during a passing frame
     - the rest of that frame is discarded
