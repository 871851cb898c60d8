Guastalla-EC specification
==========================

Guastalla-EC is a full-duplex echo and adjacent-leakage canceller for one 96 MHz upstream OFDMA channel of a
DOCSIS cable node. It takes the received upstream samples and two downstream references, estimates the echo of
the overlapping downstream sub-band and the leakage of the adjacent one with adaptive complex FIR filters, and
subtracts the estimate from the received samples. It is hardened as one flat block in ASAP7, so the timing of
its one level is the flat timing. The core clock
``clk`` runs at 1.1264 GHz, exactly 11 cycles for each sample at 102.4 Msps, and the register port runs on the
asynchronous configuration clock ``cfg_clk`` at 50 MHz.

This document fixes the behaviour bit for bit. The reference model in ``model/`` implements it, and the
testbench compares the RTL with the model. Ports, registers and the outcome of colliding requests are listed
in the interface description.

Data flow
---------

Each stream carries at most one complex sample every 11 cycles, marked by a one-cycle valid. An accepted
received sample starts a frame. For each reference, a history unit keeps the last 257 samples (a holding
register in front of a 256-word ring in ``fakeram7_256x32``) and once a frame selects the sample that lies the
programmed bulk delay back. That sample enters a delay line of flops at the next frame start.

The echo delay line holds ``10 x ECHO_LANES`` samples and the adjacent delay line ``10 x ADJ_LANES``. Each lane
owns ten consecutive taps of one delay line and a ``fakeram_32x46`` with its coefficients. In every frame a lane
multiplies its ten samples by ten coefficients and accumulates the products. The lane results are summed,
subtracted from the received sample, rounded and saturated to form the output. The error that remains adapts the
coefficients through a delayed LMS update, one coefficient per lane per frame.

The sum ``ECHO_LANES + ADJ_LANES`` is the sizing parameter of the block and may be any value from 4 to 8. Lanes
are added to the echo group first and taken from it first, so the adjacent group keeps its two lanes. The build
has ``ECHO_LANES = 4`` and ``ADJ_LANES = 2``, the count that comes nearest 50,000 placed cells (see the run
record of the first synthesis), with eight macros in all.

Number formats
--------------

All samples and coefficients are two's complement integers. Complex values are written as I and Q.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range or meaning
   * - Received sample ``r`` (``rx_i``, ``rx_q``)
     - 12 + 12
     - -2048 to 2047
   * - Reference sample ``x`` (``ref_*_i``, ``ref_*_q``)
     - 10 + 10
     - -512 to 511
   * - Stored coefficient ``C`` (one macro word)
     - 46: I in bits 45 to 23, Q in bits 22 to 0
     - each part -2^22 to 2^22 - 1
   * - Filter coefficient ``c`` (upper 16 bits of each part)
     - 16 + 16
     - ``c = C >> 7`` (bits 22 to 7)
   * - Product ``p``
     - 27 + 27
     - exact
   * - Lane accumulator ``a``
     - 31 + 31
     - exact for ten products
   * - Estimate ``s``
     - 34 + 34
     - exact sum of up to eight lanes
   * - Difference ``d``
     - 35 + 35
     - exact
   * - Output ``y`` (``out_i``, ``out_q``)
     - 12 + 12
     - -2048 to 2047

Filter
------

Frames are numbered ``m = 0, 1, 2, ...`` in the order their received samples are accepted, counted from the end
of the core's initialization. Let ``h_e(i)`` and ``h_a(i)`` be the echo and adjacent reference samples selected
at the read point of frame ``i`` (section Reference alignment), with ``h(i) = 0`` for ``i < 0``. In frame ``m``
the delay lines hold

``u_e(m, j) = h_e(m - 1 - j)`` for ``j = 0 .. 10 x ECHO_LANES - 1`` and
``u_a(m, j) = h_a(m - 1 - j)`` for ``j = 0 .. 10 x ADJ_LANES - 1``.

Echo lane ``l`` uses ``u_e(m, 10 l + t)`` at tap ``t = 0 .. 9``. Adjacent lane ``l`` (numbered from 0 within its
group) is lane ``ECHO_LANES + l`` of the register map and uses ``u_a(m, 10 l + t)``. With ``c(t)`` the filter
coefficient of tap ``t`` in the set that is active in frame ``m``, each lane forms

``p(t) = c(t) x u`` (complex: ``p_I = c_I u_I - c_Q u_Q``, ``p_Q = c_I u_Q + c_Q u_I``), and
``a = p(0) + p(1) + ... + p(9)``.

The estimate ``s`` is the sum of ``a`` over all lanes. The received sample ``r`` of frame ``m`` is shifted left
by 13 bits before the subtraction, so one tap with ``c = 2^15`` maps a full-scale reference onto a full-scale
received sample:

``d = r x 2^13 - s``

``y = sat12(floor((d + 2^12) / 2^13))``

The division rounds half up (towards plus infinity on a tie) and ``sat12`` clamps each part to -2048 and 2047.
From release 1.1 the output stage registers a clamp flag with each output, which is 1 when ``sat12`` clamped the
I or the Q part. A clamped output points to a filter that has diverged or to a received level beyond the
converter's range, so the flag is counted for software (see Register map).
I and Q are computed alike and independently.

Reference alignment
-------------------

Reference samples are numbered ``x(0), x(1), ...`` for each reference in the order they are accepted, counted
from the end of the core's initialization. The read point of frame ``i`` is the ``clk`` edge at which the input
register captures that frame's received valid. Let ``n(i)`` be the number of samples of a reference accepted at
that edge or earlier. With the bulk delay ``D`` of that reference in effect for frame ``i``,

``h(i) = x(n(i) - 1 - D)``, or 0 when ``n(i) - 1 - D < 0``.

``D`` runs from 0 to 256 samples, which covers 2.5 us at 102.4 Msps. A delay of 0 selects the newest sample,
which stands in the holding register. The ring is read at most once a frame and written once for each reference
sample, and a read and a write never share an edge. After initialization nothing but accepted reference samples
writes the ring. These internal events never change which sample a frame
selects, whatever the timing of a reference valid against the frame.

Adaptation
----------

The coefficients adapt by delayed LMS with a power-of-two step. In frame ``m`` each lane updates one coefficient,
tap ``k = m mod 10`` of the set active in frame ``m``. The update uses the output ``e = y(m - 2)`` of frame
``m - 2`` and the sample ``x = u(m - 2, 10 l + k)`` that multiplied tap ``k`` in frame ``m - 2``:

``g_I = e_I x_I + e_Q x_Q`` and ``g_Q = e_Q x_I - e_I x_Q`` (``g = e x conj(x)``, 23 bits exact)

``T = g`` for a step exponent ``S = 0``, else ``T = floor((g + 2^(S - 1)) / 2^S)`` (rounding half up)

``C' = sat23(C + T)``, for I and Q alike, where ``C`` is the stored 23-bit part and ``sat23`` clamps to
``-2^22`` and ``2^22 - 1``.

``S`` and the enable come from the step register of the lane's reference. ``S`` and the enable are the values
in effect in frame ``m``. The new word is written in the spare slot of frame ``m`` and is first used in frame
``m + 1``. No update is written when ``m < 2``, when the step of the lane's reference is disabled, or when a
register-port access to the same lane takes the spare slot of frame ``m``. The last case is a dropped update and
increments the saturating counter ``DROPPED``. Only an access that reaches the macro takes the spare slot (an
I-half read, or a Q-half write with a valid staged I half), and an update that would not have been written anyway
is not counted.

The update of frame ``m`` depends only on frames ``m - 2`` and ``m``, whatever the time between frames. A pause
in the received stream therefore delays updates but loses none, and the two updates pending across a pause are
made in the first two frames after it.

Frame schedule
--------------

Edges are counted from the edge E0 at which the input register captures the received valid. All lanes run the
same slots, so their accumulators finish together.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - received sample captured in the input register
   * - E1
     - frame start registered in each lane (slot 0)
   * - E2 to E11
     - coefficient macro samples the addresses of the ten taps, starting at tap ``m mod 10`` and wrapping round
   * - E3 to E12
     - coefficient register and selected reference register
   * - E4 to E13
     - complex product register
   * - E5 to E14
     - accumulator, cleared by the first product of the frame in the same cycle
   * - E12
     - spare slot of the coefficient macro (update or port access)
   * - E15, E16
     - lane reduction, two stages
   * - E17
     - subtraction and rounding
   * - E18
     - saturation and output register, ``out_valid`` high for one cycle

Outside reset and initialization a coefficient macro is enabled only at E2 to E11 of a frame, at E12 for the
update or a port access, and at the one edge of each register-port access that reaches its lane.

The latency from the received-sample register to the output register is 18 cycles, against the limit of 20.
With back-to-back frames E12 of frame ``m`` is E1 of frame ``m + 1``, so the spare slot is the only macro edge
that no frame reads. The rotated read order never changes a result, because the accumulator is exact.

The stream protocol is checked on each stream. A valid that is captured less than 11 cycles after the previous
accepted valid of the same stream is an early valid: the sample is dropped, no output is produced for a dropped
received sample, and the stream's sticky bit in ``STATUS`` is set. Valids captured during the core's reset or
initialization are ignored and set nothing.

When the received stream stops, the lanes stop after the running frame, and their clocks are gated off once the
frame and the update terms for the next frame are complete. Gating never changes a result.

Register map
------------

The register port is a four-phase request and acknowledge port on ``cfg_clk`` with a 12-bit word address and
32-bit data. Registers are 32 bits wide, unused bits read 0, and writes to read-only bits are ignored.
An address that holds nothing reads 0 and ignores writes. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read only
     - 0x4745_0100 + 16 x ECHO_LANES + ADJ_LANES
     - [31:16] 0x4745, [11:8] revision, [7:4] echo lanes, [3:0] adjacent lanes
   * - 0x001
     - ``CONTROL``
     - read, write
     - 0
     - [1:0] active coefficient set, 0 to 2. A write of 3 leaves the field unchanged.
   * - 0x002
     - ``ECHO_DELAY``
     - read, write
     - 0
     - [8:0] bulk delay of the echo reference in samples. A field value from 257 to 511 is stored as 256.
   * - 0x003
     - ``ADJ_DELAY``
     - read, write
     - 0
     - [8:0] bulk delay of the adjacent reference, as ``ECHO_DELAY``
   * - 0x004
     - ``ECHO_STEP``
     - read, write
     - 0
     - [3:0] step exponent ``S`` of the echo lanes, [8] update enable
   * - 0x005
     - ``ADJ_STEP``
     - read, write
     - 0
     - [3:0] step exponent of the adjacent lanes, [8] update enable
   * - 0x006
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - sticky bits: [0] received early valid, [1] echo reference early valid, [2] adjacent reference early
       valid, [3] output saturated
   * - 0x007
     - ``DROPPED``
     - read, any write clears
     - 0
     - [15:0] dropped updates, saturating at 65535
   * - 0x008
     - ``PORT_STATUS``
     - read, write 1 to clear
     - 0 (configuration reset)
     - [0] coefficient half-order error, sticky
   * - 0x009
     - ``SATURATED``
     - read, any write clears
     - 0
     - [15:0] outputs with a clamped part, saturating at 65535
   * - 0x400 + 64 x lane + 2 x word + half
     - coefficients
     - read, write
     - 0 (initialization)
     - lane 0 to 7, word 0 to 31, half 0 for I and 1 for Q

``CONTROL``, the delays and the step registers take effect at the next frame start. Registers 0x000 to 0x007,
``SATURATED`` and the coefficients are held in the core and are reset by ``rst_n``. ``PORT_STATUS`` and the staging registers are
held on the ``cfg_clk`` side and are reset by ``cfg_rst_n``.

The clamp flag reaches the core register block one cycle after ``out_valid``. Each output with the flag set
sets ``STATUS[3]`` and adds 1 to ``SATURATED`` in that cycle. A write that clears a ``STATUS`` bit in the cycle
of a new event for that bit leaves the bit set. A write to ``SATURATED`` or ``DROPPED`` in the cycle of a count
leaves 1. The configuration reset leaves both fields unchanged, and no output is produced during
initialization, so nothing is counted then. The core decodes the register address with four bits, so 0x009 is
never taken for ``CONTROL``.

Release 1.0 lacks the clamp flag, ``STATUS[3]`` and ``SATURATED``. Its ``ID`` reads revision 0
(0x4745_0042), and it answers 0x009 on the ``cfg_clk`` side as an address that holds nothing.

Coefficient word ``10 x set + tap`` holds tap ``tap`` of set ``set``. Words 30 and 31 are stored but never used by
the filter. A coefficient half reads as the 23-bit part sign-extended to 32 bits, and a write takes bits 22 to 0
of the data. A lane number at or above ``ECHO_LANES + ADJ_LANES`` holds nothing: its words read 0 and ignore
writes, and its halves are neither staged nor refused by the staging rules below.

A 46-bit word is accessed as two halves, I first. An I-half write is staged on the ``cfg_clk`` side and
acknowledged without reaching the macro. The following Q-half write of the same word sends the whole word, so the
macro sees one write. An I-half read brings the whole word back, returns its I part and stages the Q part. A
Q-half read of the same word returns the staged part. A staged half stays valid until it is replaced by the next
half of its kind, or until a configuration reset clears it. A Q-half write or read that finds no valid staged
half of the same word leaves the macro unchanged, reads 0 and sets the half-order error in ``PORT_STATUS``.
Every I-half read and every Q-half write with a valid staged I half makes exactly one macro access, and no other
coefficient access makes one.

While frames run, the port reaches a coefficient macro only in the spare slot of a frame, and it has priority
there. When no frame is running or starting, the port may use any edge of the macro.

Clock domains and resets
------------------------

``clk`` and ``cfg_clk`` are asynchronous. The only crossing is the register port, which is four-phase with
levels from end to end. The request level crosses into ``clk`` through a two-flop synchronizer and the held
write, address and data registers are captured under the synchronized request. The acknowledge and a ready level
cross back the same way, with the read data held in ``clk`` registers. The port gives no acknowledge while the
core is in reset or initialization, except as the interface description gives in section Where requests meet,
row "``rst_n`` alone in mid-handshake". The held registers of both sides belong to no reset, so they stay stable
while the other domain captures them.

Both resets are active low and asynchronous at the pins. Each passes through two plain flops of its own clock
before it clears anything, so both its assertion and its release are synchronous to that clock, and every clear
in the design is synchronous. In ``scan_mode`` the synchronizer output follows the reset pin.

The core raises its acknowledge only after the macro access of a coefficient access has completed, so
``reg_ack`` rises no earlier than the third rising edge of ``cfg_clk`` after that macro edge (the core's
acknowledge, two synchronizer flops and the ``reg_ack`` register).

A core reset alone (``rst_n``) clears the core, its registers and its handshake levels, and starts the
initialization sequence, which writes zeros to all 256 words of both rings and all 32 words of every coefficient
macro in 256 cycles. Every clock gate is held open during reset and initialization, so every register starts
from a known value. The core counts as in reset until the sequence ends. Frame and sample numbering restart at
0 after it. A request that is still high waits for the sequence to end and then runs, so an access that was
made but not yet acknowledged is made again with the same held data, except as the same row of the interface
description gives.

A configuration reset alone (``cfg_rst_n``) clears the ``cfg_clk`` side, drops the request level and
``reg_ack``, and invalidates both staged halves. The core keeps processing with its configuration, completes an
access that it has started and drops its acknowledge. A request that the requester still holds after the reset
runs again as a new access.

Bring-up
--------

You bring the block up in this order:

#. Start both clocks, then release ``rst_n`` and ``cfg_rst_n`` in either order.
#. Read ``ID``. The access is acknowledged once the initialization has ended.
#. Load the coefficients, I half then Q half for each word. No received traffic is needed.
#. Write the bulk delays, the step registers and ``CONTROL``.
#. Start the reference streams, then the received stream.

After a core reset alone the coefficients and registers are lost, so you repeat the sequence from step 2.

Floorplan
---------

The block is a rectangle twice as wide as it is tall, sized for 54% utilization from the synthesized area. The data
flows from west to east and the lanes are stacked from north to south. The sizes below were derived once from the
synthesized area of the six-lane build that was signed off (run record of the first sign-off) and are fixed since
the RTL freeze. The floorplan script holds them as numbers and stops with an error if a new netlist would fill the
fixed core more than one point away from 54%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Standard-cell area
     - synthesized netlist
     - 5,700 um2
   * - Macro area
     - 2 x (8.36 x 42.0) + 6 x (6.08 x 11.2)
     - 1,111 um2
   * - Core area
     - (5,700 + 1,111) / 0.54
     - 12,613 um2
   * - Core height
     - sqrt(12,613 / 2), rounded up to whole rows of 0.27 um
     - 295 rows, 79.65 um
   * - Core width
     - 2 x height
     - 159.30 um
   * - Die
     - core plus a 1.08 um margin on every side
     - 161.46 x 81.81 um
   * - North strip
     - register port logic under the north pins
     - 10 rows, 2.70 um
   * - Lane band
     - (295 - 10) / 6 rows, three rows left at the south edge
     - 47 rows, 12.69 um

A coefficient macro with its 2 um halo needs 15.2 um, more than one band. The coefficient macros of even and odd
lanes therefore stand in two columns, so that vertical neighbours in a column are two bands (25.38 um) apart.
The core is less than 90 um tall, so the two history macros (42 um each) cannot be stacked. The echo history macro
stands in the west band under the north strip and the adjacent one east of it against the south edge, with a 4 um
channel between them. Every macro is turned to orientation MY so that its pins, all on the macro's west edge on
M4, face east toward the logic.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band (26.7 um)
     - echo and adjacent history macros, reference input registers next to the west pins, ring control
   * - Macro columns
     - lanes 0, 2 and 4 at 30.72 um, lanes 1, 3 and 5 at 40.80 um from the core's west edge
   * - Lane bands
     - delay-line columns 1 um east of the macro columns, product columns 24 um and accumulator columns 30 um
       further east, the select and multiplier logic between them
   * - East part
     - reduction, subtraction, output registers next to the east pins, update engine
   * - North strip
     - register port and reset logic under the north pins

The delay-line, product and accumulator registers of each lane (364 a lane, the product in carry-save form) are
placed by script in bit-ordered columns, bit 0 in the lowest row and one flop a row, and are then fixed with their
masters kept. The carry halves of the products start at bit 3, because their lower bits are constant.

Pins follow the data flow: ``rx_*`` in the middle of the west edge, ``ref_echo_*`` beside the echo history macro
and ``ref_adj_*`` beside the adjacent one, ``out_*`` in the middle of the east edge, the register port on the
north edge with ``cfg_clk`` and ``cfg_rst_n`` at its west end, ``clk`` and ``rst_n`` at the southwest corner and the
scan ports on the south edge. Each chain's ``scan_in`` and ``scan_out`` stand under its first and last flops, and the
chains run from west to east (the ``cfg_clk`` chain, whose flops lie in the north strip, aside).

Clocking and timing budget
--------------------------

``clk`` has a period of 887.784 ps, 11 cycles of 102.4 Msps. At the slow corner (SS, 0.63 V, 100 C) the setup
uncertainty of 3% (26.6 ps) and the 5% derate on cells and wires leave about 820 ps of path delay for a cycle.
The macros have a typical view only and are derated by 10% at every corner, which puts their access time at about
240 ps and their setup and hold at about 55 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Coefficient read
     - 240 ps macro access, then a short wire to the coefficient register beside the macro
   * - Ten-way select
     - select decoded one cycle ahead, an AND-OR tree across the ten delay columns
   * - Complex product
     - Booth partial products of both pairs in one carry-save tree and one carry-propagate adder
   * - Accumulate
     - 31-bit add with clear, one cycle
   * - Received input
     - 355 ps budget, input register at the west pins, a second register in the east
   * - Reference inputs
     - 445 ps budget, input registers at the west pins
   * - Output
     - 400 ps budget, output register at the east pins
   * - Register port
     - 8 ns (40% of 20 ns) each way, all on ``cfg_clk`` registers
   * - Crossings
     - one ``clk`` period, with hold cut

The clock pin stands at the southwest corner. The tree runs from it to the middle of the die and branches to the
bands, with the macro clock pins on the register tree. Flops and clock buffers are LVT, and clock wires are
estimated on M5, because the insertion budget of 350 ps leaves no room for RVT buffers across the die. Skew must
stay within 80 ps over every sink, macro clock pins included, and the port registers must stand near the mean
arrival, since sign-off allows them 5% of the period or 30 ps.

Guard band
~~~~~~~~~~

A rebuild of the same commit can move the routed slack by a few picoseconds, so the routed and extracted block
is closed to a guard band above the limits. The guard band is the project's margin for rebuilds and is not a
requirement of the statement of work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Guard band
   * - Setup slack of ``clk`` at SS in ``func``
     - at least +9 ps (1% of the period)
   * - Hold slack at SS and FF, in ``func`` and ``shift``
     - at least +5 ps
   * - Total negative slack
     - none
   * - Slew, capacitance and fanout
     - no violation

The flow repairs setup to a margin of 12 ps at every repair, hold to 10 ps over its placement estimates and to
15 ps over its global-route estimate, and fixes slews and loads to 20% inside their limits. Detailed routing took
up to 7.4 ps of hold from the global-route estimate, which the 15 ps margin covers. The ECO stage repairs only
real misses, to margins of 15 ps for setup and 11 ps for hold over the extracted layout.

Power
-----

The grid has M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um pitch, and M7 and M8 straps at a 10.8 um
pitch, with the block's supply pins on M8 above the top signal layer M7. The macros connect from their M4 supply
pins to M5 and M6 in macro grids. Static IR drop must stay within 3% of the supply on each rail, with 1.5 mW for
each coefficient macro and 0.5 mW for each history macro (10 mW for the eight macros).

Release 1.1 ECO
---------------

Release 1.1 is made as an ECO on the routed release 1.0 block, which keeps its ports, pins, outline and the place
of every cell. The patched RTL is synthesized by the release 1.0 script, and the fan-in cones of the new and
changed registers are copied from that netlist into the routed database. A cone ends at a register, a memory or a
port.

.. list-table::
   :header-rows: 1

   * - Registers
     - Kind
     - Why
   * - ``u_reduction.out_saturated_q``, ``u_reg_port_core.status_q[3]``, ``u_reg_port_core.saturated_q``
     - new, 18 flops
     - the clamp flag, the sticky bit and the count
   * - ``u_reg_port_core.read_data_q``
     - changed, 46 flops
     - the read multiplexer gains ``SATURATED`` and ``STATUS[3]``, and the index has four bits
   * - ``u_reg_port_cfg.request_q``, ``reg_ack_q``, ``reg_rdata_q``, ``held_write_q``, ``held_addr_q``,
       ``held_wdata_q``
     - changed, 93 flops
     - 0x009 is sent to the core, so the decode that starts a core access and loads the held access changes

The ECO's size is bounded from the patched synthesis before the ECO runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 1,345
     - The cones hold 1,214 gates and the ECO adds 18 flops, 1,232 cells. Release 1.0 grew from 44,864 synthesized
       cells to 48,966 placed cells (factor 1.0914) through repair, the clock tree and the port buffers, and the
       same factor gives 1,232 x 1.0914 = 1,345.
   * - ``cells_removed``
     - 1,028
     - The release 1.0 cones of the 139 changed registers hold 1,028 cells. The ECO removes only gates of those
       cones that nothing reads any more, so it can remove no more.

The new flops are clocked by ``clk`` from the nearest leaf buffer of the ungated tree that has taken fewer than
6 of them, and each joins the ``clk`` chain (0 to 6) whose column holds it, between two of its flops and never
beside a synchronizer's first stage. Chain 7 stays on ``cfg_clk`` alone. A cone input whose driver has under
100 ps of setup slack in the release 1.0 extraction keeps its release 1.0 loads to itself: its new loads hang on
a buffer beside the driver. The ECO repairs hold to 11 ps over the release 1.0 extraction and the placement
estimates of the changed nets, and it stops if setup falls below 15 ps. After the route it times the ECO over its
own extraction and stops below the guard band of release 1.0 (setup +9 ps, hold +5 ps).

The ECO's detailed route keeps its wires off the tracks beside the clock wires, so that the clock nets keep release
1.0's loads and the tree its insertion delays and skew. Before the route, the stage lays keep-outs on every track
of M3 to M7 that runs within two pitches of a release 1.0 clock wire and that no release 1.0 shape comes near
(``scripts/clock_keepouts.py``). A clock net with a non-default rule gets none nearer than its own spacing, and the
keep-outs stop 2 um short of a macro on the layers that its pins and obstructions use. They are the shapes of one
special net at the layer's wire width, made for the detailed route and removed after it. The clock nets of lane 1,
from its clock gate down to the leaf of its latest registers, also get keep-outs over and under their wires on the
layers above and below, cut two pitches clear of any release 1.0 shape, so that no new wire crosses them there
(``eco_keepout_cross_nets`` in the ECO settings).
