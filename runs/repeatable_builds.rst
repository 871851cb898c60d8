Repeatable builds
=================

A clean-checkout rebuild of the first signed-off commit matched the signed-off
build byte for byte through stitching, but its clock-tree database differed, and
global route then read +8.8 ps of setup slack against +2.1 ps (run record First
sign-off). Two builds of one commit must give the same database at every stage,
so that a release rebuilt from its commit is the layout that was signed off.

Cause
-----

The tree stage was run twice on one stitched database, in two folders at seven
threads. Both logs were equal up to the mirroring at the end of the stage::

   [INFO DPL-0020] Mirrored 17383 instances         (first run)
   [INFO DPL-0020] Mirrored 17381 instances         (second run)

The databases written just before ``optimize_mirroring`` were equal byte for
byte, and those written just after it differed. The same command run six times on
the saved database before mirroring, in sessions that had only read it, at one
and at seven threads, flipped 17,380 cells every time and wrote six equal
databases. The command therefore repeats on a database read from disk, but not in
the session that has just repaired and legalized the placement, where it took
another order over the same cells. The repair and stitch stages ran the same
command in the same way and had repeated only by chance.

Fix
---

``optimize_mirroring`` now runs in a session of its own
(``flow/stages/mirror.tcl``), which reads the stage's database and writes it back,
after the repair, stitch and tree stages (commits 38e1667 and a8279e6). The flow is
pinned at seven threads (``NUM_THREADS``), so that two builds fit side by side on
fifteen cores.

Two builds of one commit
------------------------

Two builds of commit a8279e6 were made side by side, each from a clean clone in an
empty build folder at seven threads. ``scripts/compare_builds.sh`` compared them
stage by stage::

   1_synth.v        85b0a0b2a836754f531783894f5b0b3e   85b0a0b2a836754f531783894f5b0b3e   EQUAL
   2_floorplan.odb  5541c06ceb2600a626fbee943463f0fd   5541c06ceb2600a626fbee943463f0fd   EQUAL
   3_scan.odb       3e2c34700958c9cf9e8d66c6ebea9da2   3e2c34700958c9cf9e8d66c6ebea9da2   EQUAL
   4_slice.odb      489f9823b96b62c8b10eea9eb7dd8b6a   489f9823b96b62c8b10eea9eb7dd8b6a   EQUAL
   5_place.odb      9e49a55202e1edd39d04bd55667a7fbd   9e49a55202e1edd39d04bd55667a7fbd   EQUAL
   6_repair.odb     a6c4713b9f0f2392356a8c1aa9fc58d0   a6c4713b9f0f2392356a8c1aa9fc58d0   EQUAL
   7_stitch.odb     1fb9be6796c676f3a4e4d0f20818e0f9   1fb9be6796c676f3a4e4d0f20818e0f9   EQUAL
   8_cts.odb        2c6e042058c01d2cf93b298528fd5d7a   2c6e042058c01d2cf93b298528fd5d7a   EQUAL
   9_grt.odb        78d6b37857c2b62579afad4b965e3cc9   78d6b37857c2b62579afad4b965e3cc9   EQUAL
   10_route.odb     fb0ba1cb9f3d02c0577ddf3883406278   fb0ba1cb9f3d02c0577ddf3883406278   EQUAL

Every stage through detailed routing repeated, and the router's violation counts
were equal pass by pass (7,257, 510, 179 and on to 0). The second build stopped
after routing, so the ECO, final and later stages of this pair were not compared.
The comparison of the final DEF follows below for the release commit.

The comparison script is seen to fail on a changed or missing stage by its
negative test ``tests/compare_builds/test_compare_builds.sh``, which runs in CI.

Two builds of commit 893d672, which changed the tree and global-route stages,
were again equal at every stage through detailed routing (``8_cts.odb``
3f8a311d, ``9_grt.odb`` bf6c1c30, ``10_route.odb`` 71d0beeb in both; run record
Release run). No pair has yet been compared after the ECO stage, so the final DEF
has not been shown to repeat.
