#!/usr/bin/env python3
"""Reset-domain crossings of one level, found on its RTL as Yosys elaborates it."""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Storage cells: asynchronous pins, sampled pins, clock pin
FLOPS = {
    "$dff": ((), ("D",), "CLK"),
    "$dffe": ((), ("D", "EN"), "CLK"),
    "$adff": (("ARST",), ("D",), "CLK"),
    "$adffe": (("ARST",), ("D", "EN"), "CLK"),
    "$aldff": (("ALOAD", "AD"), ("D",), "CLK"),
    "$aldffe": (("ALOAD", "AD"), ("D", "EN"), "CLK"),
    "$dffsr": (("SET", "CLR"), ("D",), "CLK"),
    "$dffsre": (("SET", "CLR"), ("D", "EN"), "CLK"),
    "$sdff": ((), ("D", "SRST"), "CLK"),
    "$sdffe": ((), ("D", "EN", "SRST"), "CLK"),
    "$sdffce": ((), ("D", "EN", "SRST"), "CLK"),
    "$dlatch": ((), ("D",), "EN"),
    "$adlatch": (("ARST",), ("D",), "EN"),
    "$dlatchsr": (("SET", "CLR"), ("D",), "EN"),
    "$sr": (("SET", "CLR"), (), None),
}

# Combinational cells by how an output bit depends on the inputs
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
CARRY = {"$add", "$sub", "$neg", "$mul"}
WHOLE = {
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop",
    "$alu", "$lcu", "$fa", "$macc", "$macc_v2", "$tribuf",
}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check",
           "$assert", "$assume", "$cover", "$live", "$fair"}

# Kit cells that pass a clock, with the inputs that carry it. They count as
# logic, so a clock gate's enable reaches the clock pins behind the gate, which
# a torn enable would clock. The clock mux wrapper puts the functional clock
# on A0, so only A0 names the domain.
CLOCK_CELLS = {
    "sg13g2_slgcp_1": ("CLK",),
    "sg13g2_mux2_2": ("A0",),
}


class CheckError(Exception):
    pass


class Element:
    def __init__(self, name, cell_type):
        self.name = name
        self.async_bits = []
        self.pins = {}
        self.clock_bits = []
        self.q_bits = []
        self.flop = cell_type in FLOPS
        self.resets = None
        self.clock = None


def clean(name):
    name = name.replace("$flatten\\", "").replace("$driver$", "")
    return name.replace(".\\", ".").lstrip("\\")


def glob_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace("\\*", ".*").replace("\\?", ".") + "$")


def param(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if re.fullmatch("[01]+", value) else 0


def nets(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def mode_values(modes_file):
    config = tomllib.loads(Path(modes_file).read_text())
    modes = config.get("mode", [])
    if not modes:
        raise CheckError(f"{modes_file}: no [[mode]] tables")
    result = []
    for mode in modes:
        values = {}
        for sdc in mode.get("sdc", []):
            text = Path(sdc).read_text()
            for match in re.finditer(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", text):
                for port in match.group(2).split():
                    values[port] = match.group(1)
        result.append((mode["name"], values))
    return result


def run_yosys(args, modes):
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    lines = [f"read_liberty -lib {liberty}" for liberty in args.liberty]
    lines.append("read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy "
                 f"--top {args.top} " + " ".join(args.sources))
    lines += [f"hierarchy -top {args.top}", "proc", "flatten", "opt_clean", "design -save elaborated"]

    # Ports held by case analysis become constants, so that a mux that they
    # select passes only the input that the mode uses.
    netlists = []
    for name, values in modes:
        netlist = build / f"{args.top}.{name}.json"
        netlist.unlink(missing_ok=True)
        lines.append("design -load elaborated")
        for port, value in sorted(values.items()):
            lines += [f"delete -port w:{port}", f"connect -set {port} 1'b{value}"]
        if values:
            lines += ["opt_expr", "opt_clean"]
        lines.append(f"write_json {netlist}")
        netlists.append((name, netlist))

    script = build / f"{args.top}.ys"
    script.write_text("\n".join(lines) + "\n")
    log = build / f"{args.top}.yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    missing = [str(netlist) for _, netlist in netlists if not netlist.exists()]
    if result.returncode != 0 or missing:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:]) if log.exists() else result.stderr
        raise CheckError(f"yosys failed on {script}:\n{tail}")
    return netlists


class Design:
    def __init__(self, netlist, top):
        modules = netlist["modules"]
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        module = modules[top]
        self.driver = {}
        self.groups = []
        self.control_groups = set()
        self.wire_groups = set()
        self.fanout = defaultdict(list)
        self.fanin = defaultdict(list)
        self.elements = {}
        self.sinks = defaultdict(list)

        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, int):
                    self.drive(bit, ("port", label))

        unknown = set()
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind in FLOPS:
                self.add_flop(cell_name, cell)
            elif kind == "$memwr_v2":
                self.add_memory_write(cell_name, cell)
            elif kind == "$memrd_v2" and param(cell, "CLK_ENABLE"):
                self.add_memory_read(cell_name, cell)
            elif kind in BITWISE | CARRY | WHOLE or kind in ("$memrd_v2", "$mux", "$bwmux", "$pmux", "$bmux", "$demux"):
                self.add_logic(cell_name, cell)
            elif kind in CLOCK_CELLS:
                self.add_clock_cell(cell_name, cell)
            elif kind in modules and modules[kind].get("attributes", {}).get("blackbox"):
                self.add_macro(cell_name, cell)
            else:
                unknown.add(kind)
        if unknown:
            raise CheckError("cell types this check does not read: " + " ".join(sorted(unknown)))

    def drive(self, bit, source):
        if bit in self.driver:
            raise CheckError(f"net bit {bit} has two drivers")
        self.driver[bit] = source

    def add_group(self, inputs, outputs, control=False):
        inputs = nets(inputs)
        outputs = nets(outputs)
        if not outputs:
            return
        index = len(self.groups)
        self.groups.append((inputs, outputs))
        if control:
            self.control_groups.add(index)
        if len(set(inputs)) == 1:
            self.wire_groups.add(index)
        for bit in inputs:
            self.fanout[bit].append(index)
        for bit in outputs:
            self.fanin[bit].append(index)
            if bit not in self.driver:
                self.drive(bit, ("logic",))
            elif self.driver[bit] != ("logic",):
                raise CheckError(f"net bit {bit} has two drivers")

    def add_element(self, cell_name, kind, name, async_pins, pins, clock_bits, q_bits, connections):
        element = Element(clean(name), kind)
        element.async_bits = nets(b for pin in async_pins for b in connections.get(pin, []))
        element.pins = {pin: nets(connections.get(pin, [])) for pin in pins}
        element.clock_bits = nets(clock_bits)
        element.q_bits = nets(q_bits)
        self.elements[cell_name] = element
        for pin, bits in element.pins.items():
            for bit in bits:
                self.sinks[bit].append((element, pin))
        for bit in element.q_bits:
            self.drive(bit, ("element", element))

    def add_flop(self, cell_name, cell):
        async_pins, data_pins, clock_pin = FLOPS[cell["type"]]
        connections = cell["connections"]
        pins = list(data_pins) + ([clock_pin] if clock_pin else [])
        clock_bits = connections.get(clock_pin, []) if clock_pin else []
        self.add_element(cell_name, cell["type"], cell_name, async_pins, pins, clock_bits,
                         connections["Q"], connections)

    def add_memory_write(self, cell_name, cell):
        connections = cell["connections"]
        memory = cell["parameters"].get("MEMID", cell_name)
        self.add_element(cell_name, cell["type"], memory, (), ("ADDR", "DATA", "EN", "CLK"),
                         connections.get("CLK", []), [], connections)

    def add_memory_read(self, cell_name, cell):
        connections = cell["connections"]
        self.add_element(cell_name, cell["type"], cell_name, ("ARST",), ("ADDR", "EN", "SRST", "CLK"),
                         connections.get("CLK", []), connections["DATA"], connections)

    def add_macro(self, cell_name, cell):
        connections = cell["connections"]
        directions = cell.get("port_directions")
        if not directions:
            raise CheckError(f"no port directions for {cell['type']} {clean(cell_name)}")
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [bit for pin, direction in directions.items() if direction != "input"
                   for bit in connections.get(pin, [])]
        clocks = [bit for pin in inputs if pin.endswith("CLK") for bit in connections.get(pin, [])]
        self.add_element(cell_name, cell["type"], cell_name, (), inputs, clocks, outputs, connections)

    def add_clock_cell(self, cell_name, cell):
        connections = cell["connections"]
        directions = cell["port_directions"]
        clock_pins = CLOCK_CELLS[cell["type"]]
        outputs = [bit for pin, direction in directions.items() if direction == "output"
                   for bit in connections[pin]]
        clocks = [bit for pin in clock_pins for bit in connections[pin]]
        controls = [bit for pin, direction in directions.items()
                    if direction == "input" and pin not in clock_pins for bit in connections[pin]]
        self.add_group(clocks, outputs)
        self.add_group(controls, outputs, control=True)

    def add_logic(self, cell_name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        a = connections.get("A", [])
        b = connections.get("B", [])
        s = connections.get("S", [])
        y = connections.get("Y", [])

        def extended(bits, index, signed):
            if index < len(bits):
                return [bits[index]]
            return [bits[-1]] if signed and bits else []

        if kind in BITWISE:
            for i, out in enumerate(y):
                self.add_group(extended(a, i, param(cell, "A_SIGNED"))
                               + extended(b, i, param(cell, "B_SIGNED")), [out])
        elif kind in CARRY:
            for i, out in enumerate(y):
                self.add_group(a[:i + 1] + b[:i + 1], [out])
        elif kind == "$mux":
            for i, out in enumerate(y):
                self.add_group([a[i], b[i]] + s, [out])
        elif kind == "$bwmux":
            for i, out in enumerate(y):
                self.add_group([a[i], b[i], s[i]], [out])
        elif kind == "$pmux":
            width = len(y)
            for i, out in enumerate(y):
                self.add_group([a[i]] + b[i::width] + s, [out])
        elif kind == "$bmux":
            width = len(y)
            for i, out in enumerate(y):
                self.add_group(a[i::width] + s, [out])
        elif kind == "$demux":
            width = len(a)
            for i, bit in enumerate(a):
                self.add_group([bit] + s, y[i::width])
        elif kind == "$memrd_v2":
            self.add_group(connections["ADDR"] + connections["EN"], connections["DATA"])
        else:
            directions = cell["port_directions"]
            inputs = [bit for pin, direction in directions.items() if direction == "input"
                      for bit in connections[pin]]
            outputs = [bit for pin, direction in directions.items() if direction == "output"
                       for bit in connections[pin]]
            self.add_group(inputs, outputs)

    # An asynchronous path runs back through logic, and through a flop only from
    # its own asynchronous pins, since D to Q is clocked and timed.
    def reset_ports(self, element, active=None):
        if element.resets is not None:
            return element.resets
        active = active or set()
        if element in active:
            return frozenset()
        active.add(element)
        ports = set()
        seen = set()
        queue = list(element.async_bits)
        while queue:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                ports.add(source[1])
            elif source[0] == "logic":
                for index in self.fanin[bit]:
                    queue.extend(self.groups[index][0])
            else:
                ports |= self.reset_ports(source[1], active)
        active.discard(element)
        element.resets = frozenset(ports)
        return element.resets

    def clock_label(self, element):
        ports = set()
        seen = set()
        queue = list(element.clock_bits)
        while queue:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                ports.add(source[1])
            elif source[0] == "logic":
                for index in self.fanin[bit]:
                    if index not in self.control_groups:
                        queue.extend(self.groups[index][0])
        return "+".join(sorted(ports)) or "no clock"

    # Forward through logic only, from every flop that a reset set clears
    def reached_sinks(self, start_bits):
        reached = []
        seen = set()
        done_groups = set()
        queue = list(start_bits)
        while queue:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            reached.extend(self.sinks.get(bit, []))
            for index in self.fanout.get(bit, []):
                if index not in done_groups:
                    done_groups.add(index)
                    queue.extend(self.groups[index][1])
        return reached

    # Back from one sink pin through logic to the flops that clear on a reset
    # that the sink runs through. A flop found at the pin, or behind logic of a
    # single input only (inverters, buffers), is a direct feed, since that
    # logic cannot glitch.
    def sources(self, element, pin):
        direct = set()
        through_logic = set()
        seen = set()
        queue = [(bit, True) for bit in element.pins[pin]]
        while queue:
            bit, at_pin = queue.pop()
            if (bit, at_pin) in seen:
                continue
            seen.add((bit, at_pin))
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                continue
            if source[0] == "logic":
                for index in self.fanin[bit]:
                    still_direct = at_pin and index in self.wire_groups
                    queue.extend((b, still_direct) for b in self.groups[index][0])
                continue
            flop = source[1]
            if flop.resets and not flop.resets <= element.resets:
                (direct if at_pin else through_logic).add(flop)
        return direct, through_logic

    # A synchronizer's first flop passes every bit straight to the D of the next
    def first_stage(self, element):
        if not element.flop or not element.q_bits:
            return False
        for bit in element.q_bits:
            loads = self.sinks.get(bit, [])
            if self.fanout.get(bit) or len(loads) != 1:
                return False
            load, pin = loads[0]
            if pin != "D" or not load.flop:
                return False
        return True


def read_exceptions(config_file, top):
    if not config_file:
        return []
    config = tomllib.loads(Path(config_file).read_text())
    entries = []
    for entry in config.get("storage", []):
        if "storage" not in entry or not entry.get("reason", "").strip():
            raise CheckError(f"{config_file}: a storage entry needs a storage pattern and a reason")
        if top not in entry.get("levels", [top]):
            continue
        entry["storage_regex"] = glob_regex(entry["storage"])
        entry["source_regex"] = glob_regex(entry.get("source", "*"))
        entry["matched"] = set()
        entries.append(entry)
    return entries


def crossings_of(design):
    for element in design.elements.values():
        design.reset_ports(element)

    # One forward walk per distinct reset set
    by_resets = defaultdict(list)
    for element in design.elements.values():
        if element.resets:
            by_resets[element.resets].extend(element.q_bits)
    suspects = set()
    for resets, bits in by_resets.items():
        for element, pin in design.reached_sinks(bits):
            if not resets <= element.resets:
                suspects.add((element, pin))

    crossings = defaultdict(lambda: {"pins": set(), "direct": True})
    for element, pin in suspects:
        direct, through_logic = design.sources(element, pin)
        for flop in direct | through_logic:
            crossing = crossings[(flop, element)]
            crossing["pins"].add(pin)
            if flop in through_logic or pin != "D":
                crossing["direct"] = False
    return crossings


def check(args):
    modes = mode_values(args.modes) if args.modes else [("all", {})]
    entries = read_exceptions(args.config, args.top)
    netlists = run_yosys(args, modes)

    found = defaultdict(list)
    for mode, netlist in netlists:
        design = Design(json.loads(netlist.read_text()), args.top)
        flops = sum(1 for element in design.elements.values() if element.flop)
        print(f"{args.top} in {mode}: {len(design.elements)} storage elements, {flops} flops")
        for (flop, element), crossing in crossings_of(design).items():
            for side in (flop, element):
                if side.clock is None:
                    side.clock = design.clock_label(side)
            resets = "+".join(sorted(flop.resets))
            held = "+".join(sorted(element.resets)) or "none"
            pins = ",".join(sorted(crossing["pins"]))
            text = f"{flop.name} ({flop.clock}; {resets}) -> {element.name} {pins} ({element.clock}; {held})"
            if crossing["direct"] and design.first_stage(element):
                found[("synchronizer", text)].append(mode)
                continue
            entry = next((e for e in entries if e["storage_regex"].match(element.name)
                          and e["source_regex"].match(flop.name)), None)
            if entry:
                entry["matched"].add(text)
                kind = "waived" if entry.get("open") else "storage"
                found[(kind, f"{text} [{entry['storage']}]")].append(mode)
            else:
                found[("violation", text)].append(mode)

    # Report
    every = [mode for mode, _ in modes]
    counts = defaultdict(int)
    for kind in ("violation", "waived", "synchronizer", "storage"):
        for (found_kind, text), found_modes in sorted(found.items()):
            if found_kind == kind:
                counts[kind] += 1
                where = "" if found_modes == every else f" in {','.join(found_modes)}"
                print(f"{kind:<12} {text}{where}")
    for entry in entries:
        reason = " ".join(entry["reason"].split())
        label = "open hazard" if entry.get("open") else "entry"
        print(f"{label:<12} {entry['storage']}: {len(entry['matched'])} crossings, {reason}")
    unused = [entry for entry in entries if not entry["matched"]]
    for entry in unused:
        print(f"error        entry {entry['storage']} matches no crossing")
    print(f"{counts['violation']} violations, {counts['waived']} waived as open hazards, "
          f"{counts['synchronizer']} synchronizer inputs, "
          f"{counts['storage']} storage crossings, {len(unused)} unmatched entries")
    return 1 if counts["violation"] or unused else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="SystemVerilog files of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", default="build/rdc")
    parser.add_argument("--config", help="storage exceptions (TOML)")
    parser.add_argument("--modes", help="signoff configuration whose modes set the case analysis")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the black-box cells")
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
