ECO stage proof
===============

The ECO stage (``11_eco``) takes the routed database and its extracted
parasitics, and repairs setup, hold, slew and capacitance only when one of them
fails. On the routed database of the run record First sign-off it finds nothing
to repair and writes its input back unchanged. Its repair branch had never run
through on a real miss until the fix of commit 002cb52.

The proof used a copy of that routed database (``10_route.odb`` and
``10_route.spef``) in a build folder of its own, with ``NUM_THREADS=4``. The
miss was made by a scratch copy of ``constraints/func.sdc`` whose ``clk`` period
is 867.784 ps, 20 ps short, which the stage took through ``ECO_SDC``. The final
stage and the GDS were then run as make runs them, and sign-off judged the result
with the project's own constraints::

   signoff run signoff/guastalla_ec.toml -D build=<proof folder> \
     --only timing,placement,routing -j 4 --out build/signoff/eco_proof

To rehearse a repair yourself, you pass the scratch SDC the same way, for example
``make eco ECO_SDC=<scratch SDC>`` in a build folder that no one else uses.

Old failures
------------

The stage of commit e6e8f9b crashed in the resizer's first buffering move::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -16.354 |      -16.4 |      -16.4 |      1 | gen_lane\[3\].u_lane.write_data_q\[11\]$_SDFFE_PP0P_/D
   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    5# rsz::Rebuffer::rebufferPin(sta::Pin const*)
    6# rsz::BufferMove::doMove(sta::Path const*, float)

With the global router started first, the resizer stopped instead, after 588
warnings on 152 nets, nearly all of them on scan-enable pins::

   [WARNING EST-0026] Missing route to pin gen_lane\[5\].u_lane.write_data_q\[0\]$_SDFFE_PP0P_/SE in net net779.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew917/Y' and net 'net917'
     at grid (44745, 80085): found route to 22 pins, expected 26

Both have one cause. ``repair_timing`` asks ``design_is_routed``, and on a routed
database it switches the parasitics source to the detailed route, whatever
``estimate_parasitics`` set before. Its buffering moves then build their trees
from the global router's routes. A new session has none, so the resizer crashes
in the router. Once the router is started it reads its routes back from the
guides stored in the database, and those miss pins, so the resizer stops with
``RSZ-0074``. A full ``global_route`` does not help, because it skips every net
that has wires (``GRT-0014 Routed nets: 0`` on the routed database).

The stage's handling of a pin without access (``DRT-1231``) could never have
worked either. It searched the Tcl error, which holds only the message ID, for
the words "No access point for", while the router writes "Pin ... does not have
access point".

Fix
---

The repair branch now runs as follows:

* The nets that repair changes are estimated from placement, and the extracted
  parasitics are read again over all the others at SS and FF.
* ``design_is_routed`` answers 0 while the resizer runs, so that ``repair_timing``
  keeps those estimates, and is restored afterwards.
* ``global_route -start_incremental`` is called before the repair, with the global
  route stage's layer adjustments, so that the router records every change.
* Every cell that kept its master and place is set ``LOCKED`` around
  ``detailed_placement`` and ``PLACED`` again after it, so only new and resized
  cells move.
* ``odb::dbWire_destroy`` clears each net whose pins changed or moved, and
  ``global_route -end_incremental`` gives the changed nets their guides.
* ``detailed_route`` runs under ``tee``, and a ``DRT-1231`` found in its log
  clears the nets of the named instance before it runs again, at most three times.
* The stage fails if repair leaves a miss, if a router violation or an antenna
  violation remains, or if a slice column moved. It writes ``11_eco.def`` for the
  slice check.

The routed database holds no fill (the final stage adds it), so nothing is removed
before repair. ``ECO_SDC`` (default ``constraints/func.sdc``) names the
constraints of the stage and is part of its stamp.

On the routed database with the project's constraints the stage found setup at
+3.6 ps and hold at +5.2 ps, repaired nothing and wrote ``11_eco.odb`` equal to
``10_route.odb`` byte for byte, in 78 s.

Proof run
---------

The proof run was made with the stage of commit 002cb52, but with the first
margins of 12 ps for setup and 8 ps for hold and without the check after repair.
The stage took 66 minutes, 54 of them in the router (8 for pin access), whose
passes left 116, 61, 60, 11 and 0 violations::

   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   ECO: after repair, setup 14.4 ps (TNS 0.0), hold 8.0 ps (TNS 0.0)
   ECO: 22 cells added, 0 resized, 0 removed, 0 moved, 22 nets cleared
   ECO: 0 router violations after the ECO route

The stage's own timing uses the scratch constraints. The extracted timing was
measured on ``11_eco.odb`` with a fresh extraction by ``flow/stages/extract.tcl``,
and equals sign-off's to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (routed database)
     - After repair (stage's estimate)
     - After the ECO route (extracted)
   * - Setup WNS / TNS at SS, clk at 867.784 ps
     - -16.4 / -16.4 ps (1 endpoint)
     - +14.4 / 0 ps
     - +15.0 / 0 ps
   * - Setup WNS at SS, clk at 887.784 ps (sign-off)
     - +3.6 ps
     - not timed
     - +35.0 ps
   * - Hold WNS / TNS at FF, func and shift
     - +5.2 / 0 ps
     - +8.0 / 0 ps
     - +3.4 / 0 ps
   * - Hold WNS at SS
     - +20.4 ps
     - not timed
     - +20.5 ps
   * - Cells added / resized / removed
     - none
     - 22 (2 setup and 20 hold buffers) / 0 / 0
     - same
   * - Nets with new wiring
     - none
     - 22 cleared
     - 87 (22 cleared, 65 others, 21 of them clock nets)
   * - Router violations
     - 0
     - not routed
     - 0
   * - Slice check on ``11_eco.def``
     - PASS
     - not run
     - PASS, 2,184 registers in 6 lanes
   * - Sign-off, ``--only timing,placement,routing``
     - SIGNOFF PASS (whole run, First sign-off)
     - not run
     - SIGNOFF FAIL: 8 passed, routing and parasitics failed

Sign-off passed placement, slack (36 items), electrical, corners, clocks, sdc,
constrained and exceptions, and failed on one net::

   FAIL  routing      5 of 6 items passed, 500 s
           fail opens: 1 of 48324 signal nets open: clk (port clk on M5 at 1.000 0.120 um does not reach clkbuf_0_clk/A)
   FAIL  parasitics   0 of 3 items passed, 364 s
   SIGNOFF FAIL guastalla_ec (not signed off): 8 passed; failed: routing, parasitics

Open port net
-------------

The router rerouted 65 nets that the stage had not cleared, among them the clock
trunks (``clk``, ``clk_regs``, ``clk_west``, ``cfg_clk`` and the ``clknet_0``
nets). In ``clk`` it dropped the stub from the port to the first buffers: the
via at (1.000, 0.080) um and the M4 run along the die's south edge to x = 29.9 um.
No track crosses the ``clk`` port, which the router reports in every run::

   [WARNING DRT-0421] Term clk has no pins on routing grid

The router counts no violation for the open, so the stage passed it on. The same
warning stands for ``cfg_clk``, ``rst_n`` and ``cfg_rst_n``, whose nets stayed
connected.

A second run, with the committed margins, also clears the wires of the nets of
every port that no track crosses, so that the router builds them anew as the route
stage did. That change is not committed. The run printed::

   ECO: after repair, setup 23.3 ps (TNS 0.0), hold 11.0 ps (TNS 0.0)
   ECO: 207 cells added, 0 resized, 0 removed, 0 moved, 204 nets cleared
   ECO: port clk is off the tracks, net clk cleared

and the router's first pass left 294 violations. The run had not ended when this
record was written, so whether ``clk`` then reaches its port is not known.

Proof with the corner pins on tracks
------------------------------------

The proof was made again on a copy of the routed database of run record Release
sign-off (commit fdd1163, with ``clk``, ``rst_n``, ``cfg_clk`` and ``cfg_rst_n`` on
M5 tracks and the open-port stop in the stage). The scratch SDC shortened the
``clk`` period by 45 ps to 842.784 ps, since the routed block had +36.9 ps. The
stage ran with ``NUM_THREADS=4`` beside the two release builds, followed by the
final stage and the GDS, in 4,220 s::

   ECO: setup -8.1 ps (TNS -14.0), hold 7.7 ps (TNS 0.0), 0 router violations
   ECO: repairing setup -8.1 ps
   ECO: after repair, setup 16.1 ps (TNS 0.0), hold 11.3 ps (TNS 0.0)
   ECO: 13 cells added, 4 resized, 0 removed, 0 moved, 23 nets cleared
   ECO: 0 router violations after the ECO route
   Slice check: PASS, 2184 registers in 6 lanes

The router's passes left 132, 57 and 0 violations. No port was left without a wire
on its pin, so the stage passed its open-port stop. Sign-off then judged the result
with the project's own constraints::

   signoff run signoff/guastalla_ec.toml --only timing,placement,routing -j 4 --out build/signoff/eco_proof

   PASS  routing      6 of 6 items passed, 431 s
   SIGNOFF PARTIAL guastalla_ec (not signed off): 10 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``clk`` at 887.784 ps)
     - Routed database
     - After the ECO
   * - Setup slack, SS, ``func``
     - +36.9 ps
     - +51.8 ps
   * - Hold slack, FF / SS
     - +7.7 / +26.2 ps
     - +10.9 / +25.9 ps
   * - Placed cells
     - 48,966
     - 48,979
   * - Signal nets open
     - 0
     - 0 of 48,955
   * - Router and rule violations
     - 0
     - 0

The extracted timing after the ECO route was not measured against the scratch SDC.
Counting the 45 ps back from sign-off's +51.8 ps gives about +6.8 ps against the
stage's estimate of +16.1 ps, so the route may have taken more than the 0.6 ps that
the first proof measured. The proof's database is not the release, which keeps the
routed database unchanged.

Margins
-------

The guard band is +9 ps of setup at SS and +5 ps of hold at SS and FF in both
modes. The proof run measured what the ECO route takes back from the stage's
estimate. Setup came out 0.6 ps better than estimated. Hold came out 4.6 ps worse.
The new worst endpoints are the write-data inputs of the lane 2 coefficient
macro, whose data paths did not change. Their clock did: the open ``clk`` stub
(19.6 fF before, 8.5 fF after) and the rerouted trunks brought the launching
flop's clock 19.4 ps earlier at FF and the macro's only 14.1 ps, so these inputs
lost 5.4 ps of hold (8.8 to 3.4 ps). A path launched from that macro into a flop
can lose as much setup. The margins are therefore 9 + 5.4 and 5 + 5.4 ps, rounded up:

.. list-table::
   :header-rows: 1

   * - Margin
     - Guard band (ps)
     - Measured loss (ps)
     - Setting (ps)
   * - ``eco_setup_margin``
     - 9
     - 5.4
     - 15
   * - ``eco_hold_margin``
     - 5
     - 5.4
     - 11

Most of that loss came from the open stub, so the margins can be measured again
once the port stays connected. With them the stage inserted 3 setup buffers and
204 hold buffers on the same miss, and reached +23.3 ps of setup and +11.0 ps of
hold before routing, the same in both runs that were started with them.

Not checked
-----------

* The first proof did not pass sign-off, because of the open ``clk`` net. The proof
  with the corner pins on tracks passed the timing, placement and routing checks
  with the committed margins (15 ps and 11 ps), but its extracted timing against
  the scratch SDC was not measured.
* Repeatability of the repair branch (the same output database for the same
  inputs and thread count) is not shown. Two runs with the same margins repaired
  alike, but neither was compared after routing. The unchanged path wrote its
  input back byte for byte.
* No router run stopped on ``DRT-1231``, so the stage's handling of it is untried.
* A planted undersized cell, the full sign-off (logic, DRC, LVS, power, drop) and
  the views of the repaired block were not run.
