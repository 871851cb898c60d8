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

The second build was stopped after routing to free its cores, since its routed
database already equalled the first one's.
