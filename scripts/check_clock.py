#!/usr/bin/env python3
# Clock insertion delay and skew

import argparse
import os
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
PERIODS_PS = {"clk": 887.784, "cfg_clk": 20000.0}

# Port registers may sit 5% of the period or 30 ps from the mean register arrival, whichever is larger
PORT_SHARE = 0.05
PORT_FLOOR_PS = 30.0
SINK_KINDS = ("register", "clock_gate", "macro", "other")


class CheckError(Exception):
    pass


def run_corner(corner, database, spef, out_dir, threads, timeout):
    output = os.path.join(out_dir, f"arrivals_{corner}.txt")
    log = os.path.join(out_dir, f"openroad_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ,
                       FLOW_DIR=os.path.join(ROOT, "flow"),
                       FLOW_BLOCK_DIR=os.path.join(ROOT, "flow", "guastalla_ec"),
                       FLOW_OUT=os.path.abspath(out_dir),
                       NUM_THREADS=str(threads),
                       CHECK_CORNER=corner,
                       CHECK_DATABASE=os.path.abspath(database),
                       CHECK_SPEF=os.path.abspath(spef.format(corner=corner)) if spef else "",
                       CHECK_OUTPUT=os.path.abspath(output))
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(ROOT, "scripts", "check_clock.tcl")]
    print(f"check_clock: corner {corner}, running openroad (log {log})", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not finish at corner {corner}: {error}")
    with open(log) as handle:
        for line in handle:
            if line.startswith("check_clock:") or "ERROR" in line:
                print("  " + line.rstrip())
    if result.returncode != 0 or not os.path.exists(output):
        raise CheckError(f"openroad failed at corner {corner} (status {result.returncode}), see {log}")
    return output


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(maxsplit=3)
            if len(fields) != 4 or fields[1] not in SINK_KINDS + ("port",):
                raise CheckError(f"cannot read line {number} of {path}: {line.strip()}")
            clock, kind, value, pin = fields
            try:
                arrival = float(value)
            except ValueError:
                raise CheckError(f"cannot read line {number} of {path}: {line.strip()}")
            arrivals.setdefault(clock, []).append((kind, arrival, pin.strip()))
    return arrivals


def judge_corner(corner, arrivals, report):
    """Judge one corner; returns the number of misses."""
    misses = 0

    def verdict(ok, text):
        nonlocal misses
        if not ok:
            misses += 1
        line = f"{'PASS' if ok else 'FAIL'}  {corner:<3} {text}"
        print(line)
        report.append(line)

    for clock, period in PERIODS_PS.items():
        entries = arrivals.get(clock, [])
        sinks = [(arrival, pin, kind) for kind, arrival, pin in entries if kind != "port"]
        registers = [arrival for kind, arrival, _ in entries if kind == "register"]
        ports = [(arrival, pin) for kind, arrival, pin in entries if kind == "port"]
        if not sinks or not registers:
            verdict(False, f"{clock}: no sinks found")
            continue

        counts = {kind: sum(1 for _, _, sink_kind in sinks if sink_kind == kind) for kind in SINK_KINDS}
        # Judge skew over the leaves of the tree, flops and macros. A clock gate's clock pin is a node inside the
        # tree, which the builder clocks early on purpose, so its arrival is printed but not judged.
        leaves = [sink for sink in sinks if sink[2] in ("register", "macro")]
        gates = [arrival for arrival, _, kind in sinks if kind == "clock_gate"]
        latest = max(leaves)
        earliest = min(leaves)
        skew = latest[0] - earliest[0]
        mean = statistics.fmean(registers)
        tolerance = max(PORT_SHARE * period, PORT_FLOOR_PS)
        print(f"check_clock: {corner} {clock} sinks: {counts['register']} registers, {counts['clock_gate']} clock gates,"
              f" {counts['macro']} macros, {counts['other']} other; mean register arrival {mean:.1f} ps")
        for arrival, pin, kind in sorted(sinks)[-3:]:
            print(f"check_clock:   late  {arrival:7.1f} ps {kind:<10} {pin}")
        for arrival, pin, kind in sorted(sinks)[:3]:
            print(f"check_clock:   early {arrival:7.1f} ps {kind:<10} {pin}")
        for arrival, pin, kind in sinks:
            if kind == "other":
                print(f"check_clock:   note: the clock reaches a logic input {pin}")

        verdict(latest[0] <= INSERTION_LIMIT_PS,
                f"{clock} insertion {latest[0]:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}) at {latest[1]}")
        verdict(skew <= SKEW_LIMIT_PS,
                f"{clock} skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f}) from {earliest[1]} to {latest[1]}")
        print(f"check_clock:   skew over registers alone {max(registers) - min(registers):.1f} ps")
        if gates:
            print(f"check_clock:   clock gate pins from {min(gates):.1f} to {max(gates):.1f} ps, not judged")
        print(f"FIGURE clock_insertion_ps_{clock}_{corner} {latest[0]:.1f}")
        print(f"FIGURE clock_skew_ps_{clock}_{corner} {skew:.1f}")

        if not ports:
            verdict(False, f"{clock} no port registers found")
            continue
        offset, pin = max((abs(arrival - mean), pin) for arrival, pin in ports)
        outside = sum(1 for arrival, _ in ports if abs(arrival - mean) > tolerance)
        verdict(outside == 0,
                f"{clock} port registers {len(ports)}, worst {offset:.1f} ps from the mean "
                f"(limit {tolerance:.1f}), {outside} outside, worst at {pin}")
        print(f"FIGURE clock_port_offset_ps_{clock}_{corner} {offset:.1f}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and port register arrivals.")
    parser.add_argument("database", help="OpenROAD database after clock tree synthesis")
    parser.add_argument("out_dir", help="folder for arrivals, logs and the report")
    parser.add_argument("--spef", help="SPEF file, with {corner} standing for the corner name")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], help="corners to load one at a time")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    report = []
    misses = 0
    try:
        if not os.path.isfile(arguments.database):
            raise CheckError(f"no database {arguments.database}")
        for corner in arguments.corners:
            if arguments.spef and not os.path.isfile(arguments.spef.format(corner=corner)):
                raise CheckError(f"no SPEF {arguments.spef.format(corner=corner)}")
            path = run_corner(corner, arguments.database, arguments.spef, arguments.out_dir,
                              arguments.threads, arguments.timeout)
            misses += judge_corner(corner, read_arrivals(path), report)
    except CheckError as error:
        print(f"check_clock: {error}")
        print("RESULT FAIL")
        return 1

    with open(os.path.join(arguments.out_dir, "clock.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"check_clock: {misses} misses, report in {arguments.out_dir}/clock.rpt")
    print(f"RESULT {'PASS' if misses == 0 else 'FAIL'}")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
