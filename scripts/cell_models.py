#!/usr/bin/env python3
# ASAP7 cell models from Liberty

import argparse
import glob
import gzip
import os
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(L|R|SL))\b")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Sequential outputs switch this long after their clock, in ns. Zero-delay clock buffers
# and gates then settle before any captured value moves, so no flop races its neighbour.
CLOCK_TO_OUTPUT_NS = 0.010

PRIMITIVES = """\
primitive asap7_model_dff (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? (??) : ? : -;
  endtable
endprimitive

primitive asap7_model_latch (q, enable, data);
  output q;
  reg q;
  input enable, data;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : 0;
    x 1 : 1 : 1;
  endtable
endprimitive
"""


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(platform, vt):
    files = []
    for group in GROUPS:
        pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*")
        matches = sorted(glob.glob(pattern))
        if len(matches) != 1:
            raise ModelError(f"expected one Liberty file for {pattern}, found {len(matches)}")
        files.append(matches[0])
    return files


def read_cells(path):
    """Cells of one Liberty file: name -> dict of pins, ff, latch, icg, statetable."""
    cells = {}
    stack = []
    cell = None
    pin = None
    group = None
    attribute = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')
    opening = re.compile(r'^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{')
    with open_text(path) as handle:
        for line in handle:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            match = opening.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = {"name": argument, "pins": {}, "ff": None, "latch": None,
                            "statetable": False, "icg": None, "order": []}
                    cells[argument] = cell
                elif cell is not None and depth == 3 and kind == "pin":
                    pin = {"direction": None, "function": None, "state_function": None, "role": None}
                    cell["pins"][argument] = pin
                    cell["order"].append(argument)
                elif cell is not None and depth == 3 and kind in ("ff", "latch"):
                    group = {"variables": [name.strip() for name in argument.split(",")]}
                    cell[kind] = group
                elif cell is not None and depth == 3 and kind == "statetable":
                    cell["statetable"] = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            match = attribute.match(line)
            if match and cell is not None:
                key, value = match.group(1), match.group(2).strip()
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif depth == 3 and stack[-1] == "pin" and pin is not None:
                    if key in ("direction", "function", "state_function"):
                        pin[key] = value
                    elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                                 "clock_gate_out_pin") and value == "true":
                        pin["role"] = key
                elif depth == 3 and stack[-1] in ("ff", "latch") and group is not None:
                    group[key] = value
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
                    elif kind in ("ff", "latch"):
                        group = None
    return cells


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char in "!'*&+|^()":
            tokens.append(char)
            position += 1
        else:
            match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", text[position:])
            if not match:
                raise ModelError(f"cannot read '{text}' at '{text[position:]}'")
            tokens.append(match.group(0))
            position += len(match.group(0))
    return tokens


def to_verilog(text):
    """Liberty Boolean function to a Verilog expression."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            value = "~" + parse_unary()
        elif token == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ModelError(f"unbalanced '{text}'")
        elif token is None or token in "*&+|^)'":
            raise ModelError(f"cannot read '{text}'")
        else:
            value = take()
            if value in ("0", "1"):
                value = "1'b" + value
        while peek() == "'":
            take()
            value = "~" + value
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ModelError(f"trailing tokens in '{text}'")
    return expression


def clock_edge(text):
    """A flop's clocked_on as (edge, pin); only a plain or inverted pin is modelled."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*('?)\s*", text)
    if not match:
        raise ModelError(f"clock '{text}' is not a single pin")
    inverted = bool(match.group(1)) != bool(match.group(3))
    return inverted, match.group(2)


def model_cell(cell):
    pins = cell["pins"]
    ports = [name for name in cell["order"] if pins[name]["direction"] in ("input", "output")]
    outputs = [name for name in ports if pins[name]["direction"] == "output"]
    inputs = [name for name in ports if pins[name]["direction"] == "input"]
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    for name in outputs:
        lines.append(f"  output {name};")
    for name in inputs:
        lines.append(f"  input {name};")
    delay = f"#({CLOCK_TO_OUTPUT_NS})"

    if cell["icg"] is not None:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ModelError(f"clock gate type {cell['icg']}")
        role = {pins[name]["role"]: name for name in ports}
        needed = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
        if any(key not in role for key in needed):
            raise ModelError("clock gate pins not all marked")
        clock, enable, test, out = (role[key] for key in needed)
        lines.append("  wire enable_latched;")
        lines.append(f"  asap7_model_latch {delay} u_latch (enable_latched, ~{clock}, {enable} | {test});")
        lines.append(f"  assign {out} = {clock} & enable_latched;")
    elif cell["statetable"]:
        raise ModelError("statetable outside a clock gate")
    else:
        for kind in ("ff", "latch"):
            group = cell[kind]
            if group is None:
                continue
            if "clear" in group or "preset" in group:
                raise ModelError("asynchronous clear or preset")
            state, complement = (group["variables"] + [""])[:2]
            lines.append(f"  wire {state};")
            if kind == "ff":
                inverted, clock = clock_edge(group["clocked_on"])
                clock_net = f"~{clock}" if inverted else clock
                lines.append(f"  asap7_model_dff {delay} u_state ({state}, {clock_net}, {to_verilog(group['next_state'])});")
            else:
                lines.append(f"  asap7_model_latch {delay} u_state ({state}, {to_verilog(group['enable'])}, "
                             f"{to_verilog(group['data_in'])});")
            if complement:
                lines.append(f"  wire {complement} = ~{state};")
        for name in outputs:
            function = pins[name]["function"] or pins[name]["state_function"]
            if function is None:
                raise ModelError(f"output {name} has no function")
            lines.append(f"  assign {name} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cells_in_netlists(paths):
    used = set()
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                for match in CELL_NAME.finditer(line):
                    used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser(description="Write Icarus models of ASAP7 cells from the TT Liberty.")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--netlist", action="append", default=[], help="model the cells this netlist uses")
    parser.add_argument("--vt", nargs="+", choices=sorted(VT_NAMES), help="model every cell of these flavours")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.vt:
        parser.error("give --netlist or --vt")

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(platform):
        print(f"cell_models: no ASAP7 platform at {platform} (is FLOW_HOME set?)")
        return 1

    # Choose the cells and flavours
    used = cells_in_netlists(arguments.netlist) if arguments.netlist else set()
    vts = set(arguments.vt or [])
    vts.update(name.rsplit("_", 1)[1] for name in used)
    print(f"cell_models: {len(used)} cell types in the netlists, flavours {' '.join(sorted(vts)) or 'none'}")

    # Read the Liberty of each flavour
    cells = {}
    try:
        for vt in sorted(vts):
            for path in liberty_files(platform, vt):
                found = read_cells(path)
                print(f"cell_models: {len(found):3d} cells in {os.path.basename(path)}")
                cells.update(found)
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}")
        return 1

    # Write a model for each wanted cell
    wanted = sorted(used) if arguments.netlist and not arguments.vt else sorted(
        set(cells) | used)
    models = [PRIMITIVES]
    failed = []
    physical = 0
    for name in wanted:
        if PHYSICAL_ONLY.match(name) and name not in cells:
            models.append(f"module {name};\nendmodule\n")
            physical += 1
            continue
        if name not in cells:
            failed.append(f"{name}: not in the Liberty")
            continue
        try:
            models.append(model_cell(cells[name]))
        except (ModelError, KeyError) as error:
            failed.append(f"{name}: {error}")

    # Cells left out fail the run only when a netlist uses them
    missing = [entry for entry in failed if entry.split(":")[0] in used]
    for entry in failed:
        tag = "error" if entry in missing else "skip "
        print(f"cell_models: {tag} {entry}")
    with open(arguments.output, "w") as handle:
        handle.write("// ASAP7 cell models, written by scripts/cell_models.py from the TT Liberty\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(models))
    print(f"cell_models: {len(models) - 1 - physical} models and {physical} empty physical cells "
          f"written to {arguments.output}")
    if missing:
        print(f"cell_models: {len(missing)} cells of the netlists have no model")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
