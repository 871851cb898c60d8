Release sign-off
================

Commit fdd1163 puts the four corner pins (``clk``, ``rst_n``, ``cfg_clk``,
``cfg_rst_n``) on the nearest M5 track, at x = 1.020 and 1.980 um, where they
stood at 1.000 and 2.000 um between tracks. The route and ECO stages now stop on a
port whose net has no wire shape on its pin, and the floorplan check holds every
pin shape on a track of its layer. Everything else is the flow of the release run
(run record Release run).

Two builds of fdd1163 were made side by side, each ``make signoff RECORD=1`` from
a clean clone in an empty build folder at seven threads. They took 8,188 s and
8,168 s of wall time (2 h 16 min) on a 15-core machine.

Repeatability
-------------

``scripts/compare_builds.sh`` found the two builds equal at every stage through
the final DEF and netlist::

   10_route.odb     5465bc7b3c8c978fdd31501ba8d9d091   5465bc7b3c8c978fdd31501ba8d9d091   EQUAL
   11_eco.odb       5465bc7b3c8c978fdd31501ba8d9d091   5465bc7b3c8c978fdd31501ba8d9d091   EQUAL
   12_final.odb     d499a5d30a2a846d6de1e20c60156f39   d499a5d30a2a846d6de1e20c60156f39   EQUAL
   12_final.def     a3345234202058fd123fae985a423775   a3345234202058fd123fae985a423775   EQUAL
   12_final.v       3bbef129b7963578d07e6cce402838ad   3bbef129b7963578d07e6cce402838ad   EQUAL
   14 equal, 0 different, 0 missing
   Builds: PASS, every stage repeats

The two ``runs/signoff.csv`` files that the builds recorded are equal. The GDS
files differ in 180 bytes, all of them in the creation and access times that
KLayout writes into the library header and into each structure header. The
comparison script does not read the GDS.

Release 1.0
-----------

Commit 04a39b5 is fdd1163 with the views, the pin table and ``runs/signoff.csv``
of the build above. Two builds of it were made side by side, each ``make
signoff`` from a clean clone in an empty build folder at seven threads, and both
passed every check and every own check::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guastalla_ec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff: every check passed
   end Sun Dec 20 14:11:16 UTC 2026 rc 0 wall 6938 s

The second build took 7,010 s. ``scripts/compare_builds.sh`` found the two builds
equal at every stage through the final DEF and netlist, and equal to the builds of
fdd1163. Sign-off's figures came out the same as those of the build of fdd1163,
apart from the bench's simulation time. The commit is tagged ``v1.0``.

Flow
----

The tree stage gave four registers a leaf buffer of their own. The ECO stage
found nothing to repair and wrote the routed database unchanged::

   Clock: 4 registers more than 30 um from their leaf buffer given one of their own
   Timing: worst slack max 16.19            (global route, SS)
   worst slack min 14.86                    (global route, FF)
   Route: 0 router violations
   ECO: setup 36.9 ps (TNS 0.0), hold 7.7 ps (TNS 0.0), 0 router violations
   ECO: nothing fails, the routed database passes unchanged

Sign-off
--------

::

   FAIL  rebuilt      0 of 9 items passed, 1 s
   SIGNOFF FAIL guastalla_ec (not signed off): 27 passed; failed: rebuilt;
     not applicable: lock, frozen, antenna, levels, faults, record

Every check passed except ``rebuilt``, which compared the views of this build with
the committed views of the release candidate. The views, the pin table of the
integration notes and ``runs/signoff.csv`` were then taken from this build
(commit 04a39b5), so that a clean build of that commit can pass ``rebuilt`` and
``record``. The ``lock`` check is not applicable in a clone that has no locked
limits beside it. The locked limits are included in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release candidate
     - Release sign-off
   * - Setup slack, SS, ``func``
     - +15.7 ps
     - +36.9 ps
   * - Hold slack, FF, ``func`` and ``shift``
     - +2.6 ps
     - +7.7 ps
   * - Hold slack, SS
     - +20.0 ps
     - +26.2 ps
   * - Setup slack, SS, ``shift``
     - +604.4 ps
     - +556.7 ps
   * - Clock latency, skew, port skew, slew (sign-off)
     - 261, 47, 12 ps, 63.0 ps
     - 248, 67, 14 ps, 26.5 ps
   * - Synthesized cells
     - 44,864
     - 44,864
   * - Placed cells, utilization
     - 48,396, 60.8%
     - 48,966, 61.2%
   * - Signal wire, vias
     - 280,378 um, 444,509
     - 280,775 um, 448,742
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Power (workload, TT), in the macros
     - 43.8 mW, 35.4 mW
     - 43.8 mW, 35.4 mW
   * - Static IR drop
     - 1.68%
     - 1.68% (11.7 mV)
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%

Against the guard band of the specification, setup passed with +36.9 ps and hold
with +7.7 ps at FF and +26.2 ps at SS. The slew and capacitance items of
``electrical`` passed.

Worst endpoints
---------------

The worst endpoints of each class are under ``runs/worst_paths/``, written by
``make worst-paths`` from this sign-off's database and parasitics. At SS the
worst setup endpoints are the enables of three lane clock gates (+36.9 to
+50.7 ps), all from ``u_input_stage.gap_q[0][0]``, and the synchronous clears of
lane 0's delay line from the core reset synchronizer (+44.8 to +53.6 ps). The
gates' clock pins are reached 126 to 186 ps after the source at SS, against a mean
register arrival of 268 ps, so their enables get that much less time. The worst
of the other classes are the update write data (+82.6 ps) and the lane products
(+91.3 ps). At FF the worst hold endpoints are scan inputs (+7.7 ps), the write
data of lane 3's coefficient macro (+9.8 ps) and the history inputs (+10.7 ps).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice columns, SLVT share
     - PASS, 2,184 registers in 6 lanes, 0.00%
   * - Reset simulation, RTL and netlist
     - PASS, 0 unknown control outputs
   * - Scan shift
     - PASS, 8 of 8 chains (731, 731, 731, 732, 731, 731, 732 and 210 flops)
   * - Floorplan and scan targets
     - PASS, 53 items, pins on tracks among them
   * - Clock insertion and skew, SS / FF
     - PASS, ``clk`` 293.9 / 183.4 ps, skew 72.3 / 50.9 ps; ``cfg_clk`` 126.2 / 74.8 ps
   * - Liberty models against the block
     - PASS, worst differences 5.78, 4.70 and 3.80 ps at SS, TT and FF (``scan_in[4]`` setup), tolerance 6 ps

The open-port check of the route and ECO stages was run by
``tests/flow/test_open_ports.sh`` on this build's routed database. It found no
open port there, and found ``clk`` once its wire was destroyed::

   ok    no open port on the routed database
   ok    clk found open once its wire is destroyed: clk (M5)
   2 passed, 0 failed

Not checked
-----------

The ECO stage did not repair anything in this build, so its repair branch has not
been run with the corner pins on their tracks. The skew over registers at SS rose
from 49.7 to 72.3 ps against the 80 ps limit of the own clock check, and was not
traced. The memories' timing and power rest on their typical-only views, and the
DRC deck ran on the windows that sign-off samples.

The picture ``runs/release_layout.png`` was drawn from this build's GDS by
``flow/stages/route_picture.py``.
