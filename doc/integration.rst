Guastalla-EC integration notes
==============================

Guastalla-EC is a full-duplex echo and adjacent-leakage canceller, hardened as one flat ASAP7 block with a core
clock ``clk`` of 1.1264 GHz and a 50 MHz register port on ``cfg_clk``. These notes tell you how to place, connect,
clock, time and test the block in your chip. The behaviour of the block is fixed in the Guastalla-EC
specification, and the ports, the registers and the outcome of colliding requests are given in the Guastalla-EC
interface description.

Figures are taken from run record Release sign-off unless a figure names another run. That run is the build of
commit fdd1163, and its hand-off views are committed in commit 04a39b5. The Liberty model check was run as part of
its sign-off.

Release 1.1
-----------

Release 1.1 adds an output saturation flag and count to release 1.0, as an ECO on its routed layout. What
changes for you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID`` (0x000)
     - 0x4745_0042
     - 0x4745_0142, revision 1 in bits 11 to 8
   * - ``STATUS`` (0x006)
     - bits 0 to 2
     - bit 3 added, set by a clamped output
   * - 0x009
     - holds nothing, reads 0
     - ``SATURATED``, clamped outputs, saturating at 65535, cleared by any write
   * - Ports, pins, outline, supplies
     - as listed below
     - unchanged
   * - Scan chain 5
     - 731 flops
     - 749 flops, the 18 new flops inserted in its column
   * - Hand-off views
     - ``views/``
     - ``views/output_saturation/``

The abstract is unchanged. The Liberty models and the SDCs of release 1.1 differ from those of release 1.0
only in figures. The views committed at release 1.1, commit d1fbdcf, come from the fifth ECO build, whose route
keeps off the tracks beside the clock wires: there the ``clk`` insertion delay at SS is 172.1 and 254.6 ps against
171.8 and 252.8 ps in release 1.0, and the ``cfg_clk`` one 86.2 and 103.4 ps against 84.2 and 102.8 ps (run record
Output saturation ECO, section Clock keep-outs). The clean run of d1fbdcf rebuilt the LEF and SDCs equal to them
and the Liberty models with the same 4,412 figures each, which differ by at most 0.16 (ps or fF), and sign-off's
``rebuilt`` item accepted them (section Sixth build, a clean run with crossing keep-outs). At the first signed-off
commit, ec8505b, ``clk`` read 172.3 and 256.7 ps and ``cfg_clk`` 85.7 and 102.5 ps. The budget references of the
SDCs are other registers near the mean arrival: ``u_reg_port_cfg.port_wdata_q[22]`` for ``cfg_clk`` in both, and
for ``clk`` ``gen_lane[0].u_lane.delay_line_q[9][5]`` in the committed views (``delay_line_q[9][9]`` at ec8505b).
Sign-off times 22,304 endpoints in release 1.1 and counts 4,920 of them as excepted, against 22,230 and 4,880 in
release 1.0; the table in section Timing exceptions was counted on release 1.0 and not again on release 1.1.
Figures in the rest of these notes are those of release 1.0 unless a figure names release 1.1.

Hand-off views
--------------

``make views`` builds the views of the final database under ``build/guastalla_ec/views``. The small views are
committed under ``views/``, and sign-off compares them with the views of each new build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Abstract
     - ``guastalla_ec.lef``
     - outline, pins, supply straps, obstructions
   * - Timing models, late
     - ``guastalla_ec_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one corner each, functional mode
   * - Timing models, early
     - ``guastalla_ec_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the same, with early clock-to-output arcs, read with ``read_liberty -min``
   * - Constraints
     - ``guastalla_ec_func.sdc``, ``guastalla_ec_shift.sdc``
     - the block's own modes, self-contained
   * - Layout
     - ``12_final.gds``
     - built by ``make gds``, with empty memory cells
   * - Netlist
     - ``guastalla_ec.v``
     - built, without filler cells
   * - Parasitics
     - ``guastalla_ec_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - built

The ASAP7 extraction rules hold one model only, so one extraction serves all three corners and the SS and FF
parasitics are copies of the TT extraction. Each committed view carries a first line that names the script that
wrote it. The built views are not committed.

Outline and pins
----------------

The block is a rectangle of 161.46 x 81.81 um (13,209 um2, Release sign-off). Its core is 159.30 x 79.65 um, set
1.08 um inside every edge. Every signal pin sits on the outline. The sample streams are on M4 on the west and east
edges, and the register port, the clocks, the resets and the scan ports are on M5 on the north and south edges.

.. include:: integration_pins.rst

The pin table is generated from the committed abstract by ``scripts/pin_table.py``, and ``make views-commit``
writes it again whenever it refreshes the views. Each chain's ``scan_in`` and ``scan_out`` stand on the south edge
under its first and last flops, so their positions follow the chains of the database that the views come from.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's M8 straps, listed in the table above. Each net has eight
straps 1.60 um wide across the core, repeating every 10.8 um, and each ``VSS`` strap lies 2.0 um below a ``VDD``
strap. You connect every strap from your M9 mesh with vias. No supply pin is placed below M8, and the block has no
second supply.

Keep-outs
---------

The abstract obstructs M1 to M8 over the whole outline, so only M9 is free over the block. You must keep your
cells and your M1 to M8 wiring outside the outline. The memories sit inside the core with their own 2 um halos,
which have no effect on your floorplan. The stream pins and the register pins gather in short bands, so you
should place your drivers and receivers next to those bands, as the assumed 4 fF load (about 20 um of route)
requires.

Clocks
------

``clk`` enters on M5 at x = 1.020 um on the south edge and ``cfg_clk`` on M5 at x = 1.020 um on the north edge,
each next to its reset at x = 1.980 um. The two clocks are asynchronous. Inside the block each clock has its own
tree, with the memories' clock pins on the register tree.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Insertion delay (ps)
     - Skew (ps)
     - Run
   * - ``clk``, SS
     - 293.9
     - 72.3
     - Release sign-off
   * - ``clk``, FF
     - 183.4
     - 50.9
     - Release sign-off
   * - ``cfg_clk``, SS
     - 126.2
     - 13.7
     - Release sign-off
   * - ``cfg_clk``, FF
     - 74.8
     - 9.5
     - Release sign-off

The insertion delay above is the latest arrival at a register or memory clock pin, counted from the clock source
with the assumed ``BUFx4_ASAP7_75t_L`` driver and with the 5% derate, as the project's own clock check reports it.
The registers on the ports lie within 14.0 ps of the mean arrival of ``clk`` at SS. Sign-off gave the mean arrival
at the registers at every corner, with the same driver and derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - Mean arrival at TT (ps)
     - Mean arrival at FF (ps)
     - Run
   * - ``clk``
     - 248.0
     - 184.8
     - 149.9
     - Release sign-off
   * - ``cfg_clk``
     - 108.3
     - 80.1
     - 64.2
     - Release sign-off

The own clock check runs at SS and FF only. Over all register clock pins of ``clk``, sign-off gave a skew of
67.1 ps at SS and 54.3 ps at TT.

The Liberty models give the clock latency inside the block as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``cfg_clk``. These are the earliest and the latest nominal arrival
from the pin at the block's registers, without derate and without your driver. You use them as the insertion
delay of the pin when you balance your clock tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` in the model, min and max (ps)
     - ``cfg_clk`` in the model, min and max (ps)
     - ``clk`` budget reference, late and early (ps)
     - ``cfg_clk`` budget reference, late and early (ps)
   * - SS
     - 171.8, 252.8
     - 84.2, 102.8
     - 267.2, 230.4
     - 116.4, 99.6
   * - TT
     - 129.6, 193.8
     - 63.1, 77.2
     - 198.0, 171.3
     - 86.3, 74.0
   * - FF
     - 106.8, 161.3
     - 51.1, 62.7
     - 159.5, 138.6
     - 69.0, 59.6

The model figures are the rise values of the arcs in the committed release 1.0 models, written from the release
build by the corrected views stage (run record Liberty model check). The budget references come from the Liberty model check of the same sign-off. The budget reference is the
clock arrival at the register nearest the mean arrival, which the port budgets of ``guastalla_ec_func.sdc`` count
from. It includes the assumed driver and the 5% derate, which the model's figures leave out.

The port budgets below count from that reference, not from the pin. You meet the pin correctly when your
converter registers, which launch ``rx_*`` and ``ref_*`` and capture ``out_*``, are clocked at about the same
time as the block's registers. In practice your clock tree treats the ``clk`` pin as a sink with the model's
insertion delay, so that the clock reaches the pin earlier than your converter registers by that delay. If your
converter registers are clocked when the clock reaches the pin instead, the inputs lose about 250 ps of hold
margin at SS and the outputs lose as much setup margin. With the Liberty models in your timing run these offsets
are timed for you, because the models' arcs are referred to the pins.

Resets and bring-up
-------------------

Both resets are active low and asynchronous at the pins. Each passes through two plain flops of its own clock, so
its assertion and its release are both synchronous inside the block, and you need no reset synchronizer of your
own if you hold each reset low as the Guastalla-EC interface description requires (section Ports). ``rst_n``
belongs to ``clk`` and ``cfg_rst_n`` to ``cfg_clk``. In the constraints each raw reset is bounded to one ``clk``
period (887.784 ps) to the first synchronizer flop, with hold cut.

A core reset alone (``rst_n``) clears the core, its registers, its coefficients and its handshake levels, and
starts an initialization that writes zeros to every memory word in 256 cycles. Outputs stop, and frame and
sample numbering restart at 0. A register request that has not been acknowledged waits for the initialization to
end and then runs again with the same held data, except as the Guastalla-EC interface description gives in
section Where requests meet, row "``rst_n`` alone in mid-handshake".

A configuration reset alone (``cfg_rst_n``) clears the ``cfg_clk`` side. It drops ``reg_ack`` and the request
level and invalidates both staged coefficient halves. The streams are not affected, and the core keeps its
configuration and coefficients. A request that you still hold after the reset runs again as a new access.

You bring the block up in this order:

#. Start both clocks, then release ``rst_n`` and ``cfg_rst_n`` in either order.
#. Read ``ID``. The access is acknowledged once the initialization has ended.
#. Load the coefficients, I half then Q half for each word.
#. Write the bulk delays, the step registers and ``CONTROL``.
#. Start the reference streams, then the received stream.

After a core reset alone you repeat the sequence from step 2.

Port timing
-----------

Every port is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF, which is about a 20 um route
and two receivers. Budgets count from the mean clock arrival at the block's registers. The ``-min`` delay of every
budget is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func`` (ps)
     - Budget in ``shift`` (ps)
   * - ``rx_*`` in
     - ``clk``
     - 355
     - 4000
   * - ``ref_*`` in
     - ``clk``
     - 445
     - 4000
   * - ``out_*`` out
     - ``clk``
     - 400
     - 4000
   * - ``reg_*`` in and out
     - ``cfg_clk``
     - 8000 (40% of 20 ns)
     - 4000
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 355
     - 4000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 8000
     - 4000
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - one ``clk`` period to the first synchronizer flop
     - 6000 to every flop of the domain

Each output budget is the time left to your capture register, and each input budget is the time your launching
register and your route may take. ``scan_en`` and ``scan_mode`` are held constant in both modes.

You can time the block at your level in two ways. Flat, you read the netlist, its SPEF of the corner and
``guastalla_ec_func.sdc`` or ``guastalla_ec_shift.sdc``. With the models, you read the late model of the corner
and, for hold, its early model with ``read_liberty -min``. The models' setup and hold values carry the block's
own derates (5% on cells and nets, 10% on the memories), and their clock-to-output arcs are nominal, so you apply
your own cell derate to them. The models describe the functional mode only.

The models were timed against the extracted block at all three corners with these budgets, drivers and loads
(run record Liberty model check, on a copy of the release 1.0 build of commit 04a39b5 whose views were written
again by the corrected views stage). No port slack through the models differs from the block's by more than
0.01 ps at any corner, and the check allows a model at most 1 ps more slack than the block and 3 ps less. The
models' values are measured on the block with the ``BUFx4_ASAP7_75t_L`` driver and the 4 fF load, less that
driver's delay into the model pin. With another driver or load at your level they are only as exact as the load
tables of the models, which were not checked against the block.

Timing exceptions
-----------------

Each mode holds two constants and six path exceptions, 16 in all. The table gives the endpoints that each one
covers at SS in its own mode, counted by ``scripts/exception_endpoints.tcl`` on the final database of release 1.0
(commit 04a39b5, run record Release sign-off) with sign-off's SS parasitics. An exception covers the endpoints of
the paths that match its ``-from`` and ``-to`` while no path exception is applied, on the side it acts on (setup for
``set_max_delay``, hold for ``set_false_path -hold``). A constant is given with the endpoints in its fan-out and the
timed endpoints it removes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints at SS
     - Reason
   * - both
     - ``set_case_analysis`` on ``scan_en`` (0 in ``func``, 1 in ``shift``)
     - 5,341 in its fan-out, as many as the 5,329 flops and the 12 clock gates, none removed
     - selects the functional or the shift input of every flop, and holds every clock gate open in ``shift``
   * - both
     - ``set_case_analysis`` on ``scan_mode`` (0 in ``func``, 1 in ``shift``)
     - 2,200 in its fan-out, none removed
     - selects the reset synchronizer outputs in ``func`` and the raw resets in ``shift``
   * - both
     - ``set_max_delay -ignore_clock_latency 887.784`` from ``cfg_clk`` to ``clk``
     - 60: ``access_wdata_q`` (46), ``access_address_q`` (12) and ``access_write_q`` of the core side, and the first
       flop of the request synchronizer
     - the request level and the held write data, captured on ``clk`` only after the synchronized request
   * - both
     - ``set_false_path -hold`` from ``cfg_clk`` to ``clk``
     - the same 60
     - the clocks have no phase relation
   * - both
     - ``set_max_delay -ignore_clock_latency 887.784`` from ``clk`` to ``cfg_clk``
     - 57: ``reg_rdata_q`` (32) and ``staged_read_data_q`` (23) of the register port, and the first flops of the
       acknowledge and ready synchronizers
     - the acknowledge and ready levels and the held read data, captured on ``cfg_clk`` only after the synchronized
       acknowledge
   * - both
     - ``set_false_path -hold`` from ``clk`` to ``cfg_clk``
     - the same 57
     - the clocks have no phase relation
   * - ``func``
     - ``set_max_delay -ignore_clock_latency 887.784`` from ``rst_n`` and ``cfg_rst_n``
     - 2: the first flops of the two reset synchronizers
     - each raw reset reaches only the first flop of its own synchronizer
   * - ``func``
     - ``set_false_path -hold`` from ``rst_n`` and ``cfg_rst_n``
     - the same 2
     - a raw reset has no clock to be held against
   * - ``shift``
     - ``set_max_delay -ignore_clock_latency 6000`` from ``rst_n`` and ``cfg_rst_n``
     - 2,202 through the bypass: the delay lines (1,200), ``write_data_q`` (276), ``select_q`` (60), the register
       port's held data and the other registers with a synchronous clear
     - the tester leaves 6 ns of the 10 ns shift period, and the bypassed resets reach the registers they clear
   * - ``shift``
     - ``set_false_path -hold`` from ``rst_n`` and ``cfg_rst_n``
     - the same 2,202
     - the tester holds the resets steady while it shifts

No exception reaches an endpoint outside its reason. The crossings cover only the register port's synchronizer
inputs and held data, and in ``func`` each raw reset covers only the first flop of its synchronizer. In ``shift``
the reset bound covers 2,202 endpoints and not every flop, because only the registers with a synchronous clear
are reached through the bypass. With every exception applied, 11,116 endpoints are timed for setup in ``func`` and
11,114 in ``shift``.

The counts sum to 238 in ``func`` and 4,638 in ``shift``, 4,876 in all, on 119 and 2,225 distinct endpoints. Sign-off
counts 4,880 (``excepted_endpoints``), the sum over the 12 path exceptions of the endpoints that each matches, with
setup and hold ends taken together and every constant left out. Its figures agree with the table except for the
raw resets in ``func``, where it counts 4 endpoints for each of the two exceptions. Because each bound and its
hold cut cover the same endpoints, the 4,880 counts most endpoints twice. The exceptions touch 2,344 of the 22,230
endpoints that sign-off times in the two modes.

``func.sdc`` and ``shift.sdc`` hold two more exceptions each, read only when ``::flow_scan_free`` is set. The flow
sets it, so that the scan paths get hold repair, and sign-off does not. In ``func`` they are a 6,000 ps bound and a
hold cut on ``scan_en`` and ``scan_mode``, and each covers 7,541 endpoints. With the test inputs free, the other
exceptions reach further: the raw resets reach 2,202 endpoints through the bypass under the 887.784 ps bound, and
the ``clk`` to ``cfg_clk`` crossing covers 365 endpoints, because ``scan_en`` is then an input on ``clk`` that
reaches the scan enables of the ``cfg_clk`` flops. The bound from the ports takes precedence over the crossing's
on those paths.

To count the exceptions of a database, you run::

   EXCEPTION_DATABASE=build/guastalla_ec/12_final.odb EXCEPTION_SPEF=build/signoff/make/parasitics/SS.spef \
   EXCEPTION_MODE=shift \
   EXCEPTION_SEQ_LIBERTY=build/signoff/make/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
   openroad -no_init -exit scripts/exception_endpoints.tcl

``EXCEPTION_SEQ_LIBERTY`` names sign-off's copy of the sequential library, which drops the clock gates' ``when``
condition on the arc from ``CLK`` to ``GCLK``. With the kit's own copy, OpenSTA stops ``clk`` at every clock gate
once ``scan_en`` is held at 1, so the 3,972 registers behind the gates have no clock in ``shift``. Timed that way,
``shift`` has 4,119 timed endpoints instead of 11,114 and the raw resets cover 666 endpoints instead of 2,202. The
``func`` figures are the same with either copy. Set ``EXCEPTION_SCAN_FREE=1`` to count the constraints as the
flow reads them.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``. You raise ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and hold all four until ``reg_ack`` rises. You then drop ``reg_req``, ``reg_ack``
falls after it, and you may raise a new request once ``reg_ack`` is low. Read data is valid while ``reg_ack`` is
high. Every access is acknowledged once. An access that reaches the core takes about 140 ns (seven ``cfg_clk``
cycles) in the testbench, and a coefficient access in traffic can wait up to one frame for its slot. The
collisions between accesses, updates and resets are listed in the Guastalla-EC interface description, section
Where requests meet.

Test
----

The block has eight scan chains of ``SDFHx1`` flops. ``SDFHx1`` has only an inverted output, so a chain inverts
at every flop, and your pattern generator must count that. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``cfg_clk``. The chain order is written by the stitch stage to ``build/guastalla_ec/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Input, position on the south edge (um)
     - Output, position on the south edge (um)
   * - 0
     - ``clk``
     - 731
     - ``scan_in[0]``, 2.076
     - ``scan_out[0]``, 30.588
   * - 1
     - ``clk``
     - 731
     - ``scan_in[1]``, 33.612
     - ``scan_out[1]``, 53.052
   * - 2
     - ``clk``
     - 731
     - ``scan_in[2]``, 54.444
     - ``scan_out[2]``, 61.500
   * - 3
     - ``clk``
     - 732
     - ``scan_in[3]``, 62.892
     - ``scan_out[3]``, 75.900
   * - 4
     - ``clk``
     - 731
     - ``scan_in[4]``, 78.684
     - ``scan_out[4]``, 92.460
   * - 5
     - ``clk``
     - 731
     - ``scan_in[5]``, 92.556
     - ``scan_out[5]``, 115.356
   * - 6
     - ``clk``
     - 732
     - ``scan_in[6]``, 117.996
     - ``scan_out[6]``, 159.612
   * - 7
     - ``cfg_clk``
     - 210
     - ``scan_in[7]``, 2.604
     - ``scan_out[7]``, 84.636

The chains hold 5,329 flops in all (Release sign-off, own scan shift check, which shifted every chain without
loss). The port positions are pin centres in the committed abstract, from the west edge. Each port stands within
0.1 um of the centre of the first or last flop of its chain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - Functional (``func``)
     - 0
     - 0
     - ``clk`` 1.1264 GHz, ``cfg_clk`` 50 MHz
   * - Scan shift (``shift``)
     - 1
     - 1
     - both 100 MHz

With ``scan_mode`` at 1 the reset synchronizers pass ``rst_n`` and ``cfg_rst_n`` straight through, so your tester
controls the resets. Every clock gate is open while ``scan_en`` is 1.

The four-state reset simulation of the final netlist leaves no control output unknown after reset, but
``scan_out`` stays unknown (5 bits at the end of the run, Release sign-off), because the last flops of the chains
are pipeline registers without reset. You must mask ``scan_out`` until you have shifted each chain through once.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power in the workload run at TT
     - 43.8 mW, 35.4 mW of it in the memories
     - Release sign-off
   * - Memory power assumed for the IR drop
     - 1.5 mW each coefficient memory, 0.5 mW each history memory, 10 mW in all
     - specification
   * - Static IR drop
     - 1.68% (11.7 mV), limit 3% of the supply on each rail
     - Release sign-off
   * - Flops behind a clock gate
     - 3,972 of 5,329 (74.5%), behind 12 gates
     - Release sign-off, final database

The IR drop was computed with the supply fed over all the block's M8 straps. Your drop from the bumps to the
straps comes on top of it.

The gated share is counted by ``scripts/gated_share.tcl``, which follows the ``GCLK`` output of every clock gate
through the clock buffers to the flops' clock pins and fails on any other cell it meets there. Each lane has two
gates, one before 200 delay-line flops and one before 462 pipeline flops. You can count it on another database
with ``GATED_DATABASE=build/guastalla_ec/12_final.odb openroad -no_init -exit scripts/gated_share.tcl``.

What was not checked
--------------------

Paths through the memories and their power rest on their typical-only views, derated by 10% at every corner.
Sign-off printed a note on each estimate or omission of its checks. ASAP7 has no antenna rules, so no antenna
check was run.

Sign-off of the release build failed only its rebuilt check, because the committed views it compared against were
still those of the release candidate. The views were then committed from the release build in commit 04a39b5, and
they are identical to that build's views.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - What it estimated or left out
   * - Size
     - The design has 42,476 logic cells of the 100,000 planned.
   * - Crossings
     - The ``shift`` mode only shifts the scan chains and was not searched. An input that the SDC times against a
       clock is taken as synchronous. Only the structure of each crossing is checked, and Gray coding, pulse
       widths and the stability of the data are left to the testbench.
   * - Equivalence of the netlists, comparison with the RTL
     - Both were compared with ``scan_en`` at 0 and leave out ``scan_out[7:0]``. The comparison with the RTL is
       not a full proof, because 2 of its 16,508 compare points (``u_reg_port_cfg.held_addr_q[11]`` and
       ``u_reg_port_cfg.held_addr_q[9]``) rest on 20,000 random cycles.
   * - Electrical
     - Neither Liberty nor the SDC limits fanout.
   * - Slack
     - Paths that touch the memories are estimates, because their timing views are typical only.
   * - Corners
     - One set of RC rules serves the slow and the fast corner.
   * - LVS
     - The memories are black boxes taken as their LEF pins. ASAP7 has no LVS deck, so the metal and vias of the
       GDS were traced to the cells' pins and no device was extracted.
   * - Constraints
     - ``rst_n`` and ``cfg_rst_n`` are timed by ``set_max_delay`` alone, with no port budget.
   * - Power
     - The activity comes from a run without cell delays, so glitch power is left out. The memories' power is only
       what their Liberty views and the assumed memory power state, so power and IR drop are estimates.
   * - Routing
     - Nets with a non-default rule were held to the LEF spacing, not to that rule's.
   * - IR drop
     - Static, with ideal supplies on the eight M8 straps of each net.
   * - DRC
     - The deck ran on 36 of the 153 windows of the die, with the memories as black boxes. 21,621 markers lie in 16
       rules that stock blocks break too, and were not judged.

The ECO stage found nothing to repair on the release build (setup +36.9 ps, hold +7.7 ps, 0 router violations),
so its repair branch did not run on that database. Two builds of commit a8279e6 at seven threads gave equal
databases at every stage through detailed routing (run record Repeatable builds). The ECO, final and later stages
of a rebuild were not compared.

The Liberty models were checked in the functional mode only, and the parasitics of all three corners come from
the one extraction.

Slice placement script
----------------------

The lanes' delay-line, product and accumulator registers are placed by a script in bit-ordered columns, and
the script is part of the delivery. ``flow/lib/slice.tcl`` holds the procedures, ``flow/stages/slice.tcl`` is
the stage that calls them, and ``flow/stages/slice_check.tcl`` checks a placed database or DEF.

The script reads the lane registers by their instance names (``gen_lane[N].u_lane.`` followed by
``delay_line_q``, ``product_re_q``, ``product_re_carry_q``, ``product_im_q``, ``product_im_carry_q``,
``accumulator_re_q`` or ``accumulator_im_q`` and the bit), the coefficient memory of each lane, the lane bands
below the north strip, and the settings in ``flow/guastalla_ec/setup.tcl`` (the memory halo, the gap and the
product and accumulator offsets). It places each column east of the coefficient memory columns, bit 0 in the
lowest row and one flop a row, fixes the flops, and records each flop's master so that later stages can restore
it.

To run it on another database, you export ``FLOW_DIR``, ``FLOW_BLOCK_DIR`` and ``FLOW_OUT`` as the Makefile does,
put the scan-swapped database in ``$FLOW_OUT/3_scan.odb``, and run
``openroad -no_init -exit flow/stages/slice.tcl``, which writes ``$FLOW_OUT/4_slice.odb``. The register names
must be those of the RTL. A register renamed there is no longer found, and the check then fails on the gap in its
column.

To check the columns on the final DEF, you run ``make slice-check DESIGN=build/guastalla_ec/12_final.def``. It
fails unless every scripted register stands in its column, in bit order, with its recorded master. On the
final DEF of the release build it passed for 2,184 registers in 6 lanes (Release sign-off).
