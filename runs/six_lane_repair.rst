Six-lane placement and repair
=============================

This run took the six-lane RTL with carry-save products (``ECHO_LANES`` 4,
``ADJ_LANES`` 2, commit c04ac5b, which adds the carry columns to the slice
script) from synthesis through timing repair and detailed placement, with
``make repair picture NUM_THREADS=4`` in a build folder of its own. It is the
placed run of the trial netlist.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 46,062 (5,041 flops, 12 clock gates, 8 macros)
   * - Core and die
     - 159.84 x 79.92 um core, 162.00 x 82.08 um die
   * - Utilization at the floorplan
     - 53.8%
   * - Placed standard cells after repair
     - 46,705, of them 3,099 buffers (1,447 for hold)
   * - Taps
     - 2,202
   * - Cell area after repair
     - 7,428 um2, 58% utilization
   * - Slice registers
     - 2,184 in 6 lanes, all in their columns (slice check PASS)

Timing
------

With scan flops, clock gates, 5% derate on cells and nets, 10% on the macros,
26.634 ps of setup uncertainty and estimated placement parasitics::

   worst slack max 12.48
   tns max 0.00
   worst slack min 8.33
   tns min 0.00

Setup at SS is met with 12.5 ps to spare before the clock tree, and repair found
no setup violation (``RSZ-0098``). The worst endpoints are the write-data
registers at the coefficient macros, fed by the step, rounding and 23-bit
saturation of the update. Hold at FF needed 1,447 buffers, nearly all on the
macros' write-data and address pins, which need 63 ps of hold after the 10%
derate; the worst hold slack is 8.3 ps there.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane products
     - WNS at SS (ps)
     - Placed cells
   * - :doc:`five_lane_repair`, 5 lanes
     - Booth tree to a single sum
     - -11.6
     - 51,728
   * - this run, 6 lanes
     - carry-save, summed in the accumulate stage
     - +12.5
     - 46,705

Moving the product's carry-propagate adder into the accumulate stage removed the
lane multiplier paths from the top of the list and about 1,300 cells a lane.

Lane count
----------

Six lanes give 46,705 placed cells before the clock tree, and seven would give
about 53,600 (one lane adds about 6,900 placed cells). The tree and the hold
repair after it add to both, so six lanes stay nearest 50,000.

Not run
-------

The clock tree, routing and timing with extracted parasitics were not part of
this run.
