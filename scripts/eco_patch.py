#!/usr/bin/env python3
"""Functional ECO patch: the new netlist's changed cones copied into a routed start netlist."""

import argparse
import fnmatch
import json
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import CONSTANTS, Flat, NetlistError, read_flat, read_library  # noqa: E402

SEQUENTIAL = ("flop", "latch", "gate")
YOSYS_SUFFIX = re.compile(r"\$_[A-Z]+(_[A-Z0-9]+)?_$")


class PatchError(Exception):
    pass


def base_name(name):
    return YOSYS_SUFFIX.sub("", name)


def shared_components(first, second):
    count = 0
    for left, right in zip(first.split("/")[:-1], second.split("/")[:-1]):
        if left != right:
            break
        count += 1
    return count


# Random leaf values
# A quarter of the patterns sets each leaf with probability 1/8 and another
# quarter with 7/8, so that functions which are almost always constant still
# differ somewhere.
class Patterns:
    def __init__(self, seed, width):
        self.seed = seed
        self.block = max(64, width // 4)
        self.width = 4 * self.block
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def value(self, key):
        value = self.cache.get(key)
        if value is None:
            generator = random.Random(f"{self.seed}:{key}")
            words = [generator.getrandbits(self.block) for _ in range(8)]
            rare = words[2] & words[3] & words[4]
            common = words[5] | words[6] | words[7]
            value = words[0] | (words[1] << self.block) | (rare << 2 * self.block) | (common << 3 * self.block)
            self.cache[key] = value
        return value


# Designs

class Design:
    def __init__(self, flat, library, label, names):
        self.label = label
        self.flat = flat
        self.library = library
        self.cells = flat.cells
        self.names = names
        self.driver = {}
        self.loads = defaultdict(list)
        self.floating = []
        for port in flat.inputs:
            self.drive(flat.port_nets[port], ("port", port))
        for port in flat.outputs:
            self.loads[flat.port_nets[port]].append(("port", port))
        for name, (master, pins) in self.cells.items():
            cell = library[master]
            if cell.kind == "tristate":
                raise PatchError(f"{label}: {name} is a tristate cell ({master}), which is not supported")
            if cell.kind == "physical":
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.drive(net, (name, pin))
                elif net not in CONSTANTS:
                    self.loads[net].append((name, pin))
        self.order = self.sort()

    def drive(self, net, source):
        if net in CONSTANTS or net == "1'bx":
            raise PatchError(f"{self.label}: {source[0]}/{source[1]} drives the constant {net}")
        if net in self.driver:
            raise PatchError(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def kind(self, name):
        return self.library[self.cells[name][0]].kind

    def sort(self):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            if cell.kind not in ("comb", "tie"):
                continue
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and source[0] != "port" and self.kind(source[0]) in ("comb", "tie"):
                    users[source[0]].append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            loop = sorted(name for name, count in waiting.items() if count > 0)
            raise PatchError(f"{self.label}: combinational loop through {len(loop)} cells, e.g. {loop[:5]}")
        return order

    def fanout_cells(self, net):
        if not hasattr(self, "position"):
            self.position = {name: index for index, name in enumerate(self.order)}
        seen = set()
        stack = [net]
        cells = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, ()):
                if name == "port" or name in cells:
                    continue
                master, pins = self.cells[name]
                cell = self.library[master]
                if cell.kind not in ("comb", "tie"):
                    continue
                cells.add(name)
                stack.extend(pins[out] for out in cell.outputs if out in pins)
        return sorted(cells, key=self.position.get), seen

    def resimulate(self, values, net, forced, cells, mask):
        overlay = {net: forced}
        for name in cells:
            master, pins = self.cells[name]
            cell = self.library[master]
            for pin, (function, used) in cell.compiled.items():
                if pin not in pins:
                    continue
                arguments = []
                for input_pin in used:
                    input_net = pins.get(input_pin, ("float", name, input_pin))
                    arguments.append(overlay[input_net] if input_net in overlay else values[input_net])
                overlay[pins[pin]] = function(mask, 0, *arguments) & mask
        return overlay

    # Leaves: ports, sequential and macro outputs, ties and floating nets
    def leaf(self, net):
        if net == "1'b0":
            return ("const", 0)
        if net == "1'b1":
            return ("const", 1)
        source = self.driver.get(net)
        if source is None:
            return ("var", f"float:{self.label}:{net}", False)
        name, pin = source
        if name == "port":
            return ("var", f"in:{pin}", False)
        cell = self.library[self.cells[name][0]]
        if cell.kind in ("comb", "tie"):
            return None
        if pin in cell.state:
            return ("var", f"state:{self.names[name]}", not cell.state[pin])
        return ("var", f"out:{self.names[name]}/{pin}", False)

    def simulate(self, patterns):
        mask = patterns.mask
        values = {}

        def value(net):
            if net in values:
                return values[net]
            leaf = self.leaf(net)
            if leaf[0] == "const":
                result = mask if leaf[1] else 0
            else:
                result = patterns.value(leaf[1])
                if leaf[2]:
                    result ^= mask
            values[net] = result
            return result

        for name in self.order:
            master, pins = self.cells[name]
            cell = self.library[master]
            for pin, (function, used) in cell.compiled.items():
                arguments = []
                for input_pin in used:
                    net = pins.get(input_pin)
                    if net is None:
                        net = ("float", name, input_pin)
                        values[net] = patterns.value(f"float:{self.label}:{name}/{input_pin}")
                    arguments.append(value(net))
                net = pins.get(pin)
                if net is not None:
                    values[net] = function(mask, 0, *arguments) & mask
        for net in list(self.driver) + list(self.loads):
            value(net)
        return values

    # Endpoints: functional inputs of sequential cells and macros, and outputs
    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            if cell.kind not in SEQUENTIAL and cell.kind != "macro":
                continue
            for pin in cell.inputs:
                kind = cell.endpoint_kind(pin) if cell.kind != "macro" else "data"
                found[f"{self.names[name]}/{pin}"] = (pins.get(pin), kind, name, pin)
        for port in self.flat.outputs:
            found[f"port:{port}"] = (self.flat.port_nets[port], "data", "port", port)
        return found

    def fanin_cells(self, nets):
        seen = set()
        stack = list(nets)
        cells = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if not source or source[0] == "port" or self.kind(source[0]) not in ("comb", "tie"):
                continue
            cells.add(source[0])
            master, pins = self.cells[source[0]]
            stack.extend(pins[pin] for pin in self.library[master].inputs if pin in pins)
        return cells

    def fanout_endpoints(self, nets, endpoint_of_pin):
        seen = set()
        stack = list(nets)
        found = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, ()):
                if name == "port":
                    found.add(f"port:{pin}")
                    continue
                cell = self.library[self.cells[name][0]]
                if cell.kind in ("comb", "tie"):
                    stack.extend(self.cells[name][1][out] for out in cell.outputs if out in self.cells[name][1])
                elif (name, pin) in endpoint_of_pin:
                    found.add(endpoint_of_pin[(name, pin)])
        return found


# Proofs

class Prover:
    def __init__(self, timeout):
        import z3
        self.z3 = z3
        self.timeout_ms = int(timeout * 1000)
        self.memo = {}
        self.one = z3.BoolVal(True)
        self.zero = z3.BoolVal(False)
        self.counts = Counter()

    def expression(self, design, net):
        z3 = self.z3
        memo = self.memo.setdefault(id(design), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    memo[current] = self.one if leaf[1] else self.zero
                else:
                    variable = z3.Bool(leaf[1])
                    memo[current] = z3.Not(variable) if leaf[2] else variable
                stack.pop()
                continue
            name = design.driver[current][0]
            master, pins = design.cells[name]
            cell = design.library[master]
            missing = [pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in memo]
            if missing:
                stack.extend(missing)
                continue
            for pin, (function, used) in cell.compiled.items():
                if pin not in pins:
                    continue
                arguments = []
                for input_pin in used:
                    if input_pin in pins:
                        arguments.append(memo[pins[input_pin]])
                    else:
                        arguments.append(z3.Bool(f"float:{design.label}:{name}/{input_pin}"))
                memo[pins[pin]] = function(self.one, self.zero, *arguments)
            stack.pop()
        return memo[net]

    def equal(self, first, first_net, second, second_net, inverted=False):
        z3 = self.z3
        left = self.expression(first, first_net)
        right = self.expression(second, second_net)
        if inverted:
            right = z3.Not(right)
        if left.eq(right):
            self.counts["proved"] += 1
            return "proved"
        solver = z3.Solver()
        solver.set("timeout", self.timeout_ms)
        solver.add(z3.Xor(left, right))
        result = solver.check()
        if result == z3.unsat:
            self.counts["proved"] += 1
            return "proved"
        if result == z3.sat:
            self.counts["differ"] += 1
            return "differ"
        self.counts["undecided"] += 1
        return "undecided"


# Matching

def unary(cell):
    if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.outputs[0] not in cell.compiled:
        return None
    function, used = cell.compiled[cell.outputs[0]]
    if used != cell.inputs:
        return None
    table = (function(1, 0, 0) & 1, function(1, 0, 1) & 1)
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(table)


def binary(cell):
    if cell.kind != "comb" or cell.inputs != ["A", "B"] or cell.outputs != ["X"] or "X" not in cell.compiled:
        return None
    function, used = cell.compiled["X"]
    if used != ["A", "B"]:
        return None
    return tuple(function(1, 0, a, b) & 1 for a in (0, 1) for b in (0, 1))


def flat_loads(flat):
    if not hasattr(flat, "loads"):
        flat.loads = defaultdict(list)
        for name, (_, pins) in flat.cells.items():
            for pin, net in pins.items():
                flat.loads[net].append((name, pin))
    return flat.loads


def match_registers(start, new, library, log):
    def registers(flat):
        return {name for name, (master, _) in flat.cells.items()
                if library[master].kind in SEQUENTIAL or library[master].kind == "macro"}

    start_registers = registers(start)
    new_registers = registers(new)
    start_names = {name: name for name in start_registers}
    new_names = {}
    renamed = []
    by_base = defaultdict(list)
    for name in start_registers:
        by_base[base_name(name)].append(name)
    for name in sorted(new_registers):
        if name in start_registers:
            new_names[name] = name
            continue
        candidates = [other for other in by_base.get(base_name(name), []) if other not in new_registers]
        if len(candidates) > 1:
            raise PatchError(f"new register {name} matches {len(candidates)} start registers by base name")
        if candidates:
            new_names[name] = candidates[0]
            renamed.append((candidates[0], name))
        else:
            new_names[name] = f"new:{name}"

    # Yosys gives some registers a bare number (u_adc_capture/_275_), and the
    # number changes from run to run. Those are matched by the net on their
    # output, which keeps the register's name; in the start that net may sit
    # behind buffers that repair inserted.
    def output_names(flat, name, through_buffers):
        master, pins = flat.cells[name]
        cell = library[master]
        nets = [pins[pin] for pin in cell.outputs if pin in pins and cell.state.get(pin, True)]
        if not through_buffers:
            return nets
        found = list(nets)
        loads = flat_loads(flat)
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, ()):
                load_cell = library[flat.cells[load][0]]
                if pin in load_cell.inputs and unary(load_cell) == "buffer":
                    output = flat.cells[load][1].get(load_cell.outputs[0])
                    if output and output not in found:
                        found.append(output)
                        nets.append(output)
        return found

    matched = {value for value in new_names.values() if not value.startswith("new:")}
    by_output = defaultdict(list)
    for name in start_registers - matched:
        if library[start.cells[name][0]].kind in SEQUENTIAL:
            for net in output_names(start, name, True):
                by_output[net].append(name)
    for name in sorted(new_registers):
        if not new_names[name].startswith("new:") or library[new.cells[name][0]].kind not in SEQUENTIAL:
            continue
        candidates = {other for net in output_names(new, name, False) for other in by_output.get(net, ())}
        candidates -= matched
        if len(candidates) == 1:
            other = candidates.pop()
            new_names[name] = other
            matched.add(other)
            renamed.append((other, name))
    for name in start_registers - matched:
        start_names[name] = f"start:{name}"
    for name in start.cells:
        start_names.setdefault(name, name)
    for name in new.cells:
        new_names.setdefault(name, name)
    for old, name in renamed:
        log(f"register {old} is {name} in the new netlist")
        if library[start.cells[old][0]].kind != library[new.cells[name][0]].kind:
            raise PatchError(f"register {old} changes kind in the new netlist")
    return start_names, new_names, renamed


# Patch

class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.flops = []
        self.reconnect = []
        self.removed = []
        self.new_nets = []
        self.reused = set()
        self.count = 0

    def net(self):
        name = f"{self.prefix}net_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def cell_name(self):
        self.count += 1
        return f"{self.prefix}{self.count}"

    def snapshot(self):
        return json.dumps([self.cells, self.flops, self.reconnect, self.new_nets, sorted(self.reused), self.count])

    def restore(self, state):
        self.cells, self.flops, self.reconnect, self.new_nets, reused, self.count = json.loads(state)
        self.reused = set(reused)

    # A pin of a patch cell is set in place, and a start pin moved twice keeps
    # its first old net.
    def move(self, instance, pin, old, new):
        for cell in self.cells + self.flops:
            if cell["name"] == instance:
                cell["pins"][pin] = new
                return
        for index, entry in enumerate(self.reconnect):
            if entry["instance"] == instance and entry["pin"] == pin:
                if entry["old"] == new:
                    del self.reconnect[index]
                else:
                    entry["new"] = new
                return
        self.reconnect.append({"instance": instance, "pin": pin, "old": old, "new": new})


class Builder:
    def __init__(self, current, new, current_values, new_values, mask, prover, patch, tries, inverter, forbidden=()):
        self.current = current
        self.new = new
        self.new_values = new_values
        self.mask = mask
        self.prover = prover
        self.patch = patch
        self.tries = tries
        self.inverter = inverter
        self.forbidden = set(forbidden)
        self.realized = {}
        self.flop_outputs = {}
        self.index = defaultdict(list)
        for net, value in current_values.items():
            if not isinstance(net, str) or net in CONSTANTS or net in self.forbidden:
                continue
            source = current.driver.get(net)
            if source is None:
                continue
            if source[0] != "port" and current.kind(source[0]) == "tie":
                continue
            key, inverted = self.canonical(value)
            self.index[key].append((net, inverted))

    def canonical(self, value):
        if value & 1:
            return value ^ self.mask, True
        return value, False

    def candidates(self, net, near):
        key, inverted = self.canonical(self.new_values[net])
        found = []
        for current_net, current_inverted in self.index.get(key, ()):
            flip = inverted != current_inverted
            source = self.current.driver[current_net]
            where = source[0] if source[0] != "port" else ""
            loads = len(self.current.loads.get(current_net, ()))
            found.append((flip, -shared_components(where + "/", near + "/"), loads, current_net))
        found.sort()
        return found[:self.tries]

    def realize(self, net, near):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.realized:
                stack.pop()
                continue
            result, inputs = self.try_reuse(current, near)
            if result is not None:
                self.realized[current] = result
                stack.pop()
                continue
            missing = [input_net for input_net in inputs if input_net not in self.realized]
            if missing:
                stack.extend(missing)
                continue
            self.copy(current)
            stack.pop()
        return self.realized[net]

    def try_reuse(self, net, near):
        new = self.new
        if net in self.flop_outputs:
            return self.flop_outputs[net], []
        source = new.driver.get(net)
        if source is None:
            raise PatchError(f"the changed cone reads net {net}, which nothing drives in the new netlist")
        if source[0] != "port" and new.kind(source[0]) == "tie":
            return None, []
        for flip, _, _, current_net in self.candidates(net, near):
            verdict = self.prover.equal(new, net, self.current, current_net, inverted=flip)
            if verdict != "proved":
                continue
            self.patch.reused.add(current_net)
            if not flip:
                return current_net, []
            return self.invert(current_net), []
        if source[0] == "port":
            raise PatchError(f"input port {source[1]} of the new netlist has no equal net in the start")
        kind = new.kind(source[0])
        if kind not in ("comb", "tie"):
            raise PatchError(f"{source[0]}/{source[1]} ({kind}) has no proved equal net in the start")
        master, pins = new.cells[source[0]]
        cell = new.library[master]
        for pin in cell.inputs:
            if pin not in pins:
                raise PatchError(f"new-netlist cell {source[0]} has no connection on input {pin}")
            if pins[pin] in CONSTANTS:
                raise PatchError(f"new-netlist cell {source[0]} has the constant {pins[pin]} on {pin}")
        return None, [pins[pin] for pin in cell.inputs]

    def invert(self, net):
        if self.inverter is None:
            raise PatchError("the library has no inverter")
        output = self.patch.net()
        self.patch.cells.append({"name": self.patch.cell_name(), "master": self.inverter,
                                 "pins": {"A": net, "Y": output}, "copy_of": f"inverse of {net}"})
        return output

    def copy(self, net):
        name = self.new.driver[net][0]
        master, pins = self.new.cells[name]
        cell = self.new.library[master]
        copied = {pin: self.realized[pins[pin]] for pin in cell.inputs}
        for pin in cell.outputs:
            if pin in pins:
                output = self.patch.net()
                copied[pin] = output
                self.realized[pins[pin]] = output
        self.patch.cells.append({"name": self.patch.cell_name(), "master": master, "pins": copied, "copy_of": name})


def scan_master(new_master, mapping, library):
    if new_master in mapping:
        return mapping[new_master]
    cell = library[new_master]
    functional = set(cell.inputs)
    drive = new_master.rsplit("_", 1)[-1]
    found = []
    for name, other in library.items():
        if other.kind != "flop" or not any(other.roles.values()):
            continue
        plain = {pin for pin in other.inputs if not other.roles.get(pin)}
        if plain == functional and set(other.outputs) >= set(cell.outputs):
            found.append((name.rsplit("_", 1)[-1] != drive, name))
    if not found:
        raise PatchError(f"no scan flop in the library stands for {new_master}")
    return sorted(found)[0][1]


# The reference is a flop of the same clock and reset, from the same module,
# on clock and reset nets with room for one more sink (the Liberty fanout
# limit of 8 binds the trees too), and else the one whose next state reads
# most of the same registers (its sibling in the RTL).
def cone_leaves(design, net):
    leaves = set()
    if net is None:
        return leaves
    nets = {net}
    for name in design.fanin_cells([net]):
        nets.update(design.cells[name][1].values())
    for current in nets:
        leaf = design.leaf(current) if current in design.driver else None
        if leaf and leaf[0] == "var":
            leaves.add(leaf[1])
    return leaves


def choose_reference(flop, scan_master_name, new, start, new_values, start_values, library, start_to_new):
    master, pins = new.cells[flop]
    cell = library[master]
    wanted = {pin: new_values.get(pins.get(pin)) for pin in sorted(cell.clock_pins | cell.async_pins)}
    found = []
    for name, (start_master, start_pins) in start.cells.items():
        start_cell = library[start_master]
        if start_cell.kind != "flop" or start_master != scan_master_name:
            continue
        if any(start_values.get(start_pins.get(pin)) != value for pin, value in wanted.items()):
            continue
        found.append((shared_components(name, flop), name))
    if not found:
        raise PatchError(f"no start {scan_master_name} shares the clock and reset of new flop {flop}")
    nearest = max(shared for shared, _ in found)
    leaves = set()
    for pin in cell.data_pins:
        leaves |= cone_leaves(new, pins.get(pin))
    ranked = []
    for _, name in (item for item in found if item[0] == nearest):
        start_master, start_pins = start.cells[name]
        start_cell = library[start_master]
        sibling = start_to_new.get(name)
        overlap = 0.0
        if sibling is not None:
            sibling_master, sibling_pins = new.cells[sibling]
            sibling_leaves = set()
            for pin in library[sibling_master].data_pins:
                sibling_leaves |= cone_leaves(new, sibling_pins.get(pin))
            if leaves | sibling_leaves:
                overlap = len(leaves & sibling_leaves) / len(leaves | sibling_leaves)
        loads = [len(start.loads.get(start_pins.get(pin), ())) for pin in sorted(start_cell.clock_pins | start_cell.async_pins)]
        ranked.append((sum(count >= 8 for count in loads), -overlap, sum(loads), name))
    return sorted(ranked)[0][3]


def apply(start_flat, patch):
    flat = Flat()
    flat.top = start_flat.top
    flat.inputs = list(start_flat.inputs)
    flat.outputs = list(start_flat.outputs)
    flat.port_nets = dict(start_flat.port_nets)
    flat.cells = {name: (master, dict(pins)) for name, (master, pins) in start_flat.cells.items()}
    for cell in patch.cells:
        if cell["name"] in flat.cells:
            raise PatchError(f"patch cell {cell['name']} exists in the start")
        flat.cells[cell["name"]] = (cell["master"], dict(cell["pins"]))
    for flop in patch.flops:
        if flop["name"] in flat.cells:
            raise PatchError(f"new flop {flop['name']} exists in the start")
        pins = dict(flop["pins"])
        reference = flat.cells[flop["reference"]][1]
        for pin, net in flop["shared"].items():
            if reference.get(pin) != net:
                raise PatchError(f"{flop['reference']}/{pin} is not on {net}")
            pins[pin] = net
        if flop.get("scan_in"):
            pins[flop["scan_in"]] = reference[flop["scan_in"]]
            reference[flop["scan_in"]] = pins[flop["scan_out"]]
        flat.cells[flop["name"]] = (flop["master"], pins)
    for move in patch.reconnect:
        pins = flat.cells[move["instance"]][1]
        if pins.get(move["pin"]) != move["old"]:
            raise PatchError(f"{move['instance']}/{move['pin']} is not on {move['old']}")
        pins[move["pin"]] = move["new"]
    for name in patch.removed:
        del flat.cells[name]
    return flat


# Outputs

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise PatchError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


TCL_PROCS = """set block [ord::get_db_block]
set patch_nets {}

proc patch_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  lappend ::patch_nets $net
  return $net
}

proc patch_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::patch_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [patch_net $net]
}

proc patch_move {inst pin old new} {
  set iterm [[patch_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    error "patch: $inst/$pin is not on $old"
  }
  patch_connect [patch_inst $inst] $pin $new
}

proc patch_create {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "patch: $name exists already"
  }
  return [odb::dbInst_create $::block $cell $name]
}

proc patch_share {inst reference pin} {
  set net [[$reference findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: [$reference getName]/$pin is not connected"
  }
  [$inst findITerm $pin] connect $net
}

proc patch_remove {name} {
  set inst [patch_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::patch_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
"""


def write_tcl(path, patch):
    lines = ["# Functional ECO patch from scripts/eco_patch.py; places nothing", "", TCL_PROCS]
    if patch.cells:
        lines.append("# New cells")
    for cell in patch.cells:
        lines.append(f"set inst [patch_create {tcl_word(cell['name'])} {cell['master']}]")
        for pin, net in cell["pins"].items():
            lines.append(f"patch_connect $inst {tcl_word(pin)} {tcl_word(net)}")
    if patch.flops:
        lines += ["", "# New flops",
                  "# Clock, reset and scan enable come from the reference flop, and each new",
                  "# flop goes into the reference's chain just ahead of it."]
    for flop in patch.flops:
        lines.append(f"set inst [patch_create {tcl_word(flop['name'])} {flop['master']}]")
        lines.append(f"set reference [patch_inst {tcl_word(flop['reference'])}]")
        for pin, net in flop["pins"].items():
            lines.append(f"patch_connect $inst {tcl_word(pin)} {tcl_word(net)}")
        for pin in flop["shared"]:
            lines.append(f"patch_share $inst $reference {pin}")
        if flop.get("scan_in"):
            scan_in = flop["scan_in"]
            lines.append(f"patch_share $inst $reference {scan_in}")
            lines.append(f"patch_connect $reference {scan_in} {tcl_word(flop['pins'][flop['scan_out']])}")
    if patch.reconnect:
        lines += ["", "# Moved pins"]
    for move in patch.reconnect:
        lines.append(f"patch_move {tcl_word(move['instance'])} {tcl_word(move['pin'])} "
                     f"{tcl_word(move['old'])} {tcl_word(move['new'])}")
    if patch.removed:
        lines += ["", "# Dead gates"]
    for name in patch.removed:
        lines.append(f"patch_remove {tcl_word(name)}")
    lines += [
        "",
        "# Nets left without pins",
        "foreach net [lsort -unique $patch_nets] {",
        "  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {",
        "    odb::dbNet_destroy $net",
        "  }",
        "}",
        f"puts \"patch: {len(patch.cells)} cells and {len(patch.flops)} flops added, "
        f"{len(patch.reconnect)} pins moved, {len(patch.removed)} cells removed\"",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="flat netlist of the routed start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the cells, SRAMs and partitions; repeat for each file")
    parser.add_argument("--top", help="top module of the new netlist")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--prefix", default="eco_keep_")
    parser.add_argument("--test-endpoint", action="append", default=None,
                        help="glob of endpoints that scan insertion changed (default: scan_out and partition scan_in)")
    parser.add_argument("--width", type=int, default=4096, help="random patterns per simulation")
    parser.add_argument("--seed", default="rxb")
    parser.add_argument("--proof-timeout", type=float, default=120.0, help="seconds per proof")
    parser.add_argument("--prove-all", action="store_true", help="prove every endpoint, not only those near the change")
    parser.add_argument("--tries", type=int, default=4, help="start nets tried for each reused net")
    parser.add_argument("--rounds", type=int, default=40, help="internal substitutions tried before cones are copied")
    arguments = parser.parse_args()
    began = time.time()

    def log(message):
        print(f"eco_patch: {message}", flush=True)

    try:
        return Run(arguments, log, began).run()
    except (PatchError, NetlistError, OSError) as error:
        log(f"FAIL: {error}")
        return 1


class Run:
    def __init__(self, arguments, log, began):
        self.arguments = arguments
        self.log = log
        self.began = began
        self.test_patterns = arguments.test_endpoint or [
            "port:scan_out", "port:scan_out[[]*]", "*/scan_in", "*/scan_in[[]*]"]

    def elapsed(self):
        return f"{time.time() - self.began:.0f} s"

    def is_test(self, key, kind):
        return kind == "scan" or any(fnmatch.fnmatchcase(key, pattern) for pattern in self.test_patterns)

    def canonical(self, value):
        return value ^ self.patterns.mask if value & 1 else value

    # Endpoints whose simulated value differs from the new netlist's
    def differing(self, design, values, endpoints, new_values):
        found = []
        for key, (net, kind, name, pin) in self.new_endpoints.items():
            if self.is_test(key, kind):
                continue
            if key not in endpoints:
                raise PatchError(f"endpoint {key} of the new netlist has no pin in the {design.label} netlist")
            current_net = endpoints[key][0]
            if net is None and current_net is None:
                continue
            left = new_values[net] if net is not None else None
            right = values[current_net] if current_net is not None else None
            if left is None or right is None or left != right:
                found.append(key)
        return found

    # Nets of the new netlist with no equal signature in the design, inside the
    # cones of the differing endpoints or behind the new flops, mark where the
    # change is. Endpoints behind them that simulate equal are proved, since a
    # difference on a rare pattern simulates equal too. Elsewhere the new
    # synthesis may have restructured logic (multipliers) whose proof is out
    # of reach, and simulation alone judges it.
    def near_change(self, design, values, endpoints, differing, extra_nets=()):
        new = self.new
        known = {self.canonical(value) for net, value in values.items() if isinstance(net, str)}
        flop_outputs = [net for name in self.new_registers for pin, net in new.cells[name][1].items()
                        if pin in self.library[new.cells[name][0]].outputs]
        endpoint_of = {(name, pin): key for key, (_, _, name, pin) in endpoints.items()}
        near = set()
        same = set()
        hidden = []
        frontier = set(differing)
        behind_patch = design.fanout_endpoints(list(extra_nets), endpoint_of)
        while frontier:
            seeds = [self.new_endpoints[key][0] for key in frontier if self.new_endpoints[key][0] is not None]
            cone_nets = set(seeds)
            for name in new.fanin_cells(seeds):
                cone_nets.update(new.cells[name][1].values())
            marked = [net for net in cone_nets if net in self.new_values and self.canonical(self.new_values[net]) not in known]
            reached = new.fanout_endpoints(marked + flop_outputs, self.new_endpoint_of) | behind_patch
            behind_patch = set()
            near |= frontier
            frontier = set()
            for key in sorted(reached - near - same):
                if key not in endpoints or self.is_test(key, self.new_endpoints[key][1]):
                    continue
                if endpoints[key][0] is None:
                    continue
                verdict = self.prover.equal(new, self.new_endpoints[key][0], design, endpoints[key][0])
                if verdict == "undecided":
                    raise PatchError(f"proof of endpoint {key} near the change is undecided")
                if verdict == "differ":
                    hidden.append(key)
                    frontier.add(key)
                else:
                    same.add(key)
        return hidden, same

    def state(self, flat, label):
        design = Design(flat, self.library, label, self.names)
        values = design.simulate(self.patterns)
        endpoints = design.endpoints()
        differing = self.differing(design, values, endpoints, self.new_values)
        return design, values, endpoints, differing

    # Internal substitution: a start net x whose loads, moved to a function y of
    # the new netlist, put right the most differing endpoints. For each x the
    # design is simulated with x at 0 and at 1, which gives the patterns on
    # which y must be 1 and 0; y is then looked up among the nets of both.
    def substitutions(self, design, values, endpoints, differing):
        mask = self.patterns.mask
        library = self.library
        targets = {key: self.new_values[self.new_endpoints[key][0]] for key in self.new_endpoints
                   if key in endpoints and self.new_endpoints[key][0] is not None
                   and not self.is_test(key, self.new_endpoints[key][1])}
        endpoint_of = {(name, pin): key for key, (_, _, name, pin) in endpoints.items()}
        differing_set = set(differing)
        seeds = [endpoints[key][0] for key in differing if endpoints[key][0] is not None]
        candidates = set(seeds)
        for name in design.fanin_cells(seeds):
            master, pins = design.cells[name]
            candidates.update(pins[pin] for pin in library[master].inputs if pin in pins)
        found = []
        for net in candidates:
            source = design.driver.get(net)
            if not source or source[0] == "port" or source[0] not in self.start_flat.cells:
                continue
            if source[0] in self.protected or design.kind(source[0]) in ("tie", "macro"):
                continue
            if any(name == "port" for name, _ in design.loads.get(net, ())):
                continue
            if all((name, pin) in endpoint_of for name, pin in design.loads.get(net, ())):
                continue
            cells, nets = design.fanout_cells(net)
            nets.discard(net)
            reached = set()
            for current in nets:
                for name, pin in design.loads.get(current, ()):
                    key = endpoint_of.get((name, pin))
                    if key is not None:
                        reached.add(key)
            if not reached & differing_set:
                continue
            low = design.resimulate(values, net, 0, cells, mask)
            high = design.resimulate(values, net, mask, cells, mask)
            must_high = 0
            must_low = 0
            fixed = 0
            for key in reached:
                target = targets.get(key)
                if target is None:
                    continue
                endpoint_net = endpoints[key][0]
                wrong_low = low.get(endpoint_net, values[endpoint_net]) ^ target
                wrong_high = high.get(endpoint_net, values[endpoint_net]) ^ target
                if wrong_low & wrong_high:
                    continue
                must_high |= wrong_low
                must_low |= wrong_high
                if key in differing_set:
                    fixed += 1
            if fixed < 1 or must_high & must_low:
                continue
            care = must_high | must_low
            if bin(care).count("1") < 64:
                continue
            found.append((-fixed, len(design.loads.get(net, ())), net, must_high, care, nets))
        found.sort(key=lambda item: item[:3])
        return found

    # Functions y for a substitution: a net of either netlist as it is or
    # inverted, or else x combined with one such net z by a two-input gate.
    def functions(self, net, required, care, design_values, forbidden, limit):
        mask = self.patterns.mask
        current = design_values[net]
        wanted = [("net", required, care)]
        if "xor" in self.gates:
            wanted.append(("xor", required ^ current, care))
        if "and" in self.gates and not required & ~current & care:
            wanted.append(("and", required, care & (required | current)))
        if "or" in self.gates and not ~required & current & care & mask:
            wanted.append(("or", required, care & ~(required & current) & mask))
        found = []
        for rank, (gate, value_wanted, care_wanted) in enumerate(wanted):
            if bin(care_wanted).count("1") < 64:
                continue
            for label, values in (("current", design_values), ("new", self.new_values)):
                count = 0
                for other, value in values.items():
                    if not isinstance(other, str) or other in CONSTANTS:
                        continue
                    if label == "current" and (other in forbidden or other == net):
                        continue
                    if (value ^ value_wanted) & care_wanted == 0:
                        inverted = False
                    elif (value ^ mask ^ value_wanted) & care_wanted == 0:
                        inverted = True
                    else:
                        continue
                    found.append((rank, label != "current", inverted, gate, other, label))
                    count += 1
                    if count >= limit:
                        break
        found.sort(key=lambda item: item[:3])
        return [item[2:] for item in found[:limit]]

    def run(self):
        arguments = self.arguments
        log = self.log
        library = read_library(arguments.liberty)
        self.library = library
        log(f"{len(library)} cells read from {len(arguments.liberty)} Liberty files")
        start_flat = read_flat(arguments.start, library)
        new_flat = read_flat(arguments.new, library, arguments.top)
        self.start_flat = start_flat
        log(f"start {start_flat.top}: {len(start_flat.cells)} instances; new {new_flat.top}: "
            f"{len(new_flat.cells)} instances after flattening ({self.elapsed()})")
        for port in sorted(set(new_flat.inputs) ^ set(start_flat.inputs)):
            raise PatchError(f"input port {port} is in only one netlist")
        for port in sorted(set(new_flat.outputs) ^ set(start_flat.outputs)):
            raise PatchError(f"output port {port} is in only one netlist")

        # Registers
        start_names, new_names, renamed = match_registers(start_flat, new_flat, library, log)
        start = Design(start_flat, library, "start", start_names)
        new = Design(new_flat, library, "new", new_names)
        self.new = new
        self.new_registers = sorted(name for name, key in new_names.items() if key.startswith("new:"))
        start_only = sorted(name for name, key in start_names.items() if key.startswith("start:"))
        log(f"{len(self.new_registers)} registers only in the new netlist: {self.new_registers}")
        for name in self.new_registers:
            if library[new.cells[name][0]].kind != "flop":
                raise PatchError(f"new register {name} is a {library[new.cells[name][0]].kind}; "
                                 "only new flops are supported")

        # Signatures
        self.patterns = Patterns(arguments.seed, arguments.width)
        patterns = self.patterns
        start_values = start.simulate(patterns)
        self.new_values = new.simulate(patterns)
        self.new_endpoints = new.endpoints()
        self.new_endpoint_of = {(name, pin): key for key, (_, _, name, pin) in self.new_endpoints.items()}
        start_endpoints = start.endpoints()
        log(f"simulated {patterns.width} patterns ({self.elapsed()})")

        # Start-only cells are allowed only as scan cells, whose outputs reach test endpoints alone.
        start_endpoint_of = {(name, pin): key for key, (_, _, name, pin) in start_endpoints.items()}
        for name in start_only:
            master, pins = start.cells[name]
            outputs = [pins[pin] for pin in library[master].outputs if pin in pins]
            reached = start.fanout_endpoints(outputs, start_endpoint_of)
            functional = [key for key in reached if not self.is_test(key, start_endpoints[key][1])]
            if functional:
                raise PatchError(f"start register {name} has no counterpart in the new netlist and reaches "
                                 f"{len(functional)} functional endpoints, e.g. {sorted(functional)[:3]}")
        log(f"{len(start_only)} start-only sequential cells reach scan endpoints alone (lockup latches)")

        self.prover = Prover(arguments.proof_timeout)
        patch = Patch(arguments.prefix)
        self.gates = {}
        for gate, table in (("and", (0, 0, 0, 1)), ("or", (0, 1, 1, 1)), ("xor", (0, 1, 1, 0))):
            masters = sorted(name for name, cell in library.items() if binary(cell) == table)
            if masters:
                self.gates[gate] = sorted(masters, key=lambda name: (not name.endswith("_1"), name))[0]
        inverters = [name for name, cell in library.items() if unary(cell) == "inverter"]
        inverter = sorted(inverters, key=lambda name: (not name.endswith("_1"), name))[0] if inverters else None
        clock_nets = [net for net, kind, _, _ in start_endpoints.values() if kind == "clock" and net]
        self.protected = start.fanin_cells(clock_nets)

        # New flops, with their D pins left open until the end
        mapping = Counter()
        for name, key in new_names.items():
            if not key.startswith("new:") and library[new.cells[name][0]].kind == "flop":
                mapping[(new.cells[name][0], start.cells[key][0])] += 1
        flop_masters = {}
        for (new_master, start_master), _ in mapping.most_common():
            flop_masters.setdefault(new_master, start_master)
        start_to_new = {key: name for name, key in new_names.items() if key in start.cells}
        flop_outputs = {}
        for name in self.new_registers:
            master, pins = new.cells[name]
            outputs = {}
            for pin in library[master].outputs:
                if pin in pins:
                    outputs[pin] = patch.net()
                    flop_outputs[pins[pin]] = outputs[pin]
            if not outputs:
                raise PatchError(f"new flop {name} drives nothing")
            start_master = scan_master(master, flop_masters, library)
            scan_cell = library[start_master]
            reference = choose_reference(name, start_master, new, start, self.new_values, start_values, library,
                                         start_to_new)
            reference_pins = start.cells[reference][1]
            shared = {pin: reference_pins[pin] for pin in sorted(scan_cell.clock_pins | scan_cell.async_pins)}
            scan_in = None
            for pin, role in sorted(scan_cell.roles.items()):
                if role == "scan_enable":
                    shared[pin] = reference_pins[pin]
                elif role == "scan_in" and pin in reference_pins:
                    scan_in = pin
            patch.flops.append({
                "name": name, "master": start_master, "new_master": master, "pins": outputs,
                "reference": reference, "shared": shared, "scan_in": scan_in,
                "scan_out": "Q" if "Q" in outputs else sorted(outputs)[0],
                "clock_loads": {pin: len(start.loads.get(net, ())) + 1 for pin, net in shared.items()},
            })
        self.names = dict(start_names)
        for flop in patch.flops:
            self.names[flop["name"]] = new_names[flop["name"]]

        # Rounds of internal substitution
        current_flat = apply(start_flat, patch)
        design, values, endpoints, differing = self.state(current_flat, "round0")
        simulated = differing
        hidden, near_same = self.near_change(design, values, endpoints, differing)
        differing = sorted(set(differing) | set(hidden))
        first_changed = [key for key in differing if not self.new_endpoints[key][2] in self.new_registers]
        log(f"endpoints: {len(first_changed)} changed ({len(hidden)} of them only on patterns that simulation "
            f"missed), {len(differing) - len(first_changed)} on new flops, {len(near_same)} near the change proved equal "
            f"({self.elapsed()})")
        rejected = set()
        substituted = []
        for round_number in range(1, arguments.rounds + 1):
            options = [option for option in self.substitutions(design, values, endpoints, differing)
                       if option[2] not in rejected]
            accepted = False
            for fixed, _, net, required, care, tfo_nets in options[:6]:
                for inverted, gate, function_net, label in self.functions(net, required, care, values, tfo_nets, 3):
                    saved = patch.snapshot()
                    builder = Builder(design, new, values, self.new_values, patterns.mask, self.prover, patch,
                                      arguments.tries, inverter, forbidden=tfo_nets)
                    builder.flop_outputs = flop_outputs
                    try:
                        target = builder.realize(function_net, net) if label == "new" else function_net
                        if inverted:
                            target = builder.invert(target)
                        if gate != "net":
                            output = patch.net()
                            patch.cells.append({"name": patch.cell_name(), "master": self.gates[gate],
                                                "pins": {"A": net, "B": target, "X": output},
                                                "copy_of": f"{gate} of {net}"})
                            target = output
                    except PatchError:
                        patch.restore(saved)
                        continue
                    for name, pin in list(design.loads.get(net, ())):
                        if name == "port" or design.kind(name) == "physical":
                            continue
                        if design.library[design.cells[name][0]].endpoint_kind(pin) == "scan":
                            continue
                        patch.move(name, pin, net, target)
                    try:
                        trial_flat = apply(start_flat, patch)
                        trial = self.state(trial_flat, f"round{round_number}")
                    except PatchError as error:
                        log(f"round {round_number}: {net} not moved ({error})")
                        patch.restore(saved)
                        continue
                    # A substitution must put right more endpoints than the cells it costs
                    # would, copied one cone an endpoint.
                    cost = len(patch.cells) - len(json.loads(saved)[0])
                    gain = len(simulated) - len(trial[3])
                    if set(trial[3]) <= set(differing) and gain >= 1 and cost <= 2 * gain + 4:
                        how = "" if gate == "net" else f"{gate} of it and "
                        log(f"round {round_number}: loads of {net} moved to {how}{'the inverse of ' if inverted else ''}"
                            f"{label} net {function_net}; {len(simulated)} -> {len(trial[3])} endpoints differ "
                            f"({self.elapsed()})")
                        substituted.append(net)
                        current_flat = trial_flat
                        design, values, endpoints, differing = trial
                        simulated = differing
                        hidden, _ = self.near_change(design, values, endpoints, differing, [target])
                        differing = sorted(set(differing) | set(hidden))
                        accepted = True
                        break
                    patch.restore(saved)
                if accepted:
                    break
                rejected.add(net)
            if not accepted or not differing:
                break

        # Cones of the endpoints that still differ
        builder = Builder(design, new, values, self.new_values, patterns.mask, self.prover, patch,
                          arguments.tries, inverter)
        builder.flop_outputs = flop_outputs
        for key in differing:
            net, _, name, pin = self.new_endpoints[key]
            if name == "port":
                raise PatchError(f"output port {pin} changed; moving a port is not supported")
            if net is None:
                raise PatchError(f"endpoint {key} is unconnected in the new netlist but not in the start")
            target = builder.realize(net, self.names.get(name, name))
            current_net, _, current_name, current_pin = endpoints[key]
            patch.move(current_name, current_pin, current_net, target)
        log(f"{len(differing)} endpoint cones copied; patch has {len(patch.cells)} cells "
            f"({self.elapsed()})")

        # Dead gates, then patch cells that nothing reads
        while True:
            final_flat = apply(start_flat, patch)
            final = Design(final_flat, library, "final", self.names)
            dead = [cell for cell in patch.cells
                    if not any(final.loads.get(net) for pin, net in cell["pins"].items()
                               if pin in library[cell["master"]].outputs)]
            if not dead:
                break
            names = {cell["name"] for cell in dead}
            patch.cells = [cell for cell in patch.cells if cell["name"] not in names]
        removed = []
        alive = {net for net in start.loads if start.loads[net]}
        changed_nets = {move["old"] for move in patch.reconnect}
        stack = sorted(changed_nets)
        loads = {net: len(final.loads.get(net, ())) for net in final.loads}
        gone = set()
        while stack:
            net = stack.pop()
            if loads.get(net, 0) > 0 or net not in alive:
                continue
            source = start.driver.get(net)
            if not source or source[0] == "port" or source[0] in gone or source[0] in self.protected:
                continue
            name = source[0]
            master, pins = start.cells[name]
            if library[master].kind not in ("comb", "tie"):
                continue
            if any(loads.get(pins[pin], 0) > 0 for pin in library[master].outputs if pin in pins):
                continue
            gone.add(name)
            removed.append(name)
            for pin in library[master].inputs:
                if pin in pins and pins[pin] not in CONSTANTS:
                    loads[pins[pin]] = loads.get(pins[pin], 0) - 1
                    stack.append(pins[pin])
        patch.removed = removed
        used_nets = {net for cell in patch.cells for net in cell["pins"].values()}
        used_nets |= {net for flop in patch.flops for net in flop["pins"].values()}
        used_nets |= {move["new"] for move in patch.reconnect}
        patch.new_nets = [net for net in patch.new_nets if net in used_nets]
        patch.reused = {net for net in patch.reused if net in used_nets}
        removed_nets = set()
        for name in removed:
            master, pins = start.cells[name]
            removed_nets.update(pins[pin] for pin in library[master].outputs if pin in pins)
        orphans = sorted(name for name, (master, pins) in start.cells.items()
                         if library[master].kind == "physical" and any(net in removed_nets for net in pins.values()))

        # Self-check on the patched start, with patterns of its own
        patched_flat = apply(start_flat, patch)
        patched = Design(patched_flat, library, "patched", self.names)
        for cell in patch.cells + patch.flops:
            master, pins = patched.cells[cell["name"]]
            for pin in library[master].inputs:
                net = pins.get(pin)
                if net is None or (net not in CONSTANTS and net not in patched.driver):
                    raise PatchError(f"patched: {cell['name']}/{pin} is floating")
        for net, net_loads in patched.loads.items():
            if net not in patched.driver and net not in CONSTANTS and net in start.driver:
                raise PatchError(f"patched: net {net} lost its driver but keeps {len(net_loads)} loads")
        check_patterns = Patterns(arguments.seed + ":check", arguments.width)
        patched_values = patched.simulate(check_patterns)
        check_values = new.simulate(check_patterns)
        patched_endpoints = patched.endpoints()
        mismatched = self.differing(patched, patched_values, patched_endpoints, check_values)
        if mismatched:
            raise PatchError(f"self-check: {len(mismatched)} endpoints differ in simulation, e.g. {mismatched[:5]}")
        log(f"self-check: every functional endpoint equal in simulation ({check_patterns.width} new patterns)")

        # Proofs: changed endpoints, those on new flops, every endpoint behind a
        # patch cell or a moved pin, and every endpoint near the change
        patched_endpoint_of = {(name, pin): key for key, (_, _, name, pin) in patched_endpoints.items()}
        touched = [net for cell in patch.cells for pin, net in cell["pins"].items()
                   if pin in library[cell["master"]].outputs]
        touched += [net for flop in patch.flops for net in flop["pins"].values()]
        touched += [move["new"] for move in patch.reconnect]
        prove = set(first_changed) | set(differing)
        for flop in patch.flops:
            for pin in library[flop["master"]].inputs:
                prove.add(f"{self.names[flop['name']]}/{pin}")
        prove |= patched.fanout_endpoints(touched, patched_endpoint_of)
        prove |= near_same
        if arguments.prove_all:
            prove |= set(self.new_endpoints)
        prove = sorted(key for key in prove if key in self.new_endpoints
                       and not self.is_test(key, self.new_endpoints[key][1]))
        failures = []
        for key in prove:
            verdict = self.prover.equal(new, self.new_endpoints[key][0], patched, patched_endpoints[key][0])
            if verdict != "proved":
                failures.append(f"{key}: {verdict}")
        if failures:
            raise PatchError(f"self-check: {len(failures)} endpoint proofs failed, e.g. {failures[:5]}")
        proved = len(prove)
        log(f"self-check: {proved} endpoints proved equal ({self.elapsed()})")

        # Outputs
        added_masters = Counter(cell["master"] for cell in patch.cells)
        removed_masters = Counter(start.cells[name][0] for name in patch.removed)
        summary = {
            "endpoints_changed": len(first_changed),
            "endpoints_on_new_flops": sum(1 for key in self.new_endpoints
                                          if self.new_endpoints[key][2] in self.new_registers
                                          and not self.is_test(key, self.new_endpoints[key][1])),
            "internal_substitutions": substituted,
            "cells_added": dict(sorted(added_masters.items())),
            "flops_added": [flop["name"] for flop in patch.flops],
            "cells_removed": dict(sorted(removed_masters.items())),
            "reconnections": len(patch.reconnect),
            "nets_reused": len(patch.reused),
            "registers_renamed": [{"start": old, "new": name} for old, name in renamed],
            "endpoints_proved": proved,
            "proofs": dict(self.prover.counts),
            "physical_cells_on_removed_nets": orphans,
        }
        result = {
            "start": arguments.start,
            "new": arguments.new,
            "cells": patch.cells,
            "flops": patch.flops,
            "nets": patch.new_nets,
            "reconnect": patch.reconnect,
            "removed": patch.removed,
            "changed_endpoints": first_changed,
            "summary": summary,
        }
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
        write_tcl(arguments.tcl, patch)

        for master, count in sorted(added_masters.items()):
            log(f"  added {count} x {master}")
        for flop in patch.flops:
            shared = ", ".join(f"{pin} {net}" for pin, net in flop["shared"].items())
            log(f"  new flop {flop['name']} ({flop['master']}) takes {shared} from {flop['reference']}"
                f"{', scan in ahead of it' if flop['scan_in'] else ''}")
        for master, count in sorted(removed_masters.items()):
            log(f"  removed {count} x {master}")
        log(f"endpoints changed: {len(first_changed)}; pins moved: {len(patch.reconnect)}; start nets reused: "
            f"{len(patch.reused)}; cells added: {len(patch.cells)} plus {len(patch.flops)} flops; "
            f"removed: {len(patch.removed)}")
        if orphans:
            log(f"{len(orphans)} physical cells stay on removed nets: {orphans[:5]}")
        counts = self.prover.counts
        if counts["undecided"]:
            log(f"{counts['undecided']} proofs of a reused net were undecided, and those cones were copied instead")
        log(f"PASS: {proved} endpoints proved, {counts['proved']} proofs in all ({self.elapsed()})")
        return 0


if __name__ == "__main__":
    sys.exit(main())
