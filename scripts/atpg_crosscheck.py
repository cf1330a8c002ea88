#!/usr/bin/env python3
"""Checks the fault simulator's good-machine capture against an Icarus simulation of the netlist."""

import argparse
import os
import re
import subprocess
import sys
from collections import OrderedDict

from scan_cell_models import groups, parse, tokens


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pattern":
                patterns.append({"input": [], "load": [], "capture": [], "output": [], "drive": [], "pulse": []})
            elif fields[0] in ("load", "drive"):
                patterns[-1][fields[0]].append((fields[1], fields[2], fields[3]))
            else:
                patterns[-1][fields[0]].append((fields[1], fields[-1]))
    return patterns


def state_names(liberty):
    with open(liberty) as handle:
        scope, _ = parse(tokens(handle.read()))
    names = {}
    for arguments, body in groups(scope[0][3], "cell"):
        flops = groups(body, "ff")
        if flops:
            names[arguments[0]] = flops[0][0][0]
    return names


def reference(name):
    return name + " " if name.startswith("\\") else name


def split_port(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# A black box becomes a module whose outputs the testbench drives.
def stub(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"CROSSCHECK FAIL: no module {module} in {netlist}")
    lines = [f"module {module} ({match.group(1)});"]
    for direction, vector, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            lines.append(f"  {direction} {vector} {name};")
            if direction == "output":
                lines.append(f"  reg {vector} {name}_drive;")
                lines.append(f"  assign {name} = {name}_drive;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def testbench(top, patterns, states, clocks):
    ports = OrderedDict()
    for kind in ("input", "output"):
        for name, _ in patterns[0][kind]:
            base, bit = split_port(name)
            width = ports.get(base, (kind, 0))[1]
            ports[base] = (kind, max(width, (bit or 0) + 1) if bit is not None else 0)
    lines = ["`timescale 1ns/1ps", "module atpg_crosscheck_tb;", "  integer errors = 0;", "  integer compared = 0;",
             "  integer unknown = 0;"]
    for base, (kind, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {vector}{base};")
    connections = ", ".join(f".{base}({base})" for base in ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append("")
    lines.append("  task check(input [8*200-1:0] name, input actual, input expected);")
    lines.append("    begin")
    lines.append("      if (actual === 1'bx) unknown = unknown + 1;")
    lines.append("      else begin")
    lines.append("        compared = compared + 1;")
    lines.append("        if (actual !== expected) begin")
    lines.append("          errors = errors + 1;")
    lines.append("          if (errors <= 20) $display(\"MISMATCH %0s: simulation %b, fault simulator %b\", name, actual, expected);")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    for number, pattern in enumerate(patterns):
        lines.append(f"    // pattern {number}")
        for name, value in pattern["input"]:
            lines.append(f"    {name} = 1'b{value};")
        for name, cell, value in pattern["load"]:
            lines.append(f"    dut.{reference(name)}.{states[cell]} = 1'b{value};")
        for name, pin, value in pattern["drive"]:
            base, bit = split_port(pin)
            select = f"[{bit}]" if bit is not None else ""
            lines.append(f"    dut.{reference(name)}.{base}_drive{select} = 1'b{value};")
        lines.append("    #5;")
        for name, value in pattern["output"]:
            if value != "x":
                lines.append(f"    check(\"{name}\", {name}, 1'b{value});")
        pulsed = clocks
        if pattern["pulse"]:
            pulsed = [clock for group, value in pattern["pulse"] if value == "1" for clock in group.split(",")]
        lines.append("    " + " ".join(f"{clock} = 1'b1;" for clock in pulsed))
        lines.append("    #5;")
        lines.append("    " + " ".join(f"{clock} = 1'b0;" for clock in pulsed))
        lines.append("    #5;")
        cells = {name: cell for name, cell, _ in pattern["load"]}
        for name, value in pattern["capture"]:
            if value != "x":
                escaped = name.replace("\\", "\\\\")
                lines.append(f"    check(\"{escaped}\", dut.{reference(name)}.{states[cells[name]]}, 1'b{value});")
    lines.append(f"    $display(\"compared %0d values of {len(patterns)} patterns, %0d differ, %0d unknown in simulation\", compared, errors, unknown);")
    lines.append("    if (errors == 0 && compared > 0) $display(\"CROSSCHECK PASS\");")
    lines.append("    else $display(\"CROSSCHECK FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--black-box", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    arguments = parser.parse_args()

    patterns = read_patterns(arguments.patterns)
    if not patterns:
        print(f"CROSSCHECK FAIL: no patterns in {arguments.patterns}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    models = os.path.join(arguments.out, "cells.v")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "scan_cell_models.py"),
                    arguments.liberty, models], check=True, stdout=subprocess.DEVNULL)
    bench = os.path.join(arguments.out, "crosscheck_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.top, patterns, state_names(arguments.liberty), arguments.clock))

    stubs = []
    for module, netlist in arguments.black_box:
        stubs.append(os.path.join(arguments.out, f"{module}_stub.v"))
        with open(stubs[-1], "w") as handle:
            handle.write(stub(netlist, module))

    binary = os.path.join(arguments.out, "crosscheck.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "atpg_crosscheck_tb", "-o", binary, models,
                            *arguments.model, *stubs, *arguments.netlist, bench], capture_output=True, text=True)
    if build.returncode:
        print(build.stderr[-3000:])
        print("CROSSCHECK FAIL: the testbench does not build")
        return 1
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print("\n".join(line for line in run.stdout.splitlines() if not line.startswith("VCD")))
    return 0 if "CROSSCHECK PASS" in run.stdout.splitlines() else 1


if __name__ == "__main__":
    sys.exit(main())
