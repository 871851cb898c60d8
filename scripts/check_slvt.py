#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

LIMIT_PCT = 25.0
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class CountError(Exception):
    pass


def masters_of_netlist(path):
    modules = netlist.read_netlist(path)
    if len(modules) != 1:
        raise CountError(f"{path} holds {len(modules)} modules, and only a flat netlist is counted")
    top = next(iter(modules.values()))
    print(f"check_slvt: netlist {path}, module {top.name}, {len(top.instances)} instances")
    return collections.Counter(instance.cell for instance in top.instances), {}


def masters_of_database(path, out_dir):
    listing = os.path.join(out_dir, "masters.txt")
    if os.path.exists(listing):
        os.remove(listing)
    environment = dict(os.environ, CHECK_DATABASE=path, CHECK_OUTPUT=listing)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_slvt_masters.tcl")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script], env=environment,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CountError(f"openroad did not run: {error}")
    with open(os.path.join(out_dir, "openroad.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(listing):
        raise CountError(f"openroad failed on {path} (status {result.returncode}), see {out_dir}/openroad.log")
    counts = collections.Counter()
    types = {}
    with open(listing) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[2].isdigit():
                raise CountError(f"cannot read '{line.strip()}' in {listing}")
            counts[fields[0]] += int(fields[2])
            types[fields[0]] = fields[1]
    print(f"check_slvt: database {path}, {sum(counts.values())} instances")
    return counts, types


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("design", help="flat Verilog netlist or OpenROAD database (.odb)")
    parser.add_argument("out_dir", help="folder for the report")
    parser.add_argument("--macros", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                          "design.json"),
                        help="design.json that names the macros")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    try:
        with open(arguments.macros) as handle:
            macros = set(json.load(handle)["macros"])
        if not os.path.isfile(arguments.design):
            raise CountError(f"no file {arguments.design}")
        if arguments.design.endswith(".odb"):
            counts, types = masters_of_database(arguments.design, arguments.out_dir)
        else:
            counts, types = masters_of_netlist(arguments.design)
    except (CountError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"check_slvt: {error}")
        print("RESULT FAIL")
        return 1

    # Sort every master into a flavour, physical cells, macros or unknown
    by_vt = collections.Counter()
    physical = collections.Counter()
    macro_count = 0
    unknown = []
    for master, count in sorted(counts.items()):
        match = CELL.match(master)
        if master in macros or types.get(master) == "BLOCK":
            macro_count += count
        elif match and PHYSICAL_ONLY.match(master):
            physical[master] += count
        elif match:
            by_vt[match.group(2)] += count
        else:
            unknown.append(f"{master} ({count})")
    total = sum(by_vt.values())

    lines = []
    for vt in ("L", "R", "SL"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        lines.append(f"check_slvt: {VT_NAMES[vt]:<5} {by_vt[vt]:8d} {share:6.2f}%")
    lines.append(f"check_slvt: standard cells {total}, excluded {sum(physical.values())} tap, fill and decap cells"
                 f" and {macro_count} macros")
    for master, count in sorted(physical.items()):
        lines.append(f"check_slvt:   excluded {master} {count}")
    for line in lines:
        print(line)
    with open(os.path.join(arguments.out_dir, "slvt.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if unknown:
        print(f"check_slvt: {len(unknown)} masters are neither ASAP7 cells nor macros: {', '.join(unknown[:5])}")
        print("RESULT FAIL")
        return 1
    if total == 0:
        print("check_slvt: no standard cells found")
        print("RESULT FAIL")
        return 1
    slvt_pct = 100.0 * by_vt["SL"] / total
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    passed = slvt_pct <= LIMIT_PCT
    print(f"check_slvt: {'PASS' if passed else 'FAIL'} SLVT share {slvt_pct:.2f}% against at most {LIMIT_PCT:.0f}%")
    print(f"RESULT {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
