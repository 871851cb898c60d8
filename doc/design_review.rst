Guastalla-EC design review
==========================

The plan was reviewed before design work from the requirements and the plan alone, and later once more by reading
the plan against the requirements. Each finding below gives the failing case, its severity, the fix that the
design carries (or the reason for none) and the test or run that covers it. Test names are the runs of the
top-level testbench (``+test=NAME``), the sign-off items, and the project's own scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With back-to-back frames the word of tap 9 is captured at E12 and tap 0 is recaptured two edges later, so a
       late update term is added to the wrong word in three frames of ten.
     - serious
     - Rotated read order. Tap ``m mod 10`` is read first and captured at E3, its term is ready before the
       frame's spare slot, and the word is written in the same frame.
     - ``adapt`` (200 frames, every coefficient read back bit for bit), ``workload``, the lane's assertion that a
       captured word is written in its own frame
   * - R2
     - With no received traffic, a coefficient access waits for a spare slot that never comes, so ``reg_ack``
       never rises during bring-up.
     - serious
     - With no frame running or starting, the port may use any macro edge, and a pending access opens the lane's
       clock gate.
     - ``coef_idle`` (all words of every lane under a watchdog, an access in the cycle of a received valid)
   * - R3
     - With toggle handshakes, a reset of one domain alone replays the last access or creates a request that
       nobody made.
     - serious
     - Four-phase handshake with levels from end to end, each reset forcing its own level low, a core ready
       level, and the whole coefficient word held on the ``cfg_clk`` side.
     - ``reset_core``, ``reset_cfg`` (odd and even request counts, mid-handshake, an access in the first cycle
       after each reset)
   * - R4
     - Gated registers keep pre-reset data because their gates are closed during reset, so the first outputs
       after a core reset in traffic differ from a model started from zero.
     - serious
     - Every clock gate is held open while the core is in reset or initialization.
     - ``reset_core`` (60 frames against the model after a reset in traffic), gate simulation from random
       starts, the four-state reset simulation
   * - R5
     - An 8-bit delay reaches 255 samples, 2.49 us, short of the 2.5 us (256 samples) required.
     - serious
     - A holding register in front of the ring keeps the newest sample, so 257 samples are held and the 9-bit
       delay runs from 0 to 256.
     - ``delays`` (0, 255 and 256, reference valids around the read point)
   * - R6
     - The reset bypass mux leaves a live path from ``rst_n`` to every synchronous clear in ``func``, which the
       crossing check rejects.
     - serious
     - Case analysis on ``scan_mode`` and ``scan_en`` in each mode. The bypassed resets need no crossing entry in
       ``shift``, because sign-off only shifts the chains in that mode and does not search it for crossings.
     - ``signoff run --early`` in CI, sign-off item crossings
   * - R7
     - Six stacked coefficient macros with their 2 um halos need 91.2 um and fill the whole core, leaving no
       north strip, and 12.5 um bands are not whole rows.
     - serious
     - Band heights in whole rows after a north strip of at least 8 rows, and the coefficient macros of even and
       odd lanes in two staggered columns.
     - the CI floorplan check, the CI flow through global placement
   * - R8
     - If six lanes give 30,000 to 45,000 cells, coming nearest 50,000 cells needs seven or eight lanes and
       nine or ten macros.
     - serious
     - The lane count is the sizing parameter, 4 to 8, and the macro count follows it. The floorplan takes up to
       eight lanes, and extra lanes go to echo first.
     - first synthesis count in the run records, the floorplan check (lanes plus two macros)
   * - R9
     - The cell ceiling of 100,000 lets a netlist of 140,000 logic cells pass the size check.
     - kept
     - No change. The ceiling only guards against a runaway synthesis, and the size is set by the lane count
       against 50,000 placed cells.
     - first synthesis and first placed counts in the run records
   * - R10
     - A stock tree across about 170 um from the corner pin was estimated at 330 to 390 ps of insertion at SS,
       against the limit of 350 ps.
     - minor
     - Flops and clock buffers in LVT, a planned trunk, and clock wires estimated on M5.
     - the insertion and skew script on the first clock tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A reset synchronizer whose output falls asynchronously feeds synchronous clears. When ``cfg_rst_n`` falls
       just before a ``cfg_clk`` edge, some held address flops clear before the edge and the request flop after
       it, so the core can capture a request with a corrupted address. A core reset can likewise clear read data
       that ``cfg_clk`` is capturing.
     - serious
     - The raw reset enters the first of two plain flops, so assertion and release are both synchronous, and the
       held write, address, data and read-data registers belong to no reset.
     - ``reset_cfg``, ``reset_core``, sign-off items crossings and timing
   * - R12
     - A configuration reset between the two halves of a coefficient write clears the staged I half, and the
       requester, which still holds ``reg_req``, has its Q-half write taken as a new request. The macro is then
       written with I = 0 and the write is acknowledged.
     - serious
     - The staged I half carries a valid bit cleared by ``cfg_rst_n``. A Q-half write without it leaves the macro
       unchanged and sets ``PORT_STATUS[0]``. A Q-half read is treated alike.
     - ``reset_cfg``, ``registers``
   * - R13
     - Frames at 0 and 11, a pause, then frames at 1000 and 1011. Both errors are known before the pause ends,
       but the lanes are gated off after frame 11 and can hold only one term, so one update is lost or
       overwritten.
     - serious
     - The terms of frame ``m`` are formed during frame ``m - 1`` from the output of frame ``m - 2``, each lane
       holds its term until frame ``m`` uses it, the engine holds the error that is not yet used, and the lane
       clocks stay open until the terms for the next frame have arrived.
     - ``streams`` (pause with two pending updates)

Closure and hand-off review
---------------------------

The third review read the first signed-off layout, its rebuild and its run records against the hand-off that a
chip team needs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Two builds of one commit gave byte-identical databases through stitching but different tree databases, and
       global route then read +2.1 ps and +8.8 ps of setup slack. ``optimize_mirroring``, run in the session that
       had repaired the placement, flipped 17,383 cells in one run and 17,381 in the other from the same input.
     - serious
     - Mirroring runs in a session that has only read the database (``flow/stages/mirror.tcl``) after repair,
       stitching and the tree, and every build runs at the pinned thread count.
     - ``scripts/compare_builds.sh`` on two builds of one commit (run record Repeatable builds), its negative test
   * - R15
     - The first sign-off passed with +3.6 ps of setup at SS and +5.2 ps of hold at FF, so a rebuild that moves a
       few picoseconds can fail. The worst path began on a 273 ps slew and its placement estimate read 2.6 ps
       better than the extracted layout.
     - serious
     - A guard band in the specification (+9 ps setup, +5 ps hold, no slew, load or fanout miss), setup repaired
       to a 12 ps margin and slews and loads to 20% inside their limits, and the ECO stage as the place for the
       last fixes.
     - the release sign-off run and the worst-endpoint list by class (run record Release sign-off)
   * - R16
     - Every ``scan_in`` pin stood near x = 4 um and every ``scan_out`` pin near x = 80 um, so the eastern chains
       carried port wires of up to 1,690 um.
     - minor
     - Each chain's ports are placed on the south edge under its first and last flops, found by query after
       stitching.
     - the floorplan check's chain items and their negative test (run record Scan ports under their chains)
   * - R17
     - The ECO stage's repair branch had never run on a real miss, and on a scratch database it stopped in the
       resizer (``RSZ-0074``) and once in the global router.
     - serious
     - The resizer keeps placement estimates for the nets it changes inside an incremental global route, and
       unchanged cells are locked. A 20 ps miss was repaired and routed to zero violations, but the router left
       the off-track ``clk`` port open, so that proof failed sign-off on routing. The stage therefore repairs
       only real misses.
     - run record ECO stage proof, passed sign-off's timing, placement and routing checks with the corner pins on
       tracks (R24)
   * - R18
     - The carry-save compressor was written twice, as functions in the lane and in the update engine.
     - minor
     - One module with its width as a parameter, used by both.
     - ``scripts/equiv_compressor.sh`` against the frozen RTL (run record Compressor module)
   * - R19
     - Four mutants survived: lane 4's ``ce_in`` stuck at 1, a port access's served flag stuck at 0, a deferred ring
       write during initialization, and the acknowledge raised at decode.
     - minor
     - Checks of the memory macro pins in every bench run, from the frame schedule, the register map and the
       reset rules of the specification.
     - sign-off item mutants, ``tb/planted_faults.sh`` (run record Mutants and coverage)
   * - R20
     - The hand-off views were written from an SDC that read project variables, were not kept, and no check showed
       that the Liberty models give the block's own port timing.
     - minor
     - The views are written by a session of one corner or mode each, with the block's derates and early
       models for hold, committed under ``views/`` and compared with every build. The model check passed on
       the first signed-off layout and on the release sign-off (within 5.78 ps), and missed by up to 0.4 ps at
       SS on the release candidate.
     - sign-off item rebuilt, run records Liberty model check and Release sign-off (open: the models' clock
       offset of 4 to 6 ps at SS is not traced)
   * - R21
     - The floorplan derived the die from each new synthesis, so the outline could move after RTL freeze.
     - minor
     - The floorplan holds the frozen 161.46 x 81.81 um die and stops with a message when a synthesis would need
       another outline.
     - the locked ``die_area_um2`` goal, the floorplan stage's stop
   * - R22
     - Three coefficient registers of lane 2 were placed about 100 um from their macro, and the tree builder left
       them on a leaf whose net spans 118 um. Their clock pin saw 63 ps at TT against the 60 ps limit.
     - serious
     - Each register more than 30 um from its leaf buffer gets a copy of that buffer beside it, on the same
       parent net.
     - sign-off item clocks (run records Release candidate and Release sign-off)
   * - R23
     - The specification said that the staging rules apply to the coefficient addresses of lanes that do not
       exist, while the RTL and the reference model neither stage nor refuse their halves.
     - minor
     - The specification now states what the RTL and the model do, which no output depends on.
     - the testbench's port access check, which takes those accesses as unknown
   * - R24
     - ``clk`` and ``rst_n`` stood at x = 1.000 and 2.000 um, between M5 tracks, and so did ``cfg_clk`` and
       ``cfg_rst_n``. The router reached them in the route stage, but the ECO route dropped the ``clk`` stub
       without a violation (``DRT-0421``), and sign-off found the port open.
     - serious
     - The four pins stand on the nearest M5 track. The floorplan check holds every pin shape on a track of its
       layer, and the route and ECO stages stop on a port whose net has no wire on its pin.
     - the floorplan check's negative test, ``tests/flow/test_open_ports.sh``, run records Release sign-off and ECO
       stage proof

Release 1.1 review
------------------

The plan of the output saturation ECO was read against the release 1.0 sources, and release 1.0 itself was read
once more against the hand-off that a chip team needs. E1 and E2 are faults of the ECO plan, R25 to R29 are
findings on release 1.0 that release 1.1 takes up, and R30 and R31 were found in the ECO's own builds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The counter holds 3 and software reads 0x009. The ``cfg_clk`` side sends only 0x000 to 0x007 to the core
       (it tests address bits 11 to 3 for 0), so 0x009 is answered there as an address that holds nothing: it
       reads 0 and a write clears nothing. Widening only the core's decode would leave 0x009 an alias of
       ``CONTROL`` through the 3-bit register index.
     - serious
     - The ``cfg_clk`` side sends 0x009 to the core, and the core's register index has four bits. The ECO copies
       the cones of the ``cfg_clk`` side's request, acknowledge, read data and held access registers as well as
       the core's read data.
     - ``extremes`` (0x009 and 0x001 read after a write to the other), ``saturation_count``, sign-off item equiv
       of the ECO's final netlist against the patched synthesis (run record Output saturation ECO)
   * - E2
     - A counter bit placed in the north strip has chain 7's ``cfg_clk`` flops as its nearest scan neighbours, so
       stitching it to the nearest chain mixes clocks in chain 7, and the scan shift and floorplan checks fail.
     - serious
     - New ``clk`` flops join only chains 0 to 6, each the chain whose column holds it, between two of its flops
       and never beside a synchronizer's first stage. The ECO settings name the chain of every new flop, and the
       stage stops if a flop lands in another column.
     - own scan shift and floorplan chain items on the ECO database (run record Output saturation ECO)
   * - R25
     - The README's rebuild step ``git checkout v1.0`` fails on a fresh clone, because the tag is not part of
       what is cloned.
     - minor
     - The README names each release by its commit.
     - the README's rebuild steps
   * - R26
     - The Liberty models were optimistic. At SS they read up to 6.4 ps more hold slack at the outputs and 5.3 ps
       more setup slack at the inputs than the block, so a top level would see hold better than it is.
     - serious
     - See run record Liberty model check for the cause and the fix in the views stage. The model check fails
       on any port whose model reads more than 1 ps more slack than the block.
     - own Liberty model check and its negative tests under ``tests/check_model/``
   * - R27
     - The skew over registers at SS rose from 49.7 to 72.3 ps against 80 ps, and its cause was not known.
     - minor
     - Traced to one lane 0 register on a branch net without a leaf buffer and a 117.7 um lane 1 branch net
       (run record Clock skew trace). The tree is left as it is, and the ECO adds its flops on existing leaves, at
       most 6 on each.
     - own clock check on the ECO database, run record Clock skew trace
   * - R28
     - The exceptions cover 4,880 of 22,230 timed endpoints, and no document showed that none is wider than its
       reason.
     - minor
     - The integration notes list each exception with the endpoints it covers and why.
     - ``scripts/exception_endpoints.tcl`` and its negative test
   * - R29
     - Two builds of release 1.0 gave GDS files that differed in KLayout's header time stamps.
     - minor
     - The GDS is written without time stamps, and ``scripts/compare_builds.sh`` compares it.
     - the GDS comparison of two full builds (run record Release 1.0 rebuild)
   * - R30
     - The first ECO build missed setup by 0.8 ps at SS. Its copied cone hung a gate 30 um away on the output of
       ``u_reset_core.stage2_q``, an ``SDFHx1``, and the reset paths of lane 0's delay line lost 45.6 ps. The
       stage had timed that net on a placement estimate and read +36.5 ps.
     - serious
     - Before the patch, the stage reads release 1.0's extraction. The new loads of a cone input whose driver has
       under 100 ps of setup slack go behind a buffer beside the driver. After the route, the stage times the ECO
       over its own extraction and stops below the guard band.
     - sign-off item slack of release 1.1 and ``flow/stages/eco_timing.tcl`` (run record Output saturation ECO,
       sections Second build and Release run)
   * - R31
     - The ECO widens the skew over registers at SS from 72.3 to 75.9 ps, with the tree unchanged. Its rerouted
       signal nets run beside clock wires, and the lane 1 branch net above the latest register gained 2.92 fF
       of coupling.
     - minor
     - Open. The ECO's detailed route now keeps off every free track within two pitches of a clock wire on M3 to
       M7 (``scripts/clock_keepouts.py``), and the lane 1 branch net gains 0.02 fF of coupling rather than 2.92
       fF. In the clean run of release 1.1 (d1fbdcf) the skew is 73.8 ps, 1.5 ps wide of release 1.0: the route
       still rerouted 46 clock nets whose pins did not change, among them lane 1's root and branch nets. Holding
       the clock nets as special nets during the route crashed the router's write-back twice; routing from a DEF
       with the clock nets held, and splicing the wires back, is not yet tried.
     - own clock check on the ECO database (run record Output saturation ECO, sections Clock skew, Clock
       keep-outs, Sixth build, a clean run with crossing keep-outs, and Held clock nets); ``tests/clock_keepouts/test_clock_keepouts.sh`` for the keep-out script
