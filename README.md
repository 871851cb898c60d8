# Guastalla-EC

Guastalla-EC is a full-duplex echo and adjacent-leakage canceller for one 96 MHz upstream OFDMA channel of a
DOCSIS cable node. It removes the echo of the node's own overlapping downstream sub-band and the leakage of the
adjacent one from the received upstream samples, with adaptive complex FIR filters (four echo lanes and two
leakage lanes of ten taps each, adapted by delayed LMS). It is hardened as one flat block in ASAP7 with a core
clock of 1.1264 GHz, 11 cycles for each sample at 102.4 Msps, and a 50 MHz register port.

![Placed layout](runs/layout_placed.png)

The picture shows the placed block: the two history macros and the six coefficient macros in their staggered
columns on the west, the bit-ordered slice columns of each lane in red, flops in blue and buffers in green. The
routed layout is in `runs/routed_layout.png`.

The block is signed off: `make signoff` on commit 9ecee26 gave `SIGNOFF PASS` and every one of the project's own
checks passed (run record First sign-off).

## Targets and results

Figures come from the sign-off run on commit 9ecee26 unless the row names another run; the run records are in
`runs/`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock `clk` at SS | 887.784 ps (1.1264 GHz) | setup slack +3.6 ps, extracted | First sign-off, commit 9ecee26 |
| Hold at FF | met | +5.2 ps | same |
| Throughput (`bench_cycles_per_sample`) | at most 11 | 11 | same, bench run `test=workload` |
| Latency (`bench_latency_cycles`) | at most 20 | 18 | same |
| Placed cells | about 50,000 | 48,323 standard cells and 8 macros | same |
| Utilization | 54% at the start | 53.7% at the floorplan, 60.7% routed | same |
| Outline | 2:1 rectangle | 161.46 x 81.81 um die, 159.30 x 79.65 um core | same |
| Clock insertion | at most 350 ps | 285.2 ps at SS, 176.2 ps at FF | own clock check, same run |
| Clock skew | within 80 ps | 32.2 ps at SS, 27.4 ps at FF | same |
| Signal routing | M1 to M7 | nothing above M7, 0 router and 0 DRC violations | same |
| Static IR drop | within 3% per rail | 1.68% | same |
| SLVT share | at most 25% | 0% (LVT only) | same |
| Placed setup WNS before the tree | no worse than -44 ps | +12.5 ps | Six-lane placement and repair, commit c04ac5b |

The lane count (six, the plan's four echo and two adjacent lanes) is the one that comes nearest 50,000 placed cells;
the run record First synthesis cell count gives the counts behind it. Timing and power through the memories are estimates,
because their Liberty views are typical only.

## RTL freeze

The RTL is frozen at commit 8056833. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

## Sign-off

Sign-off is the installed `signoff` command, configured in `signoff/guastalla_ec.toml`, which includes the locked
limits `signoff/guastalla_ec.limits.toml`. The block is flat: it has one level, `guastalla_ec`, so the level's
timing is the flat timing, and no flat run of its own is needed. `make signoff` rebuilds every stage from the RTL
to the GDS and the hand-off views, runs the whole `signoff run`, and runs the project's own checks:

| Check | Script | Limit |
| --- | --- | --- |
| Four-state reset simulation (Icarus) | `scripts/reset_sim.sh` | no control output unknown after reset |
| Clock insertion and skew at each corner | `scripts/check_clock.py` | 350 ps, 80 ps, port registers near the mean |
| SLVT share | `scripts/check_slvt.py` | at most 25% of cells |
| Scan shift through every chain | `scripts/scan_shift.py` | eight chains shift without loss |
| Slice columns on the final DEF | `make slice-check` | every scripted register in its column, in bit order |
| Floorplan and scan targets | `scripts/check_floorplan.sh` | utilization, halos, pin sides, macros, layers, chains |

An open item would stand in `signoff/pending` with its figure and cause; the list is empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `guastalla_ec` |
| `tb/` | self-checking top-level testbench and the SRAM models it uses |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface description and design review |
| `runs/` | runs table and run records |

## Tools

You need these tools on the path: `signoff` (the project's sign-off command, required), Verilator 5, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout and Python 3. The flow uses the ASAP7 platform of OpenROAD-flow-scripts where it
is installed (`$FLOW_HOME/platforms/asap7`).

## Build and test

The test command is

    make ci

It runs `signoff run signoff/guastalla_ec.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis
through global placement, `signoff run --early` on the placed database and the floorplan check. Other targets:

| Target | Does |
| --- | --- |
| `make vectors` | rewrites `tests/cases/` from the model |
| `make synth` | synthesis |
| `make place` | floorplan, grid, scan flop swap, slice placement, global placement |
| `make repair` | timing repair at SS and FF and detailed placement |
| `make cts` | scan stitching, clock trees, repair after the tree |
| `make route` | global and detailed routing |
| `make gds views` | ECO stage, fill, final netlist and DEF, GDS, and the hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | every stage to the GDS and views, the whole `signoff run` and the project's own checks |
| `make picture` | layout picture of the placed design |

`build/` holds every generated file and can be a link to a cache folder.
