Runs
====

Each row is one flow run that decided something. WNS and TNS are setup at SS,
hold is the worst hold slack at FF, with estimated placement parasitics unless the
row names others.
The records beside this file give the detail.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - :doc:`first_placement`, flow constraints
     - 0281d8f and working copy, 6 lanes
     - global placement
     - 56,680 synthesized
     - 8,475
     - 59%
     - -617.8
     - -932,739
     - not run
     - not run
     - not run
   * - :doc:`first_placement`, functional constraints
     - same database
     - global placement
     - same
     - same
     - same
     - -40.3
     - -689
     - not run
     - not run
     - not run
   * - :doc:`first_repair`
     - b9d70ba, 6 lanes
     - repair (report not written)
     - 59,167 placed, about 60,600 after repair
     - 8,658
     - 60%
     - -5.9
     - -8.4
     - +10.0
     - not run
     - not run
   * - :doc:`five_lane_repair`
     - b2d86db, 5 lanes
     - repair and detailed placement
     - 51,728 placed, 2,128 taps
     - 7,454
     - 59%
     - -11.6
     - -97.5
     - +8.8
     - not run
     - not run
   * - :doc:`six_lane_repair`
     - c04ac5b, 6 lanes, carry-save products
     - repair and detailed placement
     - 46,705 placed, 2,202 taps
     - 7,428
     - 58%
     - +12.5
     - 0
     - +8.3
     - not run
     - not run
   * - :doc:`first_clock_tree`
     - 3ba84c8, 6 lanes, carry-save products
     - clock tree, repair and detailed placement
     - 49,694 placed, 2,202 taps
     - 7,757
     - 61%
     - -5.2
     - -42.6
     - +1.6
     - not run
     - not run
   * - :doc:`update_term_register`
     - 60563a7, 6 lanes, term register
     - clock tree, repair and detailed placement
     - 48,224 placed, 2,190 taps
     - 7,690
     - 61%
     - +6.1
     - 0
     - +8.1
     - not run
     - not run
   * - :doc:`update_term_register`
     - same database
     - global route
     - same
     - same
     - same
     - +2.1
     - 0
     - +10.0
     - 0
     - not run
   * - :doc:`first_route`, extracted parasitics
     - 8056833 with the flow of 60563a7, 6 lanes
     - GDS, views and a full sign-off run
     - 48,323 placed, 2,190 taps, 147,490 fill
     - 7,697
     - 61%
     - +3.6
     - 0
     - +5.2
     - 0
     - 0
   * - :doc:`first_signoff`
     - 9ecee26 (RTL 8056833), 6 lanes
     - sign-off, SIGNOFF PASS
     - 48,323 placed
     - 6,523 standard cells
     - 60.7%
     - +3.6
     - 0
     - +5.2
     - 0
     - 0
   * - :doc:`repeatable_builds`, two builds side by side
     - a8279e6 (compressor module, RTL proven equal to 8056833)
     - detailed route, every stage equal in both
     - 48,396 placed
     - same
     - same
     - +15.4 at global route
     - 0
     - +10.1 at global route
     - 0
     - not run
   * - :doc:`release_candidate`, extracted parasitics
     - a8279e6 through routing, f53cd05 after it
     - sign-off, SIGNOFF FAIL (clock slew 63 ps at one pin, views out of date)
     - 48,396 placed
     - 6,542 standard cells
     - 60.8%
     - +15.7
     - 0
     - +2.6
     - 0
     - 0
   * - :doc:`release_run`, two builds side by side
     - 893d672 (far clock sinks on their own leaf buffers, 15 ps hold margin at global route)
     - ECO stage (28 slew misses repaired, 0 router violations, ``clk`` port left open), both builds equal through detailed routing
     - not measured
     - not measured
     - not measured
     - +56.5 (flow extraction)
     - 0
     - +5.5 (flow extraction)
     - 0
     - not run
   * - :doc:`release_signoff`, two builds side by side, extracted parasitics
     - fdd1163 (corner pins on M5 tracks, open-port stop in the route and ECO stages)
     - sign-off, only ``rebuilt`` failed (views out of date, then committed in 04a39b5), both builds equal through the final DEF
     - 48,966 placed
     - 6,585 standard cells
     - 61.2%
     - +36.9
     - 0
     - +7.7
     - 0
     - 0
   * - :doc:`release_signoff`, release 1.0, two clean builds side by side
     - 04a39b5 (views and figures of the build of fdd1163), tagged ``v1.0``
     - sign-off, SIGNOFF PASS with rebuilt and record in both, every own check passed, final DEF equal
     - 48,966 placed
     - 6,585 standard cells
     - 61.2%
     - +36.9
     - 0
     - +7.7
     - 0
     - 0
   * - :doc:`clock_skew_trace`, sign-off's SS parasitics
     - 04a39b5 (release 1.0), final database measured, nothing rebuilt
     - clock groups at SS: skew 72.3 ps set by one lane 0 register on a branch net without a leaf buffer (221.6 ps) and lane 1's 117.7 um branch net (293.9 ps), 43.7 ps without that register
     - 48,966 placed
     - 6,585 standard cells
     - 61.2%
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - :doc:`output_saturation_bench`, RTL checks of release 1.1
     - 9f1234b (release 1.1 patches on release 1.0), RTL only
     - bench, coverage and mutants passed: 12 runs, 622 of 622 lines, 264 of 265 branches, 50 of 50 mutants, 7 of 7 planted faults caught
     - not synthesized
     - not run
     - not run
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - :doc:`release_1_0_rebuild`, sign-off's parasitics
     - 2e79376 and d15bffd, clean clones
     - ``make signoff`` (2e79376) and ``make signoff-block`` (d15bffd): every stage equal, GDS included, both
       builds passed every own check, d15bffd failed only rebuilt on the order of four SDC lines
     - 48,966 placed
     - 6,585 standard cells
     - 61.2%
     - +36.9
     - 0
     - +7.7
     - 0
     - 0
   * - :doc:`output_saturation_eco`, first build, sign-off's parasitics
     - release 1.1 patches (2902e1c) on release 1.0's routed block, stage of 6b9a27f
     - ECO routed, 0 router violations, every net wired; sign-off 29 of 30 checks, slack failed
     - 49,474 placed, 1,281 added, 773 removed
     - 6,627 standard cells
     - 61.5%
     - -0.8
     - -1.2
     - +8.6
     - 0
     - 0
   * - :doc:`output_saturation_eco`, second build, sign-off's parasitics
     - the same patches, stage and settings of 564309f
     - ECO routed, 0 router violations; sign-off in parts passed, every own check passed
     - 49,476 placed, 1,283 added, 773 removed
     - 6,627 standard cells
     - 61.5%
     - +33.2
     - 0
     - +9.3
     - 0
     - 0
   * - :doc:`output_saturation_eco`, release run, sign-off's parasitics
     - ec8505b, clean clone, ``make signoff``
     - release 1.0 SIGNOFF PASS (30 checks) and release 1.1 SIGNOFF PASS (31 checks), every own check passed on both;
       the ECO equal to the second build byte for byte
     - 49,476 placed, 1,283 added, 773 removed
     - 6,627 standard cells
     - 61.5%
     - +33.2
     - 0
     - +9.3
     - 0
     - 0
   * - :doc:`output_saturation_eco`, fourth build (clock keep-outs, macros left out), sign-off's parasitics
     - the patches and settings of 564309f, the keep-out stage of the development tree
     - ECO routed, 0 router violations; sign-off 30 passed, rebuilt failed on the views of the second build
     - 49,476 placed, 1,283 added, 773 removed
     - 6,627 standard cells
     - 61.5%
     - +31.6
     - 0
     - +9.7
     - 0
     - 0
   * - :doc:`output_saturation_eco`, fifth build (clock keep-outs cut at macros), sign-off's parasitics
     - 6d49fda
     - ECO routed, 0 router violations; sign-off with ``--record`` SIGNOFF PASS (30 checks), every own check passed; skew 73.7 ps
     - 49,476 placed, 1,283 added, 773 removed
     - 6,627 standard cells
     - 61.5%
     - +31.5
     - 0
     - +9.1
     - 0
     - 0
   * - :doc:`output_saturation_eco`, sixth build (crossing keep-outs), clean run, sign-off's parasitics
     - d1fbdcf, clean clone, ``make signoff``
     - release 1.0 SIGNOFF PASS (30 checks) and release 1.1 SIGNOFF PASS (31 checks), every own check passed on both;
       skew 73.8 ps; 3 h 50 min
     - 49,476 placed, 1,283 added, 773 removed
     - 6,627 standard cells
     - 61.5%
     - +32.2
     - 0
     - +8.7
     - 0
     - 0
