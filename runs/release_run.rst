Release run
===========

Commit 893d672 adds two changes to the release candidate (run record Release
candidate): each register more than 30 um from its clock leaf buffer gets a copy
of that buffer beside it, and hold is repaired to 15 ps over the global-route
estimate. Two builds of it were started side by side, each ``make signoff`` from
a clean clone in an empty build folder at seven threads, to be the release run and
its repeat.

Through routing
---------------

``scripts/compare_builds.sh`` found both builds equal at every stage through
detailed routing::

   8_cts.odb        3f8a311d2b30efa0b8d9a3884c4d32e9   3f8a311d2b30efa0b8d9a3884c4d32e9   EQUAL
   9_grt.odb        bf6c1c300d7ebf923bb15ce7b42818fc   bf6c1c300d7ebf923bb15ce7b42818fc   EQUAL
   10_route.odb     71d0beebe2a941b46fc092a80bf49842   71d0beebe2a941b46fc092a80bf49842   EQUAL

(stages 1 to 7 are equal to those of the release candidate, whose inputs they
share). The tree stage gave nine registers a leaf buffer of their own, and the
global-route stage inserted 815 hold buffers for the 15 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release candidate
     - Release run
   * - Global route, setup at SS / hold at FF (flow estimate)
     - +15.4 / +10.1 ps
     - +28.7 / +11.4 ps
   * - Routed and extracted by the flow, setup at SS / hold at FF
     - +15.7 / +2.6 ps
     - +56.5 / +5.5 ps
   * - Router violations
     - 0
     - 0
   * - Max-slew violations at SS (flow)
     - 0
     - 28, on the loads of one net (325 ps against 320 ps)

ECO stage
---------

The slew violations sent the ECO stage into its repair branch for the first time
in a real build::

   ECO: setup 56.5 ps (TNS 0.0), hold 5.5 ps (TNS 0.0), 0 router violations
   ECO: repairing 28 slew violations
   ECO: after repair, setup 56.5 ps (TNS 0.0), hold 11.1 ps (TNS 0.0)
   ECO: 37 cells added, 0 resized, 0 removed, 0 moved, 36 nets cleared

The router's passes after the repair left 152, 71, 7 and 0 violations, and the
stage ended with the slice columns in place::

   ECO: 0 router violations after the ECO route

The ECO route again left the ``clk`` port open, as in the stage's proof (run record
ECO stage proof). A check of the port nets in ``11_eco.def`` found no wire inside
the ``clk`` pin box, while ``10_route.def`` had one there and ``cfg_clk``,
``rst_n`` and ``cfg_rst_n`` stayed connected::

   clk: port M5 (988, 0, 1012, 240), 0 wire points inside -> OPEN
   cfg_clk: port M5 (988, 81570, 1012, 81810), 1 wire points inside -> reaches

Sign-off would fail its routing check on that open, so the run was stopped in the
final stage and sign-off was not run. The second build had already been stopped
after routing to free its cores, since its routed database equalled the first
one's, so the final DEF was not compared.

Next step
---------

The ``clk`` pin (x = 1.000 um) and ``rst_n`` (x = 2.000 um) stand off the M5 track
grid, and no track crosses the ``clk`` pin. The router builds its stub in the route
stage but drops it when it reroutes the clock trunks in an ECO, and reports no
violation for it. Placing the four corner pins on M5 tracks in the floorplan, and
having the ECO stage check that every port net still reaches its pin, must come
before the next release run. Both need a full rebuild.
