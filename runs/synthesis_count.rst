First synthesis cell count
==========================

These are the first synthesis runs of the full RTL, at commit b9d70ba (lane and
update-engine multipliers restructured for the clock). You can repeat them with
``make synth`` and ``make synth PARAMS="ECHO_LANES=3 ADJ_LANES=2"``. The counts
set the lane count, which should bring the placed design nearest 50,000 cells.

The netlist is flat. Synthesis maps at SS with LVT cells only and no SLVT, with
Booth multipliers, without the platform's adder map and with ABC's delay script
at the 887.784 ps target. Every flop is a ``DFFHQNx1`` with a scan twin, and
every clock gate is an ``ICGx1`` cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 lanes (4 + 2)
     - 5 lanes (3 + 2)
   * - Standard cells
     - 56,603
     - 48,390
   * - Synthesis buffers (``BUFx2``)
     - 2,451
     - 1,955
   * - Cells without those buffers
     - 54,152
     - 46,435
   * - Flops
     - 4,961
     - 4,338
   * - Clock gates
     - 12
     - 10
   * - Macros
     - 8
     - 7
   * - Area with macros
     - 7,733 um2
     - 6,737 um2
   * - SLVT share
     - 0%
     - 0%

One lane costs about 8,200 cells, 7,700 of them without the synthesis buffers,
and 623 flops. Global placement removes the synthesis buffers and rebuilds the
ones that timing needs. On the run recorded in the runs table it ended with
about 1,800 more buffers and 11% more cell area than it started with.

An earlier synthesis of the same six lanes, before the multiplier change (commit
0281d8f), gave 44,848 cells and 4,869 flops. An intermediate working copy gave
56,680 cells.

Lane count
----------

The lane count was first set to five (``ECHO_LANES`` 3, ``ADJ_LANES`` 2,
commit b2d86db) from the counts above: six lanes gave about 54,200 cells before
placement and 56,000 after it, five lanes about 46,400 and 48,200.

The lane and update-engine products then moved to carry-save form (commit
ba4a3ff), which took about 1,300 cells out of each lane. Synthesis of that RTL
with ``make synth`` gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 lanes (4 + 2)
     - 5 lanes (3 + 2)
   * - Standard cells
     - 46,062
     - 40,149
   * - Flops
     - 5,041
     - 4,406
   * - Clock gates
     - 12
     - 10
   * - Macros
     - 8
     - 7

The five-lane placement and repair of the earlier RTL grew from 48,299
synthesized to 51,728 placed cells, 7% more. At that rate six lanes place at
about 49,300 cells and five at about 43,000, so the build returns to six lanes,
the plan's four echo and two adjacent lanes with eight macros (commit ef494a8).
The placed run recorded in :doc:`six_lane_repair` gave 46,705 cells before the
clock tree, against about 53,600 for seven lanes, so six lanes stand.
