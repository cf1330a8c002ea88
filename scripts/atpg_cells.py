#!/usr/bin/env python3
"""Cell table for the fault simulator, written from Liberty files."""

import argparse
import sys

from scan_cell_models import attribute, expression, groups, parse, state_rows, tokens

ROLES = {
    "test_scan_in": "scan_in",
    "test_scan_enable": "scan_enable",
}


def pin_roles(body):
    roles = {}
    for _, test_cell in groups(body, "test_cell"):
        for arguments, pin in groups(test_cell, "pin"):
            role = ROLES.get(attribute(pin, "signal_type"))
            if role:
                roles[arguments[0]] = role
    return roles


# Bus pins of a macro keep their bus name, and the netlist gives the width.
def macro_pins(body):
    pins = []
    for kind in ("pin", "bus"):
        for arguments, pin in groups(body, kind):
            direction = attribute(pin, "direction")
            if direction in ("input", "output", "inout"):
                pins.append((arguments[0], direction))
    return pins


# The latch of a clock gate follows its enable pins while the clock is low.
def gate_enable(names, table, clock):
    terms = []
    for values, result in state_rows(table):
        conditions = dict(zip(names, values))
        if conditions.get(clock) != "L" or result != "H":
            continue
        literals = [f"{'~' if value == 'L' else ''}{pin}" for pin, value in conditions.items()
                    if pin != clock and value in ("L", "H")]
        terms.append("(" + (" & ".join(literals) or "1'b1") + ")")
    return " | ".join(terms) or "1'b0"


def state_outputs(name, outputs, functions, state, inverse):
    lines = []
    for pin in outputs:
        function = functions.get(pin, "").strip()
        if function not in (state, inverse):
            raise ValueError(f"{name}: output {pin} is {function!r}, not the stored state")
        lines.append(f"state {pin} {'inverse' if function == inverse else 'true'}")
    return lines


def describe(name, body):
    pins = []
    functions = {}
    tristate = False
    for arguments, pin in groups(body, "pin"):
        direction = attribute(pin, "direction")
        if direction not in ("input", "output", "inout"):
            continue
        pins.append((arguments[0], direction))
        function = attribute(pin, "function") or attribute(pin, "state_function")
        if function:
            functions[arguments[0]] = function
        if attribute(pin, "three_state"):
            tristate = True
    inputs = [pin for pin, direction in pins if direction == "input"]
    outputs = [pin for pin, direction in pins if direction != "input"]
    roles = pin_roles(body)
    flops = groups(body, "ff")
    latches = groups(body, "latch")
    tables = groups(body, "statetable")
    lines = []

    if tristate:
        kind = "tristate"
    elif flops:
        kind = "flop"
    elif latches:
        kind = "latch"
    elif tables and attribute(body, "clock_gating_integrated_cell"):
        kind = "gate"
    elif groups(body, "memory") or (inputs and outputs and not functions):
        kind = "macro"
    elif not outputs or not functions:
        kind = "physical"
    elif not inputs:
        kind = "tie"
    else:
        kind = "comb"
    lines.append(f"cell {name} {kind}")

    if kind == "macro":
        for pin, direction in macro_pins(body):
            lines.append(f"pin {pin} {direction}")
        lines.append("end")
        return lines
    for pin, direction in pins:
        role = roles.get(pin, "")
        lines.append(f"pin {pin} {direction} {role}".rstrip())

    if kind == "flop":
        (state, inverse), flop = flops[0]
        lines.append(f"clock {expression(attribute(flop, 'clocked_on'))}")
        lines.append(f"next {expression(attribute(flop, 'next_state'))}")
        for key in ("clear", "preset"):
            if attribute(flop, key):
                lines.append(f"{key} {expression(attribute(flop, key))}")
        lines.extend(state_outputs(name, outputs, functions, state, inverse))
    elif kind == "latch":
        (state, inverse), latch = latches[0]
        lines.append(f"enable {expression(attribute(latch, 'enable'))}")
        lines.append(f"data {expression(attribute(latch, 'data_in'))}")
        if attribute(latch, "clear"):
            lines.append(f"clear {expression(attribute(latch, 'clear'))}")
        lines.extend(state_outputs(name, outputs, functions, state, inverse))
    elif kind == "gate":
        arguments, table = tables[0]
        names = arguments[0].split()
        clock = [arguments[0] for arguments, pin in groups(body, "pin") if attribute(pin, "clock_gate_clock_pin")][0]
        lines.append(f"clock {clock}")
        lines.append(f"enable {gate_enable(names, attribute(table, 'table'), clock)}")
    elif kind in ("comb", "tie"):
        for pin in outputs:
            lines.append(f"function {pin} {expression(functions[pin])}")
    lines.append("end")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    lines = []
    count = 0
    for name in arguments.liberty:
        with open(name) as handle:
            scope, _ = parse(tokens(handle.read()))
        for cell_arguments, body in groups(scope[0][3], "cell"):
            lines.extend(describe(cell_arguments[0], body))
            count += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{count} cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
