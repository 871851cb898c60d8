First route to GDS
==================

This run took the six-lane RTL of commit 8056833, with the flow of commit
60563a7 and the new routing stages, from synthesis to the GDS and the hand-off
views. It was run as ``make grt``, ``make route``, ``make eco`` and
``make gds views route-picture``, each with ``NUM_THREADS=8``, and then
``make signoff``. The routed layout is shown in ``routed_layout.png``, which
``make route-picture`` renders from the GDS with ``flow/stages/route_picture.py``.

Layer adjustments
-----------------

The global route adjustments were set from a first detailed route on a scratch
copy of the older six-lane netlist (about 60,000 cells, a quick clock tree),
with 0.45 on M2, 0.35 on M3 and 0.25 on M4 to M7. Global route had no overflow,
but M5 to M7 carried 10%, 17% and 2% of their tracks while M2 carried 52%. The
first pass of the detailed router then left 8,387 violations, most of them on
M2 and M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Metal Spacing      334      0    214      0    532      0    102
   Recheck              4      0   1756      0   1052      0    218
   Short                0      3    636     11    107      6     93
   eolKeepOut           0      0   2250      0    258      0    130

It took 28 minutes on 4 threads, and each later pass about 40. The stage now
reserves more of the lower layers, with 0.6 on M2, 0.45 on M3, 0.25 on M4 and
0.15 on M5 to M7, so that global route moves wiring up to M5 and M6.

Global route
------------

Global route on the flow's clock tree database had no overflow. M6 took over a
third of its tracks and M2 fell to 49,500 um of detailed wiring, against 68,900
um on the scratch netlist::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              149998         88343           58.90%             0 /  0 /  0
   M3              282983        138021           48.77%             0 /  0 /  0
   M4              320149        109853           34.31%             0 /  0 /  0
   M5              353756         49060           13.87%             0 /  0 /  0
   M6              244808         88961           36.34%             0 /  0 /  0
   M7              246700          4292            1.74%             0 /  0 /  0
   Total          1598394        478530           29.94%             0 /  0 /  0

Repair with global route parasitics found one setup endpoint (two cells upsized)
and 100 hold endpoints, which took 99 hold buffers. ``check_antennas`` and
``repair_antennas`` ran and found nothing, because the kit has no antenna rules
and no diode cell (``GRT-0246``).

Detailed route
--------------

The detailed router reached zero violations in seven passes and 42 minutes on 8
threads. Its first pass left 6,850 violations (1,767 end-of-line keep-out on
M2), against 8,387 on the scratch netlist. The routed design has 278,862 um of
signal wire and 444,949 vias, with no wire above M7.

The ECO stage extracted the routed database with the platform's rules and found
nothing to repair, so the routed database passed unchanged::

   ECO: setup 3.6 ps, hold 5.2 ps, 0 router violations
   ECO: nothing fails, the routed database passes unchanged

Fill put 147,490 filler cells into the rows and kept all 2,190 taps. The GDS
holds 669,483 instances, 444,949 of them routing vias, and only the two memory
macros, which have no layout in the kit, are empty cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router violations
   * - clock tree, placement parasitics
     - +6.1
     - 0
     - +8.1
     - not run
     - not run
   * - global route, after repair
     - +2.1
     - 0
     - +10.0
     - 0
     - not run
   * - detailed route, extracted
     - +3.6
     - 0
     - +5.2
     - 0
     - 0

Sign-off
--------

``make signoff`` ran the whole sign-off with ``--record`` and then the
project's own checks, in 17 minutes for sign-off. Every item of every check
passed on this layout except the pending rows themselves: each of the 23 rows in
``signoff/pending`` that were written before the block was routed now fails with
"nothing fails under the pending row", so the verdict is SIGNOFF FAIL until they
are removed. ``runs/signoff.csv`` holds the run's 15 recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +3.6 ps
   * - Hold slack, func and shift at FF
     - +5.2 ps
   * - Clock latency and skew (clk)
     - 245 ps, 31 ps
   * - Port register skew
     - 13 ps
   * - Router violations, DRC violations
     - 0, 0 (21,529 markers of the stock classes)
   * - Placed cells, utilization
     - 48,323, 60.7%
   * - Power at the workload
     - 43.7 mW
   * - Static IR drop
     - 1.68% (11.7 mV)

The own checks all passed: the slice check on ``12_final.def``, the SLVT share
on ``12_final.odb``, the four-state reset simulation on ``12_final.v``, and the
clock check (285 ps insertion and 32 ps skew at SS, 176 ps and 27 ps at FF). The
scan shift simulation does not exist yet and was not run.

Open items
----------

The ECO stage's repair branch did not run on this design, because nothing
failed. On the scratch routed database, which misses setup by 91 ps and hold by
79 ps, its first two forms stopped in the resizer with ``RSZ-0074`` (a global
route that reaches only some pins of a net), once with the guides kept in the
routed database and once after a fresh global route in the same session. A third
form, with placement estimates over the extracted parasitics and no global route
in the session, crashed in the first upsizing (signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``swapMaster``), in the global
router's callback on the edit although no global route had run in that session.
That form is the one in the flow. The repair branch is therefore unproven, and a
design that needs an ECO will fail at this stage until it is mended.

The three SPEF views carry the same parasitics, because the platform has one set
of extraction rules. Timing through the memory macros rests on their typical
Liberty views, derated by 10%, and is an estimate.
