# Guastalla-EC

Guastalla-EC is a full-duplex echo and adjacent-leakage canceller for one 96 MHz upstream OFDMA channel of a
DOCSIS cable node. It removes the echo of the node's own overlapping downstream sub-band and the leakage of the
adjacent one from the received upstream samples, with adaptive complex FIR filters (four echo lanes and two
leakage lanes of ten taps each, adapted by delayed LMS). It is hardened as one flat block in ASAP7 with a core
clock of 1.1264 GHz, 11 cycles for each sample at 102.4 Msps, and a 50 MHz register port.

![Routed layout](runs/release_1_1_layout.png)

The picture shows the routed block of release 1.1, from the GDS of the clean run of commit d1fbdcf, drawn by
`flow/stages/route_picture.py` (M2 to M7 with the M6 and M7 straps). The two history macros
and the six coefficient macros stand in their staggered columns on the west. The placed layout of the first
sign-off, with the slice columns of each lane, is in `runs/layout_placed.png`.

## Release 1.1

Release 1.1 adds an output saturation flag and count, so that the node's software sees when the cancelled output
clips. The output stage registers a clamp flag with each output, which sets the sticky `STATUS[3]` and counts
`SATURATED` (0x009), and `ID` reads revision 1 (0x4745_0142). The register map is in the specification, section
Register map. Outputs, latency, throughput, ports and pins are those of release 1.0.

The change is made as an ECO on the routed release 1.0 block, so the release 1.0 RTL, bench, model and flow stay as
they are and `make signoff` still rebuilds and signs off release 1.0. The RTL, model, vector generator and bench
changes are patches under `eco/output_saturation/`, which make applies to a copy in the build folder. The ECO
stages synthesize that copy with the release 1.0 script, copy the fan-in cones of the 157 new and changed registers
into the routed database, sweep the gates that nothing reads any more, place the new cells with every other cell
locked, buffer the new loads of cone inputs with little setup slack, clock and stitch the 18 new flops, repair
hold and route the changed nets (specification, section Release 1.1 ECO). Release 1.1 is judged by its own sign-off configuration, `signoff/output_saturation.toml`, with a frozen table
against the release 1.0 database.

The ECO's change from release 1.0, from sign-off's frozen check on the clean run of commit d1fbdcf (run record
Output saturation ECO, section Sixth build, a clean run with crossing keep-outs):

| Figure | Value |
| --- | --- |
| Cells added | 1,283 (goal at most 1,345): 1,214 cone gates, 18 flops, 1 buffer for a tight cone input, 50 hold buffers |
| Cells removed | 773 (goal at most 1,028), every one a gate of a replaced cone |
| Cells resized, moved | 0, 0 |
| Nets rerouted | 3,115 |
| Setup at SS | +36.9 ps before, +32.2 ps after |
| Hold at FF | +7.7 ps before, +8.7 ps after |

Release 1.1 is signed off: `make signoff` on a clean checkout of commit d1fbdcf gave `SIGNOFF PASS` for release 1.0
and for release 1.1, and every own check passed on both databases, in 3 h 50 min (see Releases). Its ECO route
keeps off the free tracks beside the clock wires (`scripts/clock_keepouts.py`, specification, section Release 1.1
ECO). The first signed-off commit, ec8505b, had no keep-outs. One requirement of the plan is not met: the ECO must
not widen the clock skew, and it widened it from 72.3 to 73.8 ps at SS (75.9 ps at ec8505b), within the 80 ps
limit (see Closed and open).

The hand-off views and the figures in `runs/signoff.csv` committed at release 1.1 come from the fifth ECO build,
a development build of the same keep-out stage; the clean run rebuilt the LEF and SDCs equal to them and Liberty
figures within 0.16 ps or fF, which sign-off's `rebuilt` item accepted (run record Output saturation ECO, sections
Clock keep-outs and Sixth build, a clean run with crossing keep-outs).

## Targets and results

Release 1.0 is signed off (commit 04a39b5, run record Release sign-off). The release 1.1 column is the sign-off
of the clean run of commit d1fbdcf (run record Output saturation ECO, section Sixth build, a clean run with
crossing keep-outs).

| Target | Limit | Release 1.0 | Release 1.1 |
| --- | --- | --- | --- |
| Core clock `clk` at SS | 887.784 ps (1.1264 GHz) | setup +36.9 ps | setup +32.2 ps |
| Hold at SS and FF, both modes | met | +7.7 ps at FF, +26.2 ps at SS | +8.7 ps at FF, +23.9 ps at SS |
| Guard band (specification, Guard band) | setup +9 ps, hold +5 ps | met | met |
| Throughput (`bench_cycles_per_sample`) | at most 11 | 11 | 11 |
| Latency (`bench_latency_cycles`) | at most 20 | 18 | 18 |
| Placed cells | about 50,000 | 48,966 standard cells and 8 macros | 49,476 and 8 macros |
| Outline (`die_area_um2`) | at most 13,210 um2, 2:1 | 161.46 x 81.81 um, 13,209 um2 | unchanged |
| Clock skew at SS | within 80 ps | 72.3 ps (own clock check) | 73.8 ps, widened (own clock check) |
| Clock-pin slew at TT | at most 60 ps | 26.5 ps | 28.6 ps |
| Signal routing | M1 to M7 | 0 router and 0 DRC violations | 0 and 0, every net connected |
| Static IR drop | within 3% per rail | 1.68% | 1.68% |
| Power, workload at TT | reported | 43.8 mW | 43.9 mW |
| SLVT share | at most 25% | 0% | 0% |
| Mutants caught | all | 100% | 100% |
| Gate-level simulation | every run passes | passed | passed, 24 of 24 items |

Timing and power through the memories are estimates, because their Liberty views are typical only.

## Closed and open

Closed in release 1.1:

- The output saturation flag and count, with the E1 fix (0x009 sent to the core, a 4-bit register index) and the
  E2 rule (new flops only in the `clk` chain whose column holds them), checked by the patched bench against the
  patched model (run record Release 1.1 bench) and by sign-off's equivalence of the ECO netlist with the patched
  synthesis (run record Output saturation ECO).
- The Liberty models are no longer optimistic. The views stage counted the clock port net twice, and the models
  read the clock 4 to 6 ps late at SS. They now match the block within 0.01 ps at every corner, and the model check
  fails on 1 ps of optimism (run record Liberty model check).
- The clock skew of release 1.0 is traced: one lane 0 register on a branch net without a leaf buffer and a long
  lane 1 branch net set the 72.3 ps (run record Clock skew trace). The tree is left as it is.
- Every timing exception is listed with the endpoints it covers in the integration notes, section Timing
  exceptions.
- The releases are named by commit in the rebuild steps, which therefore work on a fresh clone.
- The first ECO build missed setup by 0.8 ps. Its copied cone hung a gate 30 um away on the output of
  `u_reset_core.stage2_q`, an `SDFHx1`, which cost the reset paths of lane 0's delay line 45.6 ps. The ECO stage now
  reads release 1.0's extraction before the patch. Where a cone input's driver has less than 100 ps of setup
  slack, the stage puts that input's new loads behind a buffer beside the driver. Only that reset driver was under
  the bound. The stage also spreads the new flops over three leaf buffers, 6 each. It times the routed ECO over its
  own extraction and stops below the guard band (run record Output saturation ECO, section Second build).

Open:

| Item | Figure | Cause and next step |
| --- | --- | --- |
| Clock skew of release 1.1 | 73.8 ps at SS in release 1.1 (d1fbdcf), 75.9 ps at ec8505b, against 72.3 ps in release 1.0, limit 80 ps | The ECO must not widen the skew, though it leaves the tree as it was. The cause is traced in two parts (run record Output saturation ECO, sections Clock skew, Clock keep-outs and Sixth build). First, the ECO's new signal wires ran beside clock wires: the route now keeps off the free tracks within two pitches of a clock wire, and the lane 1 branch net above the latest register, `gen_lane[1].u_lane.write_data_q[0]`, gains 0.02 fF of coupling instead of 2.92 fF. Second, the detailed route rips up and reroutes clock nets where its new wires meet them: in the clean run of d1fbdcf, 46 clock nets whose pins did not change have other wires than in release 1.0, among them lane 1's root and branch nets, which gained 0.47 and 0.35 fF, and lane 1's registers arrive 1.8 ps later against 0.35 ps for the earliest register. Keep-outs over and under those nets changed nothing. Holding every clock net as a special net during the route made the router crash while writing back its pin access points, twice (section Held clock nets). Next: route the ECO's nets in a session read from a DEF that holds the clock nets among the special nets, splice the wires back and check each clock net's wire against release 1.0's; then a clean `make signoff`, about 4 h |
| Mutants in the new logic | 2 of 50 drawn mutants fell in it | sign-off draws over the whole design; seven planted faults cover the rest (run record Release 1.1 bench) |
| Shift timing in the own scripts | gated registers unclocked in `shift` | the kit's sequential Liberty keeps the clock gates' `when` condition, so OpenSTA stops `clk` at the gates with `scan_en` at 1; `make worst-paths` lists for `shift` are incomplete (run record Clock skew trace). Sign-off times `shift` in full |
| Exception count of sign-off | 4,880 against 4,876 counted | sign-off counts 4 endpoints for each raw-reset exception in `func`, and the 2 extra pins were not identified |
| Memory timing and power | estimates | typical-only Liberty views, derated by 10% |
| DRC | 36 of 153 windows | sign-off samples the deck |
| `scan_out` after reset | 5 bits unknown in the four-state simulation | the chains end on pipeline registers without reset |

## Releases

Each release is named by its commit, so the steps work on a fresh clone without tags.

| Release | Commit | State |
| --- | --- | --- |
| 1.0 | 04a39b5 | signed off, two clean runs of `make signoff` (run record Release sign-off), and two later clean builds of its flow equal through the GDS (run record Release 1.0 rebuild) |
| 1.1 | d1fbdcf | signed off: one clean run of `make signoff`, `SIGNOFF PASS` for release 1.0 (30 checks) and release 1.1 (31 checks), every own check passed on both, 3 h 50 min; ECO route with clock keep-outs, skew 73.8 ps (run record Output saturation ECO, section Sixth build, a clean run with crossing keep-outs) |
| 1.1, first sign-off | ec8505b | signed off: one clean run of `make signoff`, `SIGNOFF PASS` for release 1.0 (30 checks) and release 1.1 (31 checks), every own check passed on both, 3 h 29 min; no keep-outs, skew 75.9 ps (run record Output saturation ECO, section Release run) |

To rebuild and sign off release 1.1, with release 1.0 built and signed off first as its start:

    git clone REPOSITORY guastalla_ec && cd guastalla_ec
    git checkout d1fbdcf
    ln -sfn /path/to/an/empty/folder build      # optional, build/ may be a plain folder
    make signoff

To rebuild release 1.0 alone, check out 04a39b5 instead and run the same `make signoff`.

At release 1.0, `make signoff` runs every stage at seven threads (`NUM_THREADS`), the thread count at which builds
were shown to repeat, and took about 2 hours on 15 cores. From commit d15bffd on, `make signoff` signs off both
releases, and it runs release 1.1's ECO stages beside release 1.0's sign-off; at release 1.1 (d1fbdcf) it took 3 h
50 min on 15 cores. After a run that changes the figures
or the views, `make signoff RECORD=1` writes `runs/signoff.csv`, and `make views-commit`, `make eco-views-commit`
and `make eco-frozen` refresh the views and the frozen table, which are committed before the confirming run.

## RTL freeze

The RTL was frozen at commit 8056833. One change followed, with its reason: the carry-save compressor, written
twice as functions, became one module (commit f75050c, review finding R18), proven equivalent to the frozen RTL.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.
Release 1.1 changes the RTL only through `eco/output_saturation/rtl.patch`, applied to a copy.

## Sign-off

Sign-off is the installed `signoff` command. Release 1.0 is configured in `signoff/guastalla_ec.toml` and
release 1.1 in `signoff/output_saturation.toml`, and both include the locked limits
`signoff/guastalla_ec.limits.toml`. The release 1.1 configuration adds the frozen table
`signoff/output_saturation.frozen.toml` against the release 1.0 database, written by `make eco-frozen`, and goals
on the cells that the ECO adds and removes. The block is flat: it has one level, `guastalla_ec`, so the level's
timing is the flat timing, and no flat run of its own is needed.

`make signoff` rebuilds every stage of release 1.0 from the RTL to the GDS and the hand-off views, runs its whole
`signoff run` and the project's own checks, builds release 1.1 by the ECO stages beside that sign-off, and then
runs the `signoff run` of release 1.1 and the same own checks on its database. Each `signoff run` compares its
figures with `runs/signoff.csv`, or writes them with `RECORD=1`. The own checks are:

| Check | Script | Limit |
| --- | --- | --- |
| Four-state reset simulation (Icarus) | `scripts/reset_sim.sh` | no control output unknown after reset |
| Clock insertion and skew at each corner | `scripts/check_clock.py` | 350 ps, 80 ps, port registers near the mean |
| SLVT share | `scripts/check_slvt.py` | at most 25% of cells |
| Scan shift through every chain | `scripts/scan_shift.py` | eight chains shift without loss |
| Slice columns on the final DEF | `make slice-check` | every scripted register in its column, in bit order |
| Floorplan and scan targets | `scripts/check_floorplan.sh` | utilization, halos, pin sides and tracks, macros, layers, chains and their ports |
| Liberty models against the block | `scripts/check_model.py` | no port slack more than 1 ps above the block's or 3 ps below |

Two further scripts serve the release: `scripts/compare_builds.sh` compares two builds stage by stage by
checksum, and `make worst-paths` lists the worst endpoints by class on sign-off's parasitics. The route and ECO
stages stop on a port whose net has no wire on its pin, and `tests/flow/test_open_ports.sh` shows that check
failing on a routed database whose `clk` wire was removed.

An item that sign-off fails while it is being worked on stands in `signoff/pending` with its figure and cause.
The list is empty: release 1.1's setup miss, its one row, was fixed and the row removed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `guastalla_ec` |
| `tb/` | self-checking top-level testbench, the SRAM models it uses and its planted faults |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/cases.py` |
| `eco/output_saturation/` | release 1.1 patches of the RTL, model, vector generator and bench, and the ECO's settings |
| `tests/` (other folders) | negative tests of the project's own checks, and a test of the ECO's clock keep-outs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow library, stages, makefiles and the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `views/` | committed hand-off views (LEF, Liberty, SDC) of release 1.0, and of release 1.1 under `views/output_saturation/`, written by `flow/stages/views.tcl` |
| `doc/` | specification, interface description, integration notes and design review |
| `runs/` | runs table and run records |

## Tools

You need these tools on the path: `signoff` (the project's sign-off command, required), Verilator 5, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout and Python 3. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).

## Build and test

The test command is

    make ci

It runs `signoff run signoff/guastalla_ec.toml --only lock,design,bench,coverage,mutants`, the release 1.1 patches
with the comparison of their vectors against release 1.0 and `signoff run signoff/output_saturation.toml --only
lock,design,bench`, the flow from synthesis through scan stitching, `signoff run --early` on the placed database, the floorplan and chain checks, and the
negative tests of the floorplan, scan port and build comparison checks, and the test of the ECO's clock
keep-out script. Other targets:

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
| `make signoff` | both releases: every stage to the GDS and views, the whole `signoff run` and the project's own checks |
| `make eco-sources eco-synth` | the patched copy of the sources with its vectors, and its synthesis |
| `make eco-stage eco-final eco-views` | the release 1.1 ECO stages, fill, final netlist and views |
| `make eco-signoff` | sign-off and own checks of release 1.1 |
| `make eco-views-commit eco-frozen` | copy the release 1.1 views to `views/output_saturation/`, write the frozen table |
| `make worst-paths` | worst endpoints by class on the last sign-off run's parasitics |
| `make picture route-picture` | layout pictures of the placed and the routed design |

`build/` holds every generated file and can be a link to a cache folder.
