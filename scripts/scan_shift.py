#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_CLOCKS = ["clk"] * 7 + ["cfg_clk"]
SHIFT_HALF_PERIOD_NS = 5.0
EXTRA_CYCLES = 32


class ScanError(Exception):
    pass


class Design:
    """Flat netlist with nets joined across assigns, and pin directions from Liberty."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        for instance in module.instances:
            pins = directions.get(instance.cell)
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if pins is None:
                    continue
                if pins.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif pins.get(pin) == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_of = {}
        for port, direction in module.direction.items():
            for bit in module.bits(port):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


def is_buffer(cell):
    return re.match(r"^(BUF|HB|INV|CKINV)", cell) is not None


def is_inverter(cell):
    return re.match(r"^(INV|CKINV)", cell) is not None


def is_scan_flop(instance):
    return "SI" in instance.pins and "SE" in instance.pins


def forward_targets(design, net):
    """Scan inputs and output ports reached from a net through buffers and inverters, with the inversions on the way."""
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for bit, direction in design.port_of.get(current, []):
            if direction == "output" and bit.startswith("scan_out"):
                targets.append(("port", bit, inversions))
        for instance, pin in design.loads.get(current, []):
            if is_scan_flop(instance) and pin == "SI":
                targets.append(("flop", instance, inversions))
            elif is_buffer(instance.cell) and len(instance.pins) == 2:
                output = design.net(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + (1 if is_inverter(instance.cell) else 0)))
    return targets


def backward_source(design, net, through_clock_gates):
    """Port that drives a net through buffers, inverters and, for clocks, clock gates."""
    for _ in range(10000):
        for bit, direction in design.port_of.get(net, []):
            if direction == "input":
                return bit
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if is_buffer(instance.cell) and len(instance.pins) == 2:
            net = design.net(instance, "A")
        elif through_clock_gates and instance.cell.startswith("ICG") and pin == "GCLK":
            net = design.net(instance, "CLK")
        else:
            return None
        if net is None:
            return None
    return None


def trace_chain(design, index, scan_in_bit, scan_out_bit):
    """Flops of one chain from its scan input to its scan output, and the inversions along it."""
    flops = []
    inversions = 0
    visited = set()
    net = design.find(scan_in_bit)
    while True:
        targets = forward_targets(design, net)
        if not targets:
            where = f"after {flops[-1].name}" if flops else f"from {scan_in_bit}"
            raise ScanError(f"chain {index} ends {where} without reaching {scan_out_bit}")
        if len(targets) > 1:
            names = [target[1] if target[0] == "port" else target[1].name for target in targets]
            raise ScanError(f"chain {index} forks into {', '.join(names[:4])}")
        kind, target, path_inversions = targets[0]
        inversions += path_inversions
        if kind == "port":
            if target != scan_out_bit:
                raise ScanError(f"chain {index} ends at {target}, not {scan_out_bit}")
            return flops, inversions
        if target.name in visited:
            raise ScanError(f"chain {index} loops back to {target.name}")
        visited.add(target.name)
        flops.append(target)
        output_pin = "QN" if "QN" in target.pins else "Q"
        if output_pin == "QN":
            inversions += 1
        net = design.net(target, output_pin)
        if net is None:
            raise ScanError(f"chain {index}: {target.name} has no {output_pin} net")


def write_testbench(path, module, chains, clock_ports, cycles):
    """Testbench that shifts a pseudo-random pattern through every chain at once."""
    count = len(chains)
    lines = ["// Scan shift testbench, written by scripts/scan_shift.py", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    for port in module.ports:
        if port not in module.direction:
            continue
        width = module.ranges.get(port)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if module.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {declaration}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports if port in module.direction)
    lines += ["", f"  {module.name} dut (", connections, "  );", ""]
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int CYCLES = {cycles};",
              f"  int length [CHAINS] = '{{{lengths}}};",
              f"  bit parity [CHAINS] = '{{{parities}}};",
              "  bit pattern [CHAINS][CYCLES + 1];",
              "  int mismatches [CHAINS];",
              "  int unknown [CHAINS];",
              "  int first_error [CHAINS];",
              "  logic clock;",
              ""]
    for port in clock_ports:
        lines.append(f"  assign {port} = clock;")
    lines += ["",
              "  initial begin",
              "    clock = 1'b0;",
              f"    forever #({SHIFT_HALF_PERIOD_NS}) clock = ~clock;",
              "  end",
              "",
              "  initial begin",
              "    int seed;",
              "    logic observed;",
              "    logic expected;"]
    for port in module.ports:
        if module.direction.get(port) == "input" and port not in clock_ports:
            value = "'1" if port in ("scan_en", "scan_mode") or port.endswith("rst_n") else "'0"
            lines.append(f"    {port} = {value};")
    lines += ["    seed = 7;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      mismatches[chain] = 0;",
              "      unknown[chain] = 0;",
              "      first_error[chain] = -1;",
              "      for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
              "        pattern[chain][cycle] = cycle <= 4 ? cycle > 2 : $random(seed) & 1;",
              "      end",
              "    end",
              '    $display("scan_shift: shifting %0d cycles with scan_en and scan_mode high", CYCLES);',
              "",
              "    // Apply bit t before edge t, then read the output after it",
              "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
              "      @(negedge clock);"]
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = pattern[{index}][cycle];")
    lines += ["      @(posedge clock);",
              "      #1;"]
    for index, chain in enumerate(chains):
        lines += [f"      observed = {chain['scan_out']};",
                  f"      if (cycle >= length[{index}]) begin",
                  f"        expected = pattern[{index}][cycle - length[{index}] + 1] ^ parity[{index}];",
                  "        if ($isunknown(observed)) begin",
                  f"          unknown[{index}]++;",
                  "        end",
                  "        else if (observed !== expected) begin",
                  f"          mismatches[{index}]++;",
                  "        end",
                  f"        if (observed !== expected && first_error[{index}] < 0) begin",
                  f"          first_error[{index}] = cycle;",
                  "        end",
                  "      end"]
    lines += ["    end",
              "",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              '      $display("CHAIN %0d length %0d mismatches %0d unknown %0d first_error %0d", chain, length[chain],',
              "               mismatches[chain], unknown[chain], first_error[chain]);",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def netlist_of(design_path, out_dir):
    if not design_path.endswith(".odb"):
        return design_path
    path = os.path.join(out_dir, "netlist.v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(design_path)}}}\nwrite_verilog {{{os.path.abspath(path)}}}\n")
    print(f"scan_shift: writing the netlist of {design_path}", flush=True)
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script], capture_output=True,
                            text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(path):
        raise ScanError(f"openroad could not write the netlist of {design_path}: {result.stderr[-500:]}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("design", help="flat Verilog netlist or OpenROAD database with stitched chains")
    parser.add_argument("out_dir", help="folder for the testbench and logs")
    parser.add_argument("--clocks", nargs="+", default=DEFAULT_CLOCKS,
                        help="clock port of each chain in scan_in order (default: seven on clk, then cfg_clk)")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    misses = []
    try:
        for tool in ("iverilog", "vvp"):
            if subprocess.run(["which", tool], capture_output=True).returncode != 0:
                raise ScanError(f"{tool} is not on the path")
        if not os.path.isfile(arguments.design):
            raise ScanError(f"no file {arguments.design}")
        path = netlist_of(arguments.design, arguments.out_dir)

        # Read the netlist and the pin directions of its cells
        modules = netlist.read_netlist(path)
        if len(modules) != 1:
            raise ScanError(f"{path} holds {len(modules)} modules, and only a flat netlist is traced")
        module = next(iter(modules.values()))
        print(f"scan_shift: netlist {path}, module {module.name}, {len(module.instances)} instances")
        models = os.path.join(arguments.out_dir, "cells.v")
        if subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), "--netlist", path,
                           models]).returncode != 0:
            raise ScanError("no cell models for the netlist")
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        directions = {}
        vts = {instance.cell.rsplit("_", 1)[1] for instance in module.instances
               if re.search(r"_ASAP7_75t_(L|R|SL)$", instance.cell)}
        for vt in sorted(vts):
            for library in cell_models.liberty_files(platform, vt):
                for name, cell in cell_models.read_cells(library).items():
                    directions[name] = {pin: data["direction"] for pin, data in cell["pins"].items()}
        design = Design(module, directions)

        # Trace every chain from its scan input
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.direction:
                raise ScanError(f"no port {port}")
        scan_in = list(reversed(module.bits("scan_in")))
        scan_out = list(reversed(module.bits("scan_out")))
        if len(scan_in) != len(scan_out):
            raise ScanError(f"scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")
        if len(arguments.clocks) != len(scan_in):
            raise ScanError(f"{len(arguments.clocks)} chain clocks given for {len(scan_in)} chains")
        chains = []
        on_chain = set()
        for index, (input_bit, output_bit) in enumerate(zip(scan_in, scan_out)):
            try:
                flops, inversions = trace_chain(design, index, input_bit, output_bit)
            except ScanError as error:
                misses.append(str(error))
                print(f"FAIL  chain {index}: {error}")
                continue

            # Check the enable and the clock of every flop
            clocks = {}
            wrong_enable = []
            for flop in flops:
                on_chain.add(flop.name)
                enable = backward_source(design, design.net(flop, "SE"), False)
                if enable != "scan_en":
                    wrong_enable.append(flop.name)
                clock = backward_source(design, design.net(flop, "CLK"), True)
                clocks.setdefault(clock, []).append(flop.name)
            chain = {"flops": flops, "inversions": inversions, "scan_in": input_bit, "scan_out": output_bit,
                     "index": index, "problems": 0}
            chains.append(chain)
            last = flops[-1].name if flops else "none"
            print(f"scan_shift: chain {index} {input_bit} -> {output_bit}: {len(flops)} flops, "
                  f"{inversions} inversions, clocks {', '.join(str(clock) for clock in clocks) or 'none'}, last {last}")
            if wrong_enable:
                chain["problems"] += 1
                misses.append(f"chain {index}: {len(wrong_enable)} flops without scan_en on SE")
                print(f"FAIL  chain {index}: SE of {len(wrong_enable)} flops is not scan_en, first {wrong_enable[0]}")
            if set(clocks) != {arguments.clocks[index]}:
                chain["problems"] += 1
                misses.append(f"chain {index}: clocks {sorted(str(clock) for clock in clocks)}")
                for clock, names in clocks.items():
                    print(f"FAIL  chain {index}: {len(names)} flops on {clock}, first {names[0]}, "
                          f"chain clock {arguments.clocks[index]}")

        # Scan flops left off every chain
        off_chain = [instance.name for instance in module.instances
                     if is_scan_flop(instance) and instance.name not in on_chain]
        print(f"scan_shift: {len(on_chain)} flops on chains, {len(off_chain)} scan flops on none")
        if off_chain:
            misses.append(f"{len(off_chain)} scan flops on no chain")
            print(f"FAIL  {len(off_chain)} scan flops on no chain, first {off_chain[0]}")

        # Shift through the traced chains
        simulated = {}
        if chains:
            clock_ports = sorted({clock for clock in arguments.clocks if clock in module.direction})
            cycles = max(len(chain["flops"]) for chain in chains) * 2 + EXTRA_CYCLES
            bench = os.path.join(arguments.out_dir, "scan_shift_tb.sv")
            write_testbench(bench, module, chains, clock_ports, cycles)
            binary = os.path.join(arguments.out_dir, "scan_shift.vvp")
            print(f"scan_shift: compiling {bench} with iverilog -g2012", flush=True)
            compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models]
                                      + sorted(os.path.join(ROOT, "tb", "models", name)
                                               for name in os.listdir(os.path.join(ROOT, "tb", "models")))
                                      + [path], capture_output=True, text=True)
            with open(os.path.join(arguments.out_dir, "compile.log"), "w") as handle:
                handle.write(compiled.stdout + compiled.stderr)
            if compiled.returncode != 0:
                raise ScanError(f"iverilog failed: {compiled.stderr[-500:]}")
            print(f"scan_shift: simulating {cycles} shift cycles", flush=True)
            try:
                result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise ScanError(f"simulation timed out after {arguments.timeout} s")
            with open(os.path.join(arguments.out_dir, "scan_shift.log"), "w") as handle:
                handle.write(result.stdout + result.stderr)
            if result.returncode != 0:
                raise ScanError(f"vvp exited with status {result.returncode}")
            for line in result.stdout.splitlines():
                match = re.fullmatch(r"CHAIN (\d+) length (\d+) mismatches (\d+) unknown (\d+) first_error (-?\d+)",
                                     line)
                if match:
                    simulated[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            if len(simulated) != len(chains):
                raise ScanError(f"the simulation reported {len(simulated)} of {len(chains)} chains")
    except (ScanError, netlist.NetlistError, cell_models.ModelError, OSError) as error:
        print(f"scan_shift: {error}")
        print("RESULT FAIL")
        return 1

    # Judge each chain
    passing = 0
    for number, chain in enumerate(chains):
        length, mismatches, unknown, first_error = simulated[number]
        index = chain["index"]
        ok = mismatches == 0 and unknown == 0 and length > 0
        passing += ok and chain["problems"] == 0
        detail = "" if ok else f", first wrong cycle {first_error}"
        print(f"{'PASS' if ok else 'FAIL'}  chain {index} shift: length {length}, parity {chain['inversions'] % 2}, "
              f"{mismatches} wrong and {unknown} unknown bits{detail}")
        print(f"FIGURE scan_chain_length_{index} {length}")
        if not ok:
            misses.append(f"chain {index} shift")
    total = len(scan_in)
    print(f"FIGURE scan_chains_passing {passing}")
    print(f"scan_shift: {passing} of {total} chains shift correctly, {len(misses)} misses")
    print(f"RESULT {'PASS' if not misses and passing == total else 'FAIL'}")
    return 0 if not misses and passing == total else 1


if __name__ == "__main__":
    sys.exit(main())
