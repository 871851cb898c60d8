Scan ports under their chains
=============================

The seven ``clk`` scan chains are cut from the placed scan flops into equal
columns from west to east, and each chain runs up and down an even number of
stripes, so it starts and ends at the south edge of its column. The scan ports
did not follow. Pin placement at the floorplan put every ``scan_in`` pin near
x = 4 um and every ``scan_out`` pin near x = 80 um on the south edge, because
the only constraint was the western half of that edge. The port paths of the
eastern chains crossed most of the die to reach them (chain 6 about 204 um,
pin to first flop and last flop to pin).

Fix
---

The stitch stage now moves the ports once the chains are formed and before the
port buffers are placed (commit 062b548). Each ``scan_in`` pin goes on the M5
track nearest its chain's first flop and each ``scan_out`` pin on the track
nearest the last flop, on the south edge, with the shape that pin placement
gave it. A pin keeps a free track to every other pin and stays off the M5 grid
straps that reach the south edge of the core. The ``clk`` chains' ports are
only moved east when a track is taken, so their order is kept. Chain 7 has its
``cfg_clk`` flops mostly in the north strip, spread over the western half, and
its ports take the nearest free track either way. The chain composition (flop
counts, stripe order and the rule for synchronizer first stages) is unchanged,
and every other pin keeps its place.

``scripts/check_floorplan.sh DATABASE placed chains`` now judges, for each
chain, that both ports are on the south edge within 1 um of the chain's flop
x-range, and that the ports of chains 0 to 6 are in chain order from west to
east.

The floorplan now takes the outline as fixed numbers (commits 10c1e0e and
877ea61): a core of 295 rows (79.65 um) by 159.30 um and a die of 161.46 x
81.81 um. It stops with a ``FLOW ERROR`` when the synthesized area fills that
core to more than 1 point away from 54%, instead of resizing the die.

Run
---

``make stitch NUM_THREADS=4`` ran from synthesis on commit 877ea61, which holds
the compressor module of commit f75050c, in a scratch build. The floorplan
reported::

   Floorplan: cells 5708.2 um2, macros 1110.8 um2, fixed core 159.300 x 79.650 um, 295 rows, 53.74% utilization

The die, the core, the row count and every pin of ``2_floorplan.odb`` are the
same as in the floorplan of the previous build (``DIEAREA`` 0 0 161460 81810 in
database units). At stitching, the 177 signal pins other than ``scan_in`` and
``scan_out`` and the supply pins are where they were, and the scan ports were
placed as follows::

   Stitch: chain 5 ports at 92.556 and 115.980 um under flops from 92.53 to 116.72 um
   Stitch: chain 6 ports at 116.940 and 158.172 um under flops from 116.78 to 159.60 um
   Stitch: chain 7 ports at 1.788 and 84.828 um under flops from 1.86 to 86.32 um

All 16 moved pins are on M5 tracks, and the smallest gap between any two south
pins is 0.072 um. The floorplan check with chains passed 52 of 52 items on
``7_stitch.odb``, and ``scripts/scan_shift.py`` shifted all eight chains on it::

   scan_shift: 8 of 8 chains shift correctly, 0 misses

The stitch stage was then repeated on commit 36a372e, where the stitched
database is mirrored in a session of its own. The ports came out at the same
places, the port paths below are unchanged, the floorplan check again passed
52 of 52 items, and the scan shift again passed on all eight chains.

The table gives the port path of each chain, as the distance from the
``scan_in`` pin to the first flop plus the distance from the last flop to the
``scan_out`` pin, measured centre to centre along x and y. The port buffers
stand under the pins, so this is the length that the port nets need. Before is
the routed final database of the previous build (the same figures hold at its
stitch stage). After is ``7_stitch.odb`` of this run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, x (um)
     - Pins before, x (um)
     - Port path before (um)
     - Pins after, x (um)
     - Port path after (um)
   * - 0
     - 1.86 to 30.59
     - 4.04, 80.56
     - 60.5
     - 1.88, 30.59
     - 7.0
   * - 1
     - 30.59 to 54.46
     - 4.14, 80.46
     - 61.1
     - 32.84, 53.05
     - 5.6
   * - 2
     - 54.46 to 62.77
     - 4.24, 80.36
     - 77.4
     - 54.44, 61.50
     - 8.3
   * - 3
     - 62.83 to 76.92
     - 4.33, 80.27
     - 81.8
     - 62.89, 75.52
     - 26.4
   * - 4
     - 77.14 to 92.53
     - 4.43, 80.17
     - 106.8
     - 77.58, 92.46
     - 21.0
   * - 5
     - 92.53 to 116.72
     - 4.52, 80.08
     - 135.4
     - 92.56, 115.98
     - 5.4
   * - 6
     - 116.78 to 159.60
     - 4.62, 79.98
     - 203.5
     - 116.94, 158.17
     - 4.8
   * - 7
     - 1.86 to 86.32
     - 4.72, 79.88
     - 175.3
     - 1.79, 84.83
     - 154.2
   * - Sum
     -
     -
     - 901.8
     -
     - 232.7

Chains 3 and 4 keep 16.8 um and 17.7 um on one side, because the first flop of
chain 3 and the last flop of chain 4 stand that far above the south edge.
Chain 7 gains little, since its flops are about 77 um north of the south edge.
Its ports could only come closer on the north edge, which the floorplan does
not use for scan ports.

Negative tests
--------------

``tests/floorplan/test_check_scan_ports.sh`` moves ``scan_out[6]`` to the
middle of the south edge on a copy of the stitched database. On the database of
this run it gave::

   bad scan port: scan_out[6] moved from 158.172 to 80.796 um
   FAIL  scan ports 6           scan_out[6] at 80.80 um, flops 116.78 to 159.60 um, 1.0 um allowed
   FAIL  scan port order        chain 6 at 80.80 um is not east of chain 5 at 115.98 um
   4 passed, 0 failed

The check also fails on the final database of the previous build, with 9 of 52
items failing (all eight ``scan ports`` items and the order), as expected
until the next full build.

The outline stop was run on the netlist of this run with the utilization
target set to 0.56 in a scratch copy of the block settings::

   FLOW ERROR: the synthesized area of 6819.0 um2 fills the fixed core of 12688.2 um2 to 53.74%, more than 1 point from 56%, so the outline needs a new derivation

It stopped before writing a database.

Not checked
-----------

The flow was run only through scan stitching. The clock tree, routing and
timing with the new pins and port buffers, and the ``shift`` mode timing of
the port paths, will be judged by the next full build.
