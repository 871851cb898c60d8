Scan stitching and first clock tree
===================================

This run took the six-lane RTL with carry-save products (commit 3ba84c8) from
synthesis through scan stitching, clock tree synthesis and post-tree repair,
with ``make cts NUM_THREADS=8``. The structure of the tree was settled before,
in three trials on scratch copies of the five-lane repaired database of
:doc:`five_lane_repair`, which are described first. All figures use estimated
placement parasitics, and clock figures are late rising arrivals from
``scripts/check_clock.py`` (skew over registers and macros).

Clock tree trials
-----------------

In trial A the tree builder ran with the LVT buffers, the clock gates upsized
to ``ICGx3`` and moved to the centre of their registers, and each memory hung
on the nearest leaf of the register tree. Setup and port offsets were within
limits, but the registers at the west pins were up to 60 ps later than those in
the east band, and one history macro was the latest sink of all. The clock path
of a late west register shows the cause::

   clkbuf_4_1__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)   23.7  1068.3
   clkbuf_leaf_27_clk_regs/Y (BUFx8_ASAP7_75t_L)    67.7  1136.0
   u_input_stage.frame_terms_q$_DFFE_PP_/CLK          1.3  1137.4

The builder's branch points for the west quarter fall on the history and
coefficient macros and are pushed to x = 50 um, east of the coefficient
columns. From there ``clkbuf_4_1__f`` drives nine leaf buffers in the 6 um
channel at x = 2 to 4 um, so each leaf sees some 45 um of wire (67.7 ps against
21 to 27 ps for leaves in the east). The history macro was late because its
buffer copied the master of that slow leaf (``BUFx8``) and drove the 25 fF
macro pin.

Trial B drove the leaf buffers of each gated subtree straight from its clock
gate, to shorten the time between a gate's clock pin and its registers. The
gate then drives up to 45 leaves, and insertion rose to 392 ps at SS, so the
change was dropped.

Trial C gave the registers west of the coefficient macros (434 on five lanes)
a branch of their own, rooted at a buffer in the west channel, and hung each
memory on a ``BUFx12f`` at its clock pin. The builder then balances the west
branch against the rest as it does a gated subtree. A further trial put a
``BUFx16f`` at the clock pin, which left the mean register arrival unchanged
(279.2 ps before, 279.6 ps after), so it was dropped as well.

.. list-table::
   :header-rows: 1

   * - Trial (five lanes)
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
     - Worst port register SS (ps)
   * - A, builder alone
     - 316.6
     - 80.3
     - 204.4
     - 61.3
     - 29.7
   * - B, flat gated subtrees
     - 392.1
     - 155.8
     - 220.9
     - 77.8
     - 82.2
   * - C, west branch
     - 299.2
     - 35.9
     - 181.9
     - 25.0
     - 15.7

Scan chains
-----------

The stitch stage found 4,831 flops on ``clk`` (directly or behind a clock
gate) and 210 on ``cfg_clk``. The ``clk`` flops are cut into seven columns of
equal count from west to east, and each column is ordered up and down an even
number of vertical stripes, so every chain starts and ends near the south
edge. The chain order is written to ``build/guastalla_ec/scan_chains.txt``.
No chain ends on a synchronizer's first stage. The lengths are the sums of the
flop-to-flop distances, port buffers included:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Length (um)
   * - 0
     - clk
     - 690
     - 1,602
   * - 1
     - clk
     - 690
     - 1,056
   * - 2
     - clk
     - 690
     - 544
   * - 3
     - clk
     - 690
     - 1,239
   * - 4
     - clk
     - 690
     - 773
   * - 5
     - clk
     - 690
     - 1,058
   * - 6
     - clk
     - 691
     - 1,691
   * - 7
     - cfg_clk
     - 210
     - 509

The scan inputs sit together near x = 4 um and the scan outputs near x = 80 um,
so the eastern chains carry the longest port wires. The floorplan check with
chains passed on ``8_cts.odb`` (43 items). The scan shift simulation on the
same database traced all 5,041 flops and shifted every chain correctly (8 of
8), the hold buffers on the scan inputs included.

Clock tree and repair
---------------------

The tree builder made 583 buffers, 14 delay buffers and 468 dummy loads. The
flow added 8 memory buffers and the west branch buffer (371 registers on six
lanes). Post-tree repair added 7 setup buffers and 1,891 hold buffers, most of
them on scan inputs between neighbouring flops and on the coefficient macros'
write-data pins::

   [INFO RSZ-0094] Found 99 endpoints with setup violations.
       final | ... |   -6.911 |  -6.9 |  -64.7 |  18 | gen_lane\[3\].u_lane.write_data_q\[25\]$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 973 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1891 hold buffers.
   Design area 7757 um^2 61% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - After stitching
     - After the tree
     - After repair
   * - Setup WNS at SS (ps)
     - +11.3
     - -24.8
     - -5.2
   * - Setup TNS at SS (ps)
     - not reported
     - -963
     - -42.6
   * - Hold WNS at FF (ps)
     - +6.3
     - -30.1
     - +1.6
   * - Cells added
     - 16 port buffers
     - 1,074
     - 2,973 in all

.. list-table::
   :header-rows: 1

   * - Clock figure (after repair)
     - SS
     - FF
   * - clk insertion (ps)
     - 312.4
     - 192.7
   * - clk skew (ps)
     - 46.3
     - 36.8
   * - clk worst port register from the mean (ps)
     - 6.3
     - 5.2
   * - cfg_clk insertion (ps)
     - 127.9
     - 74.6
   * - cfg_clk skew (ps)
     - 2.8
     - 2.1

The ten failing setup endpoints are ``write_data_q`` registers of lanes 1 and 3,
the update path that also led before the tree. The worst hold endpoints are
scan inputs of lane 3's ``write_data_q`` (+1.6 ps), below the 10 ps margin that
repair met before detailed placement. Note that the clock gates' clock pins
arrive about 140 ps before their registers, which the enable paths pay for in
their gating checks.

The first attempt of the stage wrote ``8_cts.odb`` and its reports and then
stopped on the line that prints the report (``invalid command name "-12"``
from ``exec head -12``), so make deleted the database. The cause was not
found. The stage now reads the report in Tcl, and the second run gave the
same figures.

Not run
-------

Routing, extraction and sign-off timing were not part of this run. The shift
mode was not timed separately: the flow times the functional constraints with
``scan_en`` and ``scan_mode`` free.
