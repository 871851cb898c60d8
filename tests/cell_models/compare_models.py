#!/usr/bin/env python3
# Generated cell models against the kit's RVT Verilog

import glob
import os
import re
import subprocess
import sys

STEPS = 400


def modules(path):
    """Module name -> (outputs, inputs) from a Verilog file with one port declaration a line."""
    found = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                name = match.group(1)
                found[name] = ([], [])
                continue
            match = re.match(r"\s*(output|input)\s+([\w\s,]+);", line)
            if match and name:
                ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
                found[name][0 if match.group(1) == "output" else 1].extend(ports)
            if re.match(r"\s*endmodule", line):
                name = None
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: compare_models.py GENERATED_RVT_MODELS.v OUT_DIR")
        return 2
    generated, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(kit_files) != 5:
        print(f"compare_models: expected five kit model files in {kit_dir}, found {len(kit_files)}")
        return 1

    # Rename the generated modules so both sets can stand in one compile
    with open(generated) as handle:
        text = handle.read()
    renamed = os.path.join(out_dir, "generated_renamed.v")
    with open(renamed, "w") as handle:
        handle.write(re.sub(r"^module (\w+_ASAP7_75t_R)\b", r"module generated_\1", text, flags=re.MULTILINE))
    ours = modules(generated)
    kit = {}
    for path in kit_files:
        kit.update(modules(path))
    common = sorted(name for name in ours if name in kit and name.endswith("_ASAP7_75t_R"))
    print(f"compare_models: {len(common)} cells in both sets, {len(set(kit) - set(ours))} kit cells not generated")

    # Drive both copies of every cell with the same random inputs and compare after each step
    lines = ["`timescale 1ns/1ps", "module compare_tb;", "  integer seed;", "  integer step;"]
    checks = []
    for index, name in enumerate(common):
        outputs, inputs = ours[name]
        kit_outputs, kit_inputs = kit[name]
        if sorted(outputs) != sorted(kit_outputs) or sorted(inputs) != sorted(kit_inputs):
            print(f"compare_models: {name} ports differ")
            return 1
        for port in inputs:
            lines.append(f"  reg in_{index}_{port};")
        for port in outputs:
            lines.append(f"  wire ours_{index}_{port}, kit_{index}_{port};")
        connections = [f".{port}(in_{index}_{port})" for port in inputs]
        ours_outputs = [f".{port}(ours_{index}_{port})" for port in outputs]
        kit_outputs_text = [f".{port}(kit_{index}_{port})" for port in outputs]
        lines.append(f"  generated_{name} u_ours_{index} ({', '.join(connections + ours_outputs)});")
        lines.append(f"  {name} u_kit_{index} ({', '.join(connections + kit_outputs_text)});")
        checks.append((index, name, inputs, outputs))
    lines += ["  integer mismatches [0:%d];" % (len(checks) - 1), "  initial begin", "    seed = 11;"]
    for index, _, inputs, _ in checks:
        lines.append(f"    mismatches[{index}] = 0;")
        for port in inputs:
            lines.append(f"    in_{index}_{port} = 1'b0;")
    lines += ["    #1;", f"    for (step = 0; step < {STEPS}; step = step + 1) begin"]
    for index, _, inputs, _ in checks:
        for port in inputs:
            lines.append(f"      in_{index}_{port} = $random(seed);")
    lines.append("      #1;")
    for index, _, _, outputs in checks:
        for port in outputs:
            lines.append(f"      if (step > 8 && ours_{index}_{port} !== kit_{index}_{port}) "
                         f"mismatches[{index}] = mismatches[{index}] + 1;")
    lines.append("    end")
    for index, name, _, _ in checks:
        lines.append(f'    $display("CELL {name} %0d", mismatches[{index}]);')
    lines += ["    $finish;", "  end", "endmodule"]
    bench = os.path.join(out_dir, "compare_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    binary = os.path.join(out_dir, "compare.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "compare_tb", bench, renamed] + kit_files,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(f"compare_models: iverilog failed: {compiled.stderr[-800:]}")
        return 1
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    counts = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"CELL (\w+) (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if result.returncode != 0 or len(counts) != len(checks):
        print(f"compare_models: the simulation reported {len(counts)} of {len(checks)} cells")
        return 1
    different = {name: count for name, count in counts.items() if count}
    for name, count in sorted(different.items()):
        print(f"compare_models: differs {name} in {count} samples")
    print(f"compare_models: {len(counts) - len(different)} of {len(counts)} cells agree over {STEPS} random steps")
    return 1 if different else 0


if __name__ == "__main__":
    sys.exit(main())
