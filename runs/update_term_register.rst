Update-term register and the second clock tree
==============================================

The first clock tree on six lanes (:doc:`first_clock_tree`) left setup at SS at
-5.2 ps, and every failing endpoint was a lane write-data register::

   gen_lane[3].u_lane.write_data_q[25]/D  1095.94  1101.18  -5.24 (VIOLATED)
   gen_lane[1].u_lane.write_data_q[42]/D  1093.91  1098.81  -4.90 (VIOLATED)

These paths run from the lane's term register through the step shift (a 4-bit
barrel shift of 24 bits), the 25-bit add with the captured word and the 23-bit
saturation. The last lane's term arrives at E8 and the add is made from E10 to
E11, so the shift was given a register of its own in that gap (commit 8056833).
The schedule and all results are unchanged, and the eleven bench runs, coverage
and mutants passed on it.

The flow was then rebuilt from synthesis with ``make grt NUM_THREADS=8`` (with the
data-port buffers of commit 60563a7).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
   * - clock tree and repair, before (3ba84c8)
     - -5.2
     - -42.6
     - +1.6
     - not run
   * - clock tree and repair, after (60563a7)
     - +6.1
     - 0
     - +8.1
     - not run
   * - global route, after
     - +2.1
     - 0
     - +10.0
     - 0

After the tree the worst setup endpoints are the enables of the lane pipeline
clock gates (+6.1 ps), which lose the gate's early clock, and at global route a
lane write-data register again (+2.1 ps). The block holds 48,224 placed standard
cells and 2,190 taps after the tree, with 7,690 um2 of cell area at 61%::

   [INFO GRT-0096] Final congestion report:
   Total          1598394        478530           29.94%             0 /  0 /  0
