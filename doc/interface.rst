Guastalla-EC interface
======================

Guastalla-EC has three sample streams on the core clock ``clk``, a request and acknowledge register port on the
configuration clock ``cfg_clk``, two active-low resets and the scan ports. This document gives every port and
register and the outcome wherever two requests meet on one address or resource. The formats and the filter are in
the specification. It describes release 1.1, which adds the output saturation flag and count to release 1.0 with
no change of port, pin or timing budget.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1264 GHz (887.784 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, held low for at least two rising edges of ``clk`` with the clock running
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - received sample valid, one cycle per sample
   * - ``rx_i``, ``rx_q``
     - in
     - 12, 12
     - ``clk``
     - received sample, two's complement
   * - ``ref_echo_valid``
     - in
     - 1
     - ``clk``
     - echo reference valid
   * - ``ref_echo_i``, ``ref_echo_q``
     - in
     - 10, 10
     - ``clk``
     - echo reference sample (overlapping downstream sub-band)
   * - ``ref_adj_valid``
     - in
     - 1
     - ``clk``
     - adjacent reference valid
   * - ``ref_adj_i``, ``ref_adj_q``
     - in
     - 10, 10
     - ``clk``
     - adjacent reference sample (adjacent downstream sub-band)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output valid, one cycle per output sample
   * - ``out_i``, ``out_q``
     - out
     - 12, 12
     - ``clk``
     - cancelled sample, held until the next output
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - configuration reset, active low, held low for at least two rising edges of ``cfg_clk`` with the clock
       running
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - request level
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``cfg_clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``cfg_clk``
     - scan chain inputs, chain 7 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``cfg_clk``
     - scan chain outputs, chain 7 on ``cfg_clk``

Streams
-------

Each stream carries at most one sample every 11 cycles of ``clk``. A sample is presented with its valid high for
one cycle and is captured at the next rising edge. A received sample starts a frame, and its output appears 18
cycles after the edge that captured it, with ``out_valid`` high for one cycle. ``out_i`` and ``out_q`` keep their
value between outputs and are 0 after a core reset. Outputs keep the order of the received samples.

A valid captured less than 11 cycles after the previous accepted valid of the same stream is an early valid. The
sample is dropped, the stream's sticky bit in ``STATUS`` is set, and a dropped received sample has no output.
The next valid is judged against the last accepted one, not the dropped one.

Register port
-------------

The port is synchronous to ``cfg_clk`` and uses a four-phase handshake. You raise ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` and hold all four until ``reg_ack`` is high. You then drop ``reg_req``, and
``reg_ack`` falls after it. A new request may be raised once ``reg_ack`` is low. Read data is valid while
``reg_ack`` is high. Every access is acknowledged exactly once, and ``reg_ack`` never rises while ``reg_req`` is
low. A whole handshake that reaches the core takes about 140 ns (seven ``cfg_clk`` cycles) in the testbench,
most of it in the two synchronizers, and a coefficient access in traffic can wait up to one frame for its slot.
Accesses answered on the ``cfg_clk`` side (an I-half write, a staged Q-half read, ``PORT_STATUS``) do not cross.
Any other request reaches the core within three ``cfg_clk`` cycles of the first ``cfg_clk`` edge that samples
``reg_req`` high. A request that waits through a core reset reaches it within five ``cfg_clk`` cycles after the
initialization ends. No access is acknowledged while the core is in reset or initialization, except as the row
"``rst_n`` alone in mid-handshake" of section Where requests meet gives.

The registers are listed in the specification, section Register map.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A port access to a lane and that lane's update, in the spare slot of a frame
     - The port access is made and the update of that lane in that frame is not written. ``DROPPED`` counts it,
       unless the update would not have been written anyway (frame below 2 or step disabled). The lost update is
       not repeated, and the next frame updates the next tap.
   * - A port access to a lane while frames run
     - The access waits for the lane's next spare slot, at most one frame.
   * - A port access to a lane with no frame running, against a received valid in the same cycle
     - The access is made at an edge that no read of the new frame uses, either before the frame's first read or
       in its spare slot. Which of the two happens depends on the cycle and is free, so a write to a word of the
       active set is used by that frame or first by the next one.
   * - A reference valid against the ring read of a frame
     - The selected sample follows the read point alone: a reference valid captured at or before the edge that
       captures the received valid counts for that frame, one captured later counts for the next frame.
   * - A write of ``CONTROL``, ``ECHO_DELAY``, ``ADJ_DELAY``, ``ECHO_STEP`` or ``ADJ_STEP`` in traffic
     - The new value takes effect at a frame start. Frames before it use the old value and frames from it on use
       the new one. Which frame is the first depends on the crossing and is free within the few frames the access
       takes.
   * - A coefficient write in traffic to the word that the lane updates in that frame
     - The port write takes the spare slot and its value stands. The update of that frame is dropped.
   * - Two received valids less than 11 cycles apart
     - The second is an early valid (see Streams).
   * - A Q-half access with no valid staged I half (write) or Q half (read) for the same word
     - The macro is not written, a read returns 0, and ``PORT_STATUS[0]`` is set. The access is acknowledged.
   * - A second I-half write before the Q-half write
     - The second I half replaces the first.
   * - ``rst_n`` alone in traffic
     - Outputs stop, and any output of an unfinished frame is lost. The core clears its registers and
       coefficients, initializes for 256 cycles and numbers frames and samples from 0 again. Valids during that
       time are ignored and set no status.
   * - ``rst_n`` alone in mid-handshake
     - Until the ``cfg_clk`` side sees the reset, within four ``cfg_clk`` cycles after ``rst_n`` falls,
       ``reg_ack`` can still rise for an access that the core completed before its reset (a read returns the
       value from before the reset) or for one answered on the ``cfg_clk`` side. Such an access is complete and
       is not made again. Any other request that has not yet been acknowledged waits for the initialization to
       end and then runs again with the same held data, and ``reg_ack`` rises once for it. A request whose
       ``reg_ack`` is already high is complete: ``reg_ack`` stays high until ``reg_req`` falls, and the access is
       not made again.
   * - ``cfg_rst_n`` alone in traffic
     - The streams are not affected. The core keeps its configuration and coefficients.
   * - ``cfg_rst_n`` alone in mid-handshake
     - ``reg_ack`` falls and both staged halves are lost. The core completes an access that it has started and
       drops its acknowledge. A request still held by the requester after the reset runs again as a new access,
       so a Q-half write whose I half was lost is refused with ``PORT_STATUS[0]``.
   * - An access in the first cycle after either reset ends
     - The access is taken normally. After a core reset it waits for the initialization to end.
   * - A write of 1 to a ``STATUS`` bit in the cycle in which its event sets it (an early valid for bits 0 to 2,
       a clamped output for bit 3)
     - The bit stays set. A write that clears other bits clears them.
   * - A write to ``DROPPED`` in the cycle of a dropped update
     - ``DROPPED`` reads 1 afterwards.
   * - A write to ``SATURATED`` in the cycle in which a clamped output is counted
     - ``SATURATED`` reads 1 afterwards.
   * - A clamped output with ``SATURATED`` at 65535, or a dropped update with ``DROPPED`` at 65535
     - The count holds at 65535.
   * - A clamped output during a configuration reset
     - ``STATUS[3]`` is set and ``SATURATED`` counts as usual, since the core keeps running.
   * - An access to 0x009
     - Release 1.1 reads and clears ``SATURATED``, and the access leaves ``CONTROL`` unchanged. Release 1.0
       answers on the ``cfg_clk`` side: a read returns 0 and a write is ignored.

Clocks and test
---------------

``clk`` enters at the southwest corner of the block and ``cfg_clk`` at the west end of the north edge. In
functional operation ``scan_en`` and ``scan_mode`` must be 0. In scan shift both clocks run at 100 MHz, ``scan_en``
and ``scan_mode`` are 1, and the eight chains shift from ``scan_in`` to ``scan_out``. In ``scan_mode`` the reset
synchronizers pass ``rst_n`` and ``cfg_rst_n`` straight through.
