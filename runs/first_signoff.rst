First sign-off
==============

``make signoff NUM_THREADS=8`` on commit 9ecee26 (RTL of commit 8056833)
rebuilt the ECO, final, GDS and view stages on the routed database of
:doc:`first_route` and ran the whole ``signoff run`` with ``--record`` and the
project's own checks. The first attempt, on commit 97bd944, failed only on the
23 rows of the pending list written before routing, each with::

   fail pending/*: nothing fails under the pending row guastalla_ec:slack: remove the row

The rows were removed (commit 9ecee26) and the run was repeated::

   SIGNOFF PASS guastalla_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (``func``)
     - +3.6 ps
   * - Hold slack, FF (``func`` and ``shift``)
     - +5.2 ps
   * - Setup slack, SS (``shift``)
     - +589.8 ps
   * - Clock latency and skew of ``clk``, SS
     - 245 ps, 31 ps
   * - Port register skew
     - 13 ps
   * - Clock slew
     - 28.9 ps
   * - Placed cells, utilization
     - 48,323, 60.7%
   * - Die and core
     - 13,209 um2 (161.46 x 81.81 um), 12,688 um2
   * - Signal wire, vias
     - 278,862 um (none above M7), 444,949
   * - Router violations, DRC violations
     - 0, 0 (21,529 markers of the classes that stock blocks break, not judged)
   * - Power (workload run, TT)
     - 43.7 mW, 35.3 mW of it in the macros
   * - Static IR drop
     - 1.68% (11.7 mV)
   * - Bench
     - latency 18 cycles, 11 cycles a sample

The notes that sign-off printed say what it estimated: paths and power through
the memories rest on their typical-only views, LVS traces metal and vias to the
cells' pins with the memories as black boxes, the DRC deck ran on 36 of the 153
windows of the die, the ``rtl`` comparison was made with ``scan_en`` at 0 and
leaves out ``scan_out``, and the activity for power comes from a run without cell
delays. ASAP7 has no antenna rules, so the antenna check is not applicable.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice columns on ``12_final.def``
     - PASS, 2,184 registers in 6 lanes
   * - SLVT share
     - PASS, 0.00%
   * - Four-state reset simulation, RTL
     - PASS, 0 unknown control outputs, 0 unknown data outputs
   * - Four-state reset simulation, final netlist
     - PASS, 0 unknown control outputs; ``scan_out`` stays unknown (5 bits at the end), because
       the last flops of the chains are pipeline registers without reset
   * - Scan shift through every chain
     - PASS, 8 of 8 chains: seven on ``clk`` of 731 or 732 flops, one on ``cfg_clk`` of 210
   * - Floorplan and scan targets on the final database
     - PASS, 43 items
   * - Clock insertion and skew, SS / FF
     - PASS, ``clk`` 285.2 / 176.2 ps insertion, 32.2 / 27.4 ps skew, port registers within
       8.2 ps of the mean; ``cfg_clk`` 115.8 ps, 7.7 ps

Not checked
-----------

The ECO stage found nothing to repair, so its repair branch did not run on this
database. On a scratch database that missed timing, that branch failed twice in
the resizer (``RSZ-0074``) and once with a crash in the global router, so it is
unproven.

A rebuild from a clean checkout of commit 73d5deb with ``make signoff
NUM_THREADS=8`` was started to repeat this run, and reached detailed routing
before it had to stop, so its sign-off was not reached. Every stage input up to
the clock tree matched the sign-off build byte for byte (the stage hashes of
synthesis through stitching are equal, and so are the placement and tree timing
reports), but the clock-tree database itself differed, and global route then
gave +8.8 ps of setup slack at SS against +2.1 ps. The tree stage is therefore
not repeatable to the byte at 8 threads, and the figures of a rebuilt layout can
differ from those above by a few picoseconds.

Both items were taken up later. The tree stage's difference came from
``optimize_mirroring`` run in the session that had repaired the placement (run
record Repeatable builds), and the ECO stage's repair branch was fixed and run on
a real miss (run record ECO stage proof).
