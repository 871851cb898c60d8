Release candidate
=================

The release candidate is the first build with the compressor module, the scan
ports under their chains, the fixed outline, the repair margins of the guard
band and mirroring in a session of its own. It was built from a clean clone of
commit a8279e6 in an empty build folder at seven threads through detailed
routing. The same build folder was then moved to commit f53cd05, which changed
only the stages after routing (the ECO stage and the views), and
``make signoff RECORD=1`` rebuilt the ECO, final, GDS and view stages from the
routed database and ran the whole sign-off with the project's own checks. A second
clean build of a8279e6 repeated every stage through routing (run record
Repeatable builds).

Sign-off
--------

::

   SIGNOFF FAIL guastalla_ec (not signed off): 26 passed; failed: clocks, rebuilt;
     not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 496 s
           fail slew/func/TT: 63.01 ps (at most 60), gen_lane[2].u_lane.coefficient_q[4]$_DFF_P_/CLK; 1 of 5329 pins over
           fail slew/shift/TT: 63.01 ps (at most 60), gen_lane[2].u_lane.coefficient_q[4]$_DFF_P_/CLK; 1 of 5329 pins over
   FAIL  rebuilt      0 of 9 items passed, 1 s

The rebuilt check failed because the committed views still came from the first
signed-off layout. They were refreshed from this build (commit 476e383).

The clock slew failure has one cause. Placement put three coefficient registers
of lane 2 about 100 um east of their macro, next to the logic they feed, and the
tree builder left them in a leaf cluster whose buffer stands 54 um from the
macro. The leaf net spans 118 um (x = 14 to 132 um), and its farthest pin sees
63 ps at TT. Eight other registers in the block stood more than 30 um from their
leaf buffer. The tree stage now gives each such register a copy of its leaf
buffer beside it, on the same parent net (commit 893d672), which brings every
register within 30 um of its leaf buffer on the stitched database of this build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Release candidate
   * - Setup slack, SS, ``func``
     - +3.6 ps
     - +15.7 ps
   * - Hold slack, FF, ``func`` and ``shift``
     - +5.2 ps
     - +2.6 ps
   * - Hold slack, SS
     - +20.4 ps
     - +20.0 ps
   * - Setup slack, SS, ``shift``
     - +589.8 ps
     - +604.4 ps
   * - Clock latency, skew, port skew, slew
     - 245, 31, 13 ps, 28.9 ps
     - 261, 47, 12 ps, 63.0 ps
   * - Synthesized cells
     - 44,914
     - 44,864
   * - Placed cells, utilization
     - 48,323, 60.7%
     - 48,396, 60.8%
   * - Signal wire, vias
     - 278,862 um, 444,949
     - 280,378 um, 444,509
   * - Router and DRC violations
     - 0, 0
     - 0, 0 (21,507 stock-class markers not judged)
   * - Power (workload, TT), in the macros
     - 43.7 mW, 35.3 mW
     - 43.8 mW, 35.4 mW
   * - Static IR drop
     - 1.68%
     - 1.68% (11.7 mV)
   * - Mutants caught, all and control
     - 90%, 95%
     - 100%, 100%

Against the guard band of the specification, setup passed with +15.7 ps and hold
at FF missed with +2.6 ps. The worst hold endpoint is a ten-way select register
of lane 3 (``gen_lane[3].u_lane.select_q[0]``) and the next 19 are scan inputs
between 4.4 and 7.7 ps. The flow had repaired hold to a 10 ps margin over its
global-route estimate, which read +10.0 ps, so detailed routing took 7.4 ps from
it. The global-route hold margin is 15 ps from commit 893d672. The ECO stage did
not repair it, because it repairs only real misses: its repair branch reroutes
65 nets it was not asked to touch and left the off-track ``clk`` port open in its
proof (run record ECO stage proof).

The worst endpoints of each class are committed under ``runs/worst_paths/``. At
SS the worst 20 setup endpoints are all synchronous clears of lane 5's delay
line from the core reset synchronizer (+15.7 to +22.3 ps). The worst of the other
classes are the update write data (+77.9 ps), the lane products (+79.8 ps), the
update terms (+143.5 ps) and the accumulators (+144.4 ps). The lane clock-gate
enables no longer stand among the worst 2,000 setup endpoints.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice columns, SLVT share, reset simulation (RTL and netlist), scan shift
     - PASS (2,184 registers, 0.00%, 0 unknown control outputs, 8 of 8 chains)
   * - Floorplan and scan targets
     - PASS
   * - Clock insertion and skew, SS / FF
     - PASS, ``clk`` 312.0 / 194.6 ps, skew 49.7 / 40.1 ps; ``cfg_clk`` 117.9 / 70.1 ps
   * - Liberty models against the block
     - FAIL at SS: 26 output hold checks read 6.2 to 6.4 ps better through the model than
       in the block, against a tolerance of 6 ps (run record Liberty model check). TT and FF
       passed with 5.45 and 4.42 ps.

Not checked
-----------

The clock slew fix and the 15 ps hold margin were checked on the tree stage only
(the stage ran on this build's stitched database and moved nine registers onto
new leaf buffers). Their effect on the routed block is judged by the release
run. The cause of the model's larger clock offset at SS (6.4 ps against 5.7 ps
on the first signed-off layout) was not traced.

The picture ``runs/release_candidate_layout.png`` was drawn from this build's GDS
by ``flow/stages/route_picture.py``.
