Output saturation ECO
=====================

Release 1.1 adds the output clamp flag, ``STATUS[3]`` and ``SATURATED`` to the routed release 1.0 block as a
functional ECO. This record covers the runs of the ECO stages on a release 1.0 build of commit 04a39b5 (run record
Release sign-off), read in place and never written, at seven threads, and the sign-off of two ECO builds from it.
The patches are those of commit 2902e1c in both. The first build used ``flow/stages/eco_function.tcl`` of commit
6b9a27f, less its check for nets without a guide, which was added while that run went on, and missed setup. The
second build used the stage and ECO settings of commit 564309f, which buffer the new loads of a tight cone input
and spread the new flops over three leaf buffers (section Second build). Its views and figures are the ones
committed at the release (commit ec8505b). The clean-checkout run of the release is in section Release run. Three
later builds with keep-outs beside the clock wires are in section Clock keep-outs; the views and figures now
committed come from the fifth of them. A clean run of commit d1fbdcf, which adds keep-outs over and under four lane
1 clock nets, is the sixth build and the sign-off of release 1.1 (section Sixth build, a clean run with crossing
keep-outs), and three tries to hold the clock wires during the route are in section Held clock nets.

Patched netlist and cones
-------------------------

The patched RTL went through the release 1.0 synthesis script unchanged. The netlist has 44,751 cells against
44,864 of release 1.0, and 5,347 flops against 5,329, the 18 new ones. ``flow/stages/eco_cones.tcl`` walked the
fan-in cones of the 157 new and changed registers back to registers, memories and ports::

   ECO cones: 157 registers (18 new), 1214 cone cells, 645 cone inputs
   ECO cones: the release 1.0 cones of the changed registers hold 1028 cells

These figures set the goals ``cells_added`` at most 1,345 and ``cells_removed`` at most 1,028 (specification,
section Release 1.1 ECO) before the ECO ran.

Patch, placement, clock and scan
--------------------------------

The stage removed the 145,369 filler cells, copied the 1,214 gates, created the 18 flops as
scan flops, moved the D pins of the 139 changed registers to their new cones, and swept 773 gates that nothing
read any more. Each new cell started at the mean of the placed pins it connects to, and detailed placement with
every start cell locked moved them by 9.3 um at most. All 18 new flops landed in the column of chain 5, as the ECO
settings name, and are clocked from ``clkbuf_leaf_88_clk_regs``, 8.7 to 19.6 um away.

Repair and route
----------------

The first tries used the resizer's ``repair_timing`` as the release 1.0 ECO stage does. It failed twice. With the
start cells held by ``dont_touch``, it stopped on ``ODB-0370`` when it rebuffered a net with a held load, and on
``RSZ-3009`` when it met a held net. Without the hold, its setup repair resized an old buffer, which then
overlapped a neighbour in the locked placement (``DPL-0033``). The cause is that the resizer times every net on
placement estimates at the start of a repair, so it read 8 ps of setup slack at ``gen_lane[0].u_lane.delay_line_q``,
where the extraction gives 139 ps, and set out to mend paths that the patch never touched.

The stage therefore times the block on the release 1.0 extraction of every net that kept its
pins and places, and on placement estimates of the 2,807 changed nets. Setup met the 15 ps margin as patched, so
no setup repair ran. Hold was repaired by a buffer before each endpoint under the 11 ps margin, a round at a time:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Endpoints under the hold margin
   * - After the patch
     - +36.5
     - -10.2 (TNS -38.9)
     - 42
   * - After round 1
     - +36.5
     -
     - 7
   * - After round 2 (49 buffers)
     - +36.5
     - +11.0
     - 0

The worst hold path after the patch ran from ``gen_lane[5].u_lane.accumulator_im_q[20]``, on a gated lane branch,
into the scan input of the new ``saturated_q[11]`` on the ungated register tree. The other misses were scan inputs
whose driving net had lost a load to the sweep and so became faster.

The incremental route cleared the wires of 824 more nets whose pins or cells changed. The first complete route,
with the patch made in a session of its own before the route session, ended with no router violation, but
sign-off found 1,227 of its 49,450 nets open: the new nets had no wire at all. The incremental global route
reroutes only the nets that change after it starts, and it gives a net that already existed then no new guide,
so the detailed route never saw them. Connecting a pin of each changed net again once the route had started did
not help (1,232 nets still had no guide in a probe). The patch and the route now run in one session with the
incremental route started before the patch, and the stage stops on any net with neither a wire nor a guide, and
after the route on any net of two or more pins with no wire. That check finds the 1,227 nets on the first
route's database and none on the last.

The last route started from 4,345 violations after its first pass and ended with none, with no antenna
violation, every slice column in place, every port connected and every net wired. The stage took 58 minutes, 45
of them in the detailed route, whose first passes cover the whole die.

Sign-off of the first build
---------------------------

``make eco-signoff RECORD=1`` on the first ECO build passed 29 of 30 checks of ``signoff/output_saturation.toml``
and failed slack::

   PASS  frozen       7 of 7 items passed, 392 s
           note: placement: frozen.except allows 773 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  routing      6 of 6 items passed, 961 s
   PASS  gatesim      24 of 24 items passed, 1517 s
   FAIL  slack        35 of 36 items passed, 338 s
           fail setup/func/SS: -0.000791 ns (at least 0), u_reset_core.stage2_q$_DFF_P_/QN to
           gen_lane[0].u_lane.delay_line_q[5][9]$_SDFF_PP0_/D; 2 of 11088 endpoints miss, by 0.001221 ns in all
   SIGNOFF FAIL output_saturation (not signed off): 29 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO build
   * - Setup at SS (ps)
     - +36.9
     - -0.8
   * - Hold at FF, at SS (ps)
     - +7.7, +26.2
     - +8.6, +26.3
   * - Placed cells
     - 48,966
     - 49,474
   * - Cells added, removed, resized, moved
     -
     - 1,281, 773, 0, 0
   * - Nets rerouted
     -
     - 3,031
   * - Clock-pin slew at TT (ps)
     - 26.5
     - 46.9
   * - Power at TT (mW)
     - 43.8
     - 43.9
   * - IR drop
     - 1.68%
     - 1.68%

The goals held: 1,281 cells added against at most 1,345, and 773 removed against at most 1,028. Equivalence of the
final netlist with the patched synthesis, the gate-level runs of the patched bench (the 721,000-cycle
``saturation_count`` among them), DRC, LVS and IR drop all passed.

The setup miss is on the reset paths of lane 0's delay line. The copied cone takes the core reset straight from
``u_reset_core.stage2_q``, whose output net gained a ``NOR2x1`` 30 um away. The ``SDFHx1`` then drives the net
with a 92 ps slew, and the reset paths, which were the block's tightest after the lane gate enables, lost about
38 ps. The stage timed that net on a placement estimate and saw setup +36.5 ps, so it did not stop. It now times
the routed ECO over its own extraction (``flow/stages/eco_timing.tcl``) and stops below the guard band; on this
build it reads setup -0.8 ps and hold +8.6 ps, as sign-off does. The second build fixes it (section Second
build).

The worst clock-pin slew rose from 26.5 to 46.9 ps, because all 18 new flops hang on one leaf buffer,
``clkbuf_leaf_88_clk_regs``. It stays within the 60 ps limit.

The own checks on the ECO database: the slice check, the SLVT share (0%), the four-state reset simulation of the
netlist (no control output unknown, 5 ``scan_out`` bits unknown as in release 1.0) and the floorplan check (53
items, chain 5 with 749 flops, the scan coverage 5,347 of 5,347) passed. The clock check passed its limits but
shows that the ECO widened the skew::

   PASS  ss  clk insertion 298.8 ps (limit 350) at gen_lane[1].u_lane.write_data_q[0]$_SDFFE_PP0P_/CLK
   PASS  ss  clk skew 76.1 ps (limit 80) from gen_lane[0].u_lane.half_term_im_q[0]$_DFF_P_/CLK to gen_lane[1].u_lane.write_data_q[0]$_SDFFE_PP0P_/CLK
   PASS  ff  clk skew 53.6 ps (limit 80) from gen_lane[0].u_lane.half_term_im_q[0]$_DFF_P_/CLK to gen_lane[1].u_lane.write_data_q[0]$_SDFFE_PP0P_/CLK

Release 1.0 gave 293.9 ps and 72.3 ps at SS, and 50.9 ps at FF. The latest register is the same and arrives 4.9
ps later at SS, on a lane 1 branch that the ECO did not rewire. Section Clock skew traces the cause. The scan shift through all
eight chains passed (``8 of 8 chains shift correctly, 0 misses``, chain 5 with 749 flops). The Liberty model
check passed on the ECO views, with no port more than 0.01 ps from the block at any corner.

The own reset simulation of the RTL failed on its first run because it read the design files of
``eco/output_saturation/design.json`` from that folder rather than from the repository root, as sign-off does.
It reads them from the root since commit 83cf8c7, and then passed on the patched RTL with no unknown control
output.


Second build
------------

Two changes of commit 564309f went into the second build, from the same release 1.0 database and patched
netlist:

- Before the patch, the stage reads release 1.0's own extraction and takes the setup slack at the driver of each
  of the 645 cone inputs. A driver under 100 ps (``eco_isolate_slack`` in the ECO settings) keeps its release 1.0
  loads to itself: its new loads hang on a ``BUFx2`` placed beside it. Only ``u_reset_core.stage2_q``'s output,
  at 44.8 ps, fell under that bound; the next tightest cone input had 121.8 ps. One buffer,
  ``eco_sat_isolate_1``, was added.
- Each leaf buffer of the ungated ``clk`` tree takes at most 6 new flops (``eco_leaf_new_sinks``). The 18 flops
  went to ``clkbuf_leaf_87_clk_regs``, ``_88_`` and ``_89_``, 6 each, at most 22.9 um away.

The stage's log::

   ECO: cone input _05754_, u_reset_core.stage2_q$_DFF_P_/QN, has 44.8 ps of setup slack in release 1.0
   ECO: 18 registers and 1214 cells added, 773 dead cells removed
   ECO: 1 new loads of u_reset_core.stage2_q$_DFF_P_/QN behind eco_sat_isolate_1
   ECO: after the patch, setup 36.9 ps (TNS 0.0), hold -9.6 ps (TNS -34.2)
   ECO: 50 hold buffers, setup 36.9 ps (TNS 0.0), hold 11.0 ps (TNS 0.0)
   ECO: 1283 cells added, 0 resized, 773 removed, 0 moved, 826 more nets cleared
   ECO: 0 router violations after the ECO route
   ECO timing: setup 33.2 ps, hold 9.3 ps over the extracted layout

The stage took 59 minutes. The worst setup path is now a lane clock-gate enable,
``gen_lane[5].u_lane.u_pipeline_gate.u_icg/ENA`` at +33.2 ps, the class that set release 1.0's +36.9 ps. The
reset paths of lane 0's delay line, at -0.8 ps in the first build, are no longer among the worst ten.

Sign-off of the second build, in parts: ``signoff run --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,rebuilt,frozen,goals --record`` wrote the 15
figures of ``runs/signoff.csv`` with every check passing, except one item of slack: the pending row of the first
build's miss, which sign-off asked to remove because nothing failed under it. The row was removed. The project's
own checks all passed on this build: slice, SLVT, the reset simulation of the patched RTL and of the netlist,
scan shift through the eight chains, the floorplan and chain check, the clock check and the Liberty model check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First build
     - Second build
   * - Setup at SS (ps)
     - +36.9
     - -0.8
     - +33.2
   * - Hold at FF, at SS (ps)
     - +7.7, +26.2
     - +8.6, +26.3
     - +9.3, +26.5
   * - Placed cells
     - 48,966
     - 49,474
     - 49,476
   * - Cells added, removed, resized, moved
     -
     - 1,281, 773, 0, 0
     - 1,283, 773, 0, 0
   * - Nets rerouted
     -
     - 3,031
     - 3,022
   * - Clock skew at SS (ps), own clock check
     - 72.3
     - 76.1
     - 75.9
   * - Power at TT (mW)
     - 43.8
     - 43.9
     - 43.9
   * - Wire length (um)
     - 280,775
     -
     - 292,584

The 1,283 added cells are the 1,214 cone gates, the 18 flops, the buffer for the reset driver and 50 hold
buffers. The goals held: at most 1,345 added and 1,028 removed.

Clock skew
----------

The tree above the new flops was left as it was, but the skew over registers at SS still widened, to 76.1 ps in
the first build and 75.9 ps in the second, against 72.3 ps in release 1.0. The latest register is
``gen_lane[1].u_lane.write_data_q[0]`` in all three. Its capture clock path was timed stage by stage in release
1.0 and in the second build, each over its own extraction at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load, release 1.0 (fF)
     - Load, second build (fF)
     - Delay change (ps)
   * - ``clk`` port net
     - 17.66
     - 18.20
     - +0.88
   * - ``clkbuf_0_clk`` to the lane 1 clock gate
     -
     -
     - +0.18
   * - ``clkbuf_2_1_0_gen_lane[1].u_lane.pipeline_clk`` output net
     - 29.99
     - 32.32
     - +0.43
   * - ``clkbuf_leaf_2_gen_lane[1].u_lane.pipeline_clk``, driven by the slower edge
     - 8.41
     - 8.51
     - +2.54
   * - At the register's clock pin
     -
     -
     - +4.56

No cell of that path changed and none of its nets was rerouted. The loads grew because the ECO's rerouted signal
nets now run beside the clock wires: sign-off's extraction of the lane 1 branch net gives 2.92 fF more coupling
capacitance than release 1.0's. Besides the three leaf nets that took the new flops, 15 clock nets gained 0.5 fF
or more (3 of them 1 fF or more), each mostly as coupling (``scripts/spef_cap_change.py`` on the TT parasitics
of the two hand-off views, pattern ``clknet|^clk$|^cfg_clk$``). The earliest register shares the ``clk`` port net, so
the skew grew by about 3.6 ps rather than 4.6 ps. The ECO's detailed route keeps only the default spacing to clock
wires. A fix would keep the ECO's new wires a track away from the clock nets in the route.

One form of that fix was tried and stopped. A copy of the second build's stage gave every clock net a
non-default rule of twice the spacing (``create_ndr -spacing *2``, ``assign_ndr -all_clocks``) before the
incremental route, at four threads beside the release run. The patch, placement and hold repair were as in the
second build. The detailed route's first pass stood at 14,515 violations from 30% to 50% of the die, 50 minutes
into the route, against 4,345 at the end of the second build's first pass. The rule flags every release 1.0
signal wire at the default spacing from a clock wire, so the router would have to move unchanged nets too. The run
was stopped there, and its skew was not measured. A narrower rule, only on the clock nets that the ECO's new nets
pass, or a blockage beside those clock wires during the ECO route alone, is the next step. The skew stays within
its 80 ps limit, and the item is listed as open.

Release run
-----------

``make signoff`` ran on a clean clone of commit ec8505b, in an empty build folder with the locked limits beside
the clone, at seven threads (``NUM_THREADS``), with an empty ``HOME``, on 15 cores. It started at 00:33:48 UTC
and ended at 04:03:06 UTC, 12,558 s (3 h 29 min) in all. A copy of the ECO stage with a clock spacing rule ran beside it from
00:45 to 02:04 at four threads (section Clock skew).

Release 1.0 first::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guastalla_ec: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: every check passed

Its final DEF, netlist and GDS equal those of the clean build of 2e79376 in run record Release 1.0 rebuild, and
its figures equal ``runs/signoff.csv``.

The ECO stages ran beside release 1.0's sign-off and logged the same steps as the second build, to ``ECO timing:
setup 33.2 ps, hold 9.3 ps over the extracted layout``. The ECO's ``11_eco.def``, ``12_final.def``,
``12_final.v``, GDS and every committed view equal those of the second build byte for byte. Release 1.1's
sign-off and the own checks on its database (slice, SLVT, reset simulation of the patched RTL and of the netlist,
scan shift 8 of 8 chains, floorplan and chains, clock, Liberty models)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  frozen       7 of 7 items passed, 334 s
           note: placement: frozen.except allows 773 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  lvs          7 of 7 items passed, 421 s
   PASS  clocks       16 of 16 items passed, 584 s
   PASS  drc          3 of 3 items passed, 1493 s
   PASS  gatesim      24 of 24 items passed, 1531 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS output_saturation: 31 passed; not applicable: antenna, levels, faults
   eco-signoff: every check passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
   * - Setup at SS (ps)
     - +36.9
     - +33.2
   * - Hold at FF, at SS (ps)
     - +7.7, +26.2
     - +9.3, +26.5
   * - Cells added, removed, resized, moved
     -
     - 1,283, 773, 0, 0
   * - Nets rerouted
     -
     - 3,022
   * - Placed cells, utilization
     - 48,966, 61.2%
     - 49,476, 61.5%
   * - Clock-pin slew (ps)
     - 26.5
     - 28.4
   * - Clock skew, sign-off's figure (ps)
     - 67.1
     - 70.6
   * - Clock skew at SS, own clock check (ps)
     - 72.3
     - 75.9
   * - Power at TT (mW)
     - 43.8
     - 43.9
   * - IR drop
     - 1.68%
     - 1.68%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The own clock check on release 1.1 gives 298.7 ps of ``clk`` insertion and 75.9 ps of skew at SS, both at
``gen_lane[1].u_lane.write_data_q[0]``, and the Liberty model check finds no port more than 0.01 ps from the
block at SS, TT or FF (376 port checks at each).

Clock keep-outs
---------------

After the release run, the ECO stage was given keep-outs beside the clock wires for its detailed route
(``scripts/clock_keepouts.py`` and ``flow/stages/eco_function.tcl`` of commit 6d49fda; specification,
section Release 1.1 ECO). The fifth build ran that stage; its ECO settings differed from those of 6d49fda in one
comment line only. Three more builds ran from the same release 1.0 database and patched netlist, at seven
threads, each up to the GDS and views in a folder of its own. The ECO's settings and patch were those of the second
build.

The script reads release 1.0's routed DEF and lists, on M3 to M7, every stretch of track within two pitches of a
clock wire (a net with ``USE CLOCK``, 647 nets) that no release 1.0 wire, via or supply shape comes within a
spacing of, ending two pitches short of any shape on its own track. Tracks that release 1.0 already uses beside a
clock wire are left to the nets that the ECO reroutes. On release 1.0's DEF the list holds 18,749 keep-outs over
15,042 um of track, beside 8,417 um of clock wire. Release 1.0's own wiring overlaps none of them; the second
build's overlaps 818 um of them, the fourth build's 218 um and the fifth build's 28 um (on M3 and M4 near the
macros, where keep-outs are cut).

- **Third build, routing obstructions.** The keep-outs were ``dbObstruction`` shapes, made before the
  incremental route. A first start was stopped after four minutes, because its script missed the 97 clock nets
  whose ``USE CLOCK`` stands on the net's first DEF line, among them the root and branch nets of each tree; the
  script now reads them, and ``tests/clock_keepouts/test_clock_keepouts.sh`` has a net of that form. The build
  itself, with 18,816 keep-outs, was stopped in its third pass: the router takes an obstruction for a wide shape
  and keeps every wire 72 nm from it on M4, so the first passes stood at 5,015 and 1,187 violations (624 of them
  metal spacing on M4), against 4,345 and 332 in the second build.
- **Fourth build, a keep-out net.** The keep-outs became the shapes of one special net, ``eco_clock_keepout``, at
  the layer's wire width, made just before the detailed route and destroyed after it. A clock net with a
  non-default rule (``CTS_NDR_0``, twice the spacing) got none one pitch away, where the rule already keeps wires
  off. Made before the placement, the net failed the placement check (``DPL-0010``, 4,248 cells under its shapes
  counted as blocked), so it is made after the last legalization. The route passed 4,371, 393, 324, 31 and 0
  violations, in 60 minutes for the whole stage. Any keep-out that crossed a macro's box and 2 um of halo was left
  out, on every layer: 747 of 18,749, among them the M6 stretches beside the lane 1 branch net over the west
  macros, where the ECO's nets again ran beside it.
- **Fifth build, keep-outs cut at macros.** A keep-out is now cut at a macro only on the layers that the macro's
  pins and obstructions use (M1 to M4 for both memory masters), and kept on either side of the cut. 18,498 keep-out
  shapes were laid, 337 keep-outs cut. The route passed 4,402, 419, 335, 38 and 0 violations, and the stage took
  70 minutes, beside a sign-off run of the fourth build at four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Second build
     - Fourth build
     - Fifth build
   * - Clock skew at SS, own clock check (ps)
     - 72.3
     - 75.9
     - 74.5
     - 73.7
   * - ``clk`` insertion at SS, own clock check (ps)
     - 293.9
     - 298.7
     - 297.5
     - 295.6
   * - Clock skew, sign-off's figure (ps)
     - 67.1
     - 70.6
     - 69.2
     - 68.4
   * - Setup at SS (ps)
     - +36.9
     - +33.2
     - +31.6
     - +31.5
   * - Hold at FF, at SS (ps)
     - +7.7, +26.2
     - +9.3, +26.5
     - +9.7, +25.9
     - +9.1, +25.9
   * - Nets rerouted
     -
     - 3,022
     - 3,099
     - 3,110
   * - Clock-pin slew (ps)
     - 26.5
     - 28.4
     - 28.6
     - 28.6
   * - Wire length (um)
     - 280,775
     - 292,584
     - 292,703
     - 292,710

Cells added, removed, resized and moved are 1,283, 773, 0 and 0 in all three ECO builds. Over the fifth build's
extraction, ``scripts/spef_cap_change.py`` on the TT parasitics of the hand-off views gives the clock nets 5.34 fF
more than release 1.0, against 14.18 fF in the second build; the three leaf nets that took the new flops hold
10.8 fF of it. The lane 1 branch net above the latest register gained 0.32 fF, of which 0.02 fF is coupling,
against 2.92 fF of coupling in the second build. The rest of the growth on the lane 1 path is capacitance that
the extraction does not give as coupling: 0.30 fF on the branch net and 0.44 fF on
``clknet_0_gen_lane[1].u_lane.pipeline_clk``, the root of lane 1's gated tree. It was not traced wire by wire.
The likely source is the ECO's wires that cross these clock wires on the layers above and below, which the
extraction counts as over-and-under context or as coupling under its threshold, which it grounds; the keep-outs
cover only the clock wire's own layer. The latest register is still ``gen_lane[1].u_lane.write_data_q[0]``, now
1.7 ps later than in release 1.0, and the skew is 1.4 ps wider than release 1.0's, so the skew rule of the plan
is still not met.

The own clock check's arrivals at SS, register by register against release 1.0's, show where the 1.4 ps come
from. Every group of registers arrives later, by 0.25 ps on average (``u_history_echo``) to 2.37 ps
(``u_reduction``, whose leaves took the new flops); lane 0's registers by 0.62 ps and lane 1's by 1.46 ps. The
earliest register, ``gen_lane[0].u_lane.half_term_im_q[0]``, is 0.33 ps later and the eleven latest, all in lane
1's ``write_data_q`` and ``captured_word_q``, 1.76 ps later. So the lane 1 path adds about 1.4 ps over the part that
all registers share, which matches the 0.74 fF that the lane 1 root and branch nets gained outside coupling. The
next step is to keep the ECO's crossings off those two nets too, on the layers above and below them, and to read
the arrivals again before a clean run.

Sign-off of the fourth build, in full but with the views of the second build committed: ``SIGNOFF FAIL
output_saturation: 30 passed; failed: rebuilt``, the one failure being the views that differ from the committed
ones, with drc, lvs, frozen, slack, gatesim and record passing. The fifth build's views were committed, and its
sign-off with ``--record`` wrote the figures of ``runs/signoff.csv``: ``SIGNOFF PASS output_saturation: 30 passed; not applicable: antenna, levels, faults, record``, rebuilt, frozen, drc, lvs, slack and gatesim (24 of 24) passing, in 1,720 s at seven threads. The project's own checks all
passed on the fifth build: slice, SLVT, the reset simulation of the patched RTL and of the netlist, scan shift
through the eight chains, the floorplan and chain check, the clock check and the Liberty model check. No clean
checkout of the keep-out stage has been signed off; release 1.1 is still commit ec8505b.

The fifth build's stage log, sign-off summary and own clock check::

   ECO: 1283 cells added, 0 resized, 773 removed, 0 moved, 826 more nets cleared
   ECO: 18498 routing keep-out shapes beside the clock wires, 337 keep-outs cut at a macro
   ECO: 0 router violations after the ECO route
   ECO: keep-out net with 18498 shapes removed
   ECO timing: setup 31.5 ps, hold 9.1 ps over the extracted layout
   PASS  frozen       7 of 7 items passed, 362 s
   PASS  slack        36 of 36 items passed, 470 s
   PASS  drc          3 of 3 items passed, 1625 s
   PASS  gatesim      24 of 24 items passed, 1692 s
   SIGNOFF PASS output_saturation: 30 passed; not applicable: antenna, levels, faults, record
   PASS  ss  clk insertion 295.6 ps (limit 350) at gen_lane[1].u_lane.write_data_q[0]$_SDFFE_PP0P_/CLK
   PASS  ss  clk skew 73.7 ps (limit 80) from gen_lane[0].u_lane.half_term_im_q[0]$_DFF_P_/CLK to gen_lane[1].u_lane.write_data_q[0]$_SDFFE_PP0P_/CLK


Sixth build, a clean run with crossing keep-outs
------------------------------------------------

Commit d1fbdcf added keep-outs over and under four lane 1 clock nets, from the lane's clock gate down to the leaf
of the latest registers, on the layers above and below their wires (``--cross-nets`` of
``scripts/clock_keepouts.py``). ``make signoff`` ran on a clean clone of that commit, in an empty build folder with
the locked limits beside the clone, at seven threads, with an empty ``HOME``, on 15 cores. It started at 10:13:54
UTC and ended at 14:03:48 UTC, 13,794 s (3 h 50 min), and exited with status 0.

Release 1.0 first: ``SIGNOFF PASS guastalla_ec: 30 passed; not applicable: frozen, antenna, levels, faults``, with
``lock``, ``rebuilt`` and ``record`` passing and every own check passing (skew 72.3 ps at SS from
``gen_lane[0].u_lane.half_term_im_q[0]`` to ``gen_lane[1].u_lane.write_data_q[0]``, as before). The ECO stage laid
18,724 keep-out shapes (361 keep-outs cut at a macro), 121.4 um of them over and under the four named nets, and
routed to 0 violations. Release 1.1: ``SIGNOFF PASS output_saturation: 31 passed; not applicable: antenna, levels,
faults``, with ``lock``, ``rebuilt``, ``frozen``, ``goals`` and ``record`` passing, and every own check passing on
its database (slice, SLVT, reset simulation of the patched RTL and of the netlist, scan shift 8 of 8 chains,
floorplan and chains, clock, Liberty models). The views committed at d1fbdcf are the fifth build's; the rebuilt
LEF and SDCs equal them, and the rebuilt Liberty files differ in figures only: each holds the same 4,412 figures,
which differ by at most 0.16 (ps or fF), and sign-off's ``rebuilt`` item accepted them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Fifth build
     - Sixth build (d1fbdcf)
   * - Clock skew at SS, own clock check (ps)
     - 72.3
     - 73.7
     - 73.8
   * - ``clk`` insertion at SS, own clock check (ps)
     - 293.9
     - 295.6
     - 295.7
   * - Clock skew, sign-off's figure (ps)
     - 67.1
     - 68.4
     - 68.5
   * - Setup at SS (ps)
     - +36.9
     - +31.5
     - +32.2
   * - Hold at FF, at SS (ps)
     - +7.7, +26.2
     - +9.1, +25.9
     - +8.7, +23.9
   * - Nets rerouted
     -
     - 3,110
     - 3,115
   * - Clock-pin slew (ps)
     - 26.5
     - 28.6
     - 28.6
   * - Wire length (um)
     - 280,775
     - 292,710
     - 292,732

The crossing keep-outs did not narrow the skew. On the TT parasitics of the hand-off views,
``clknet_0_gen_lane[1].u_lane.pipeline_clk`` still gained 0.47 fF (0.12 fF of it coupling) and
``clknet_2_1_0_gen_lane[1].u_lane.pipeline_clk`` 0.35 fF (0.06 fF coupling), and the arrivals at SS moved as in
the fifth build: lane 1's registers 1.78 ps later on average, the earliest register 0.35 ps and the latest 1.82
ps. The cause is in the final DEFs. Of the 647 clock nets, 3 changed pins (the leaf nets that took the new flops),
and 46 more kept their pins but not their wires: the ``clk`` and ``cfg_clk`` port nets, ``clk_regs`` and
``clk_west``, the three delay nets after the ``clk`` port, the 16 root nets (``clknet_0_*``), the 12 outputs of
the lane clock gates, and 11 branch and leaf nets. The detailed
route had ripped up and rerouted them where its new wires met them. ``clknet_0_gen_lane[1].u_lane.pipeline_clk``
went from 41 DEF lines of wiring to 68, with new M4 and M6 segments. Section Clock skew says that no net of the
latest register's clock path was rerouted in the second build; that was not checked against the DEF there, and
in the sixth build two of its nets were.

The sixth build's stage log, sign-off summary and own clock check::

   ECO: 1283 cells added, 0 resized, 773 removed, 0 moved, 826 more nets cleared
   ECO: 18724 routing keep-out shapes beside the clock wires, 361 keep-outs cut at a macro
   ECO: 0 router violations after the ECO route
   ECO timing: setup 32.2 ps, hold 8.7 ps over the extracted layout
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 308 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  gatesim      24 of 24 items passed, 1758 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS output_saturation: 31 passed; not applicable: antenna, levels, faults
   PASS  ss  clk skew 73.8 ps (limit 80) from gen_lane[0].u_lane.half_term_im_q[0]$_DFF_P_/CLK to gen_lane[1].u_lane.write_data_q[0]$_SDFFE_PP0P_/CLK
   eco-signoff: every check passed

The picture ``runs/release_1_1_layout.png`` is drawn from this run's GDS.

The keep-outs cannot stop that, since the router moves the clock wires themselves. Holding the clock nets was
tried next (section Held clock nets).

Held clock nets
---------------

The router reads the wire of a special net as fixed and writes back only the nets that it routes. A copy of the
ECO stage of d1fbdcf therefore marked every clock net that kept its release 1.0 wire (644 of the 647) as special
just before the detailed route, and was to mark them plain again after it and fail if any held net's encoded wire
(``dbWire`` data and opcodes, entry for entry) had changed. The crossing keep-outs were left out of its settings.
It ran three times from the sixth build's release 1.0 database and patched netlist, at seven threads, the first
two beside the sixth build's release 1.1 sign-off:

- **First try.** The router stopped before its first pass on 433 ``DRT-0218`` errors (guide not connected to the
  design) on the held nets, whose route guides from release 1.0 were still in the database.
- **Second try, guides removed.** The held nets' guides were destroyed before the route. The route passed 3,992,
  274, 225, 10 and 0 violations in 28 minutes, and then the program crashed (signal 11) while the router wrote its
  pin access points back to the database (``dbITerm::setAccessPoint`` from ``io::Writer::updateDbAccessPoints``).
  Nothing of the route was saved.
- **Third try, pin access afresh.** Every instance was also given no access pattern (``setPinAccessIdx -1``), so
  that the router computed pin access for all of them. The route passed the same counts in 26 minutes and crashed
  at the same place.

The held nets are therefore not in the flow: the ECO stage is that of d1fbdcf, and the skew of release 1.1 stays
1.5 ps wider than release 1.0's. The way that remains is to route outside the session that holds the database:
write the ECO's DEF with the clock nets among the special nets, route the changed nets in a session read from that
DEF, and splice their wires back into the database, then check that every clock net's wire equals release 1.0's.
It has not been tried.

Not checked
-----------

The skew is not held at release 1.0's figure: 75.9 ps in the release run against 72.3 ps (section Clock skew),
73.7 ps in the fifth build with the clock keep-outs (section Clock keep-outs), and 73.8 ps in the sixth build,
the signed-off release 1.1, whose route still rerouted 46 clock nets (section Sixth build, a clean run with
crossing keep-outs). Holding the clock wires during the route crashed the router twice (section Held clock
nets). Sign-off's mutants are drawn over the whole
design, and only 2 of its 50 fell in the new logic; seven faults planted in the new logic are each caught by the
patched bench (run record Release 1.1 bench). The memories' timing and power are estimates, and DRC samples windows of the die, as in
release 1.0.
