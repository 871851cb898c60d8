# Guastalla-EC

Guastalla-EC is a full-duplex echo and adjacent-leakage canceller for one 96 MHz upstream OFDMA channel of a
DOCSIS cable node. It removes the echo of the node's own overlapping downstream sub-band and the leakage of the
adjacent one from the received upstream samples, with adaptive complex FIR filters (four echo lanes and two
leakage lanes of ten taps each, adapted by delayed LMS). It is hardened as one flat block in ASAP7 with a core
clock of 1.1264 GHz, 11 cycles for each sample at 102.4 Msps, and a 50 MHz register port.

![Routed layout](runs/release_layout.png)

The picture shows the routed block of the release sign-off (M2 to M7 with the M6 and M7 straps). The two history
macros and the six coefficient macros stand in their staggered columns on the west. The placed layout of the first
sign-off, with the slice columns of each lane, is in `runs/layout_placed.png`.

## Targets and results

Figures come from the sign-off of release 1.0 (commit 04a39b5, run record Release sign-off) unless the row names
another run. They equal those of the build of commit fdd1163, whose views and figures that commit carries.

| Target | Limit | Result |
| --- | --- | --- |
| Core clock `clk` at SS | 887.784 ps (1.1264 GHz) | setup slack +36.9 ps, extracted, 5% OCV |
| Hold at SS and FF, both modes | met | +7.7 ps at FF, +26.2 ps at SS |
| Guard band (specification, Clocking and timing budget) | setup +9 ps, hold +5 ps | met |
| Throughput (`bench_cycles_per_sample`) | at most 11 | 11 |
| Latency (`bench_latency_cycles`) | at most 20 | 18 |
| Placed cells | about 50,000 | 48,966 standard cells and 8 macros |
| Utilization | 54% at the start | 53.7% at the floorplan, 61.2% routed |
| Outline (`die_area_um2`) | at most 13,210 um2, 2:1 | 161.46 x 81.81 um, 13,209 um2 |
| Clock insertion | at most 350 ps | 293.9 ps at SS, 183.4 ps at FF (own clock check) |
| Clock skew | within 80 ps | 72.3 ps at SS, 50.9 ps at FF (own clock check) |
| Clock-pin slew at TT | at most 60 ps | 26.5 ps |
| Signal routing | M1 to M7 | nothing above M7, 0 router and 0 DRC violations |
| Static IR drop | within 3% per rail | 1.68% |
| Power, workload at TT | reported | 43.8 mW, 35.4 mW of it in the memories |
| SLVT share | at most 25% | 0% (LVT only) |
| Mutants caught | all | 100% of all and of control mutants |
| Placed setup WNS before the tree | no worse than -44 ps | +12.5 ps (run record Six-lane placement and repair) |

Timing and power through the memories are estimates, because their Liberty views are typical only.

## Closed and open

Closed:

- Repeatable builds: `optimize_mirroring` runs in a session of its own, and two clean builds of fdd1163 gave
  equal databases at every stage through the final DEF and netlist (run record Release sign-off).
- Guard band: setup +36.9 ps and hold +7.7 ps against +9 and +5 ps.
- The clock-pin slew miss of the release candidate: each register far from its leaf buffer gets its own.
- The corner pins stand on M5 tracks, and the route and ECO stages stop on a port left without a wire.
- The ECO stage repairs a real miss: on the release build timed 45 ps short it added 13 cells, routed to zero
  violations with every port connected, and passed sign-off's timing, placement and routing checks (run record ECO
  stage proof).
- Scan ports stand under their chains (run record Scan ports under their chains).
- The outline is fixed since the freeze, and the floorplan stops if a netlist would need another.
- The carry-save compressor is one module, proven equivalent to the frozen RTL (run record Compressor module).
- Every mutant that sign-off plants is caught (run record Mutants and coverage).
- Hand-off views are committed under `views/`, and the integration notes are in `doc/integration.rst`.

Open:

| Item | Figure | Cause |
| --- | --- | --- |
| Liberty model check margin | worst difference 5.78 ps at SS against a 6 ps tolerance | a clock offset of 4 to 6 ps between models and block at SS, not traced (run record Liberty model check) |
| Clock skew over registers at SS | 72.3 ps against 80 ps | the lane clock gates and far registers, not traced |
| GDS repeatability | 180 bytes differ between two builds of v1.0 | KLayout wrote the time into the GDS headers. The flow after v1.0 writes none, and the release DEF streamed twice gave equal GDS files, but no full build has run with it |
| Memory timing and power | estimates | typical-only Liberty views, derated by 10% |
| DRC | 36 of 153 windows | sign-off samples the deck |
| `scan_out` after reset | 5 bits unknown in the four-state simulation | the chains end on pipeline registers without reset |

## Release 1.0

Release 1.0 is commit 04a39b5, tagged `v1.0`. It is the flow of commit fdd1163 with the views and the sign-off
figures of its build. Two runs of its `make signoff`, each from a clean checkout in an empty build folder, gave
`SIGNOFF PASS` with the rebuilt and record checks, passed every own check, and gave the same final DEF (6,938 s
and 7,010 s of wall time, run record Release sign-off). To rebuild it:

    git checkout v1.0
    ln -sfn /path/to/an/empty/folder build      # optional, build/ may be a plain folder
    make signoff

`make signoff` runs every stage at seven threads (`NUM_THREADS`), the thread count at which two builds were shown
to repeat, and took about 2 hours on 15 cores with a second build beside it. After a run that changes
the figures or the views, `make signoff RECORD=1` writes `runs/signoff.csv` and `make views-commit` refreshes
`views/`, and both are committed before the confirming run.

## RTL freeze

The RTL was frozen at commit 8056833. One change followed, with its reason: the carry-save compressor, written
twice as functions, became one module (commit f75050c, review finding R18), proven equivalent to the frozen RTL.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Sign-off

Sign-off is the installed `signoff` command, configured in `signoff/guastalla_ec.toml`, which includes the locked
limits `signoff/guastalla_ec.limits.toml`. The block is flat: it has one level, `guastalla_ec`, so the level's
timing is the flat timing, and no flat run of its own is needed. `make signoff` rebuilds every stage from the RTL
to the GDS and the hand-off views, runs the whole `signoff run` (comparing its figures with `runs/signoff.csv`,
or writing them with `RECORD=1`), and runs the project's own checks:

| Check | Script | Limit |
| --- | --- | --- |
| Four-state reset simulation (Icarus) | `scripts/reset_sim.sh` | no control output unknown after reset |
| Clock insertion and skew at each corner | `scripts/check_clock.py` | 350 ps, 80 ps, port registers near the mean |
| SLVT share | `scripts/check_slvt.py` | at most 25% of cells |
| Scan shift through every chain | `scripts/scan_shift.py` | eight chains shift without loss |
| Slice columns on the final DEF | `make slice-check` | every scripted register in its column, in bit order |
| Floorplan and scan targets | `scripts/check_floorplan.sh` | utilization, halos, pin sides and tracks, macros, layers, chains and their ports |
| Liberty models against the block | `scripts/check_model.py` | every port slack within 6 ps of the block's |

Two further scripts serve the release: `scripts/compare_builds.sh` compares two builds stage by stage by
checksum, and `make worst-paths` lists the worst endpoints by class on sign-off's parasitics. The route and ECO
stages stop on a port whose net has no wire on its pin, and `tests/flow/test_open_ports.sh` shows that check
failing on a routed database whose `clk` wire was removed.

An open item would stand in `signoff/pending` with its figure and cause; the list is empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `guastalla_ec` |
| `tb/` | self-checking top-level testbench, the SRAM models it uses and its planted faults |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/cases.py` |
| `tests/` (other folders) | negative tests of the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow library, stages, makefiles and the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `views/` | committed hand-off views (LEF, Liberty, SDC), written by `flow/stages/views.tcl` |
| `doc/` | specification, interface description, integration notes and design review |
| `runs/` | runs table and run records |

## Tools

You need these tools on the path: `signoff` (the project's sign-off command, required), Verilator 5, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout and Python 3. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).

## Build and test

The test command is

    make ci

It runs `signoff run signoff/guastalla_ec.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis
through scan stitching, `signoff run --early` on the placed database, the floorplan and chain checks, and the
negative tests of the floorplan, scan port and build comparison checks. Other targets:

| Target | Does |
| --- | --- |
| `make vectors` | rewrites `tests/cases/` from the model |
| `make synth` | synthesis |
| `make place` | floorplan, grid, scan flop swap, slice placement, global placement |
| `make repair` | timing repair at SS and FF and detailed placement |
| `make stitch cts` | scan stitching, clock trees, repair after the tree |
| `make route` | global and detailed routing |
| `make eco final gds` | ECO stage, fill, final netlist and DEF, GDS |
| `make views` | hand-off views (LEF, Liberty for SS, TT and FF with early models, netlist, SPEF, SDC of each mode) |
| `make views-commit` | copies the small views of a build to `views/` and regenerates the pin table |
| `make model-check` | times the Liberty models against the extracted block |
| `make signoff` | every stage to the GDS and views, the whole `signoff run` and the project's own checks |
| `make worst-paths` | worst endpoints by class on the last sign-off run's parasitics |
| `make picture route-picture` | layout pictures of the placed and the routed design |

`build/` holds every generated file and can be a link to a cache folder.
