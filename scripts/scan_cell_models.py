#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, generated from their Liberty."""

import argparse
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse(items, position=0):
    """Returns the groups and attributes of one Liberty scope as a list of
    (kind, name, arguments, body) tuples."""
    entries = []
    while position < len(items):
        word = items[position]
        if word == "}":
            return entries, position + 1
        name = word
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            entries.append(("attribute", name, value.strip('"'), None))
            continue
        arguments = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                arguments.append(items[position].strip('"'))
            position += 1
        position += 1
        if position < len(items) and items[position] == "{":
            body, position = parse(items, position + 1)
            entries.append(("group", name, arguments, body))
        else:
            if position < len(items) and items[position] == ";":
                position += 1
            entries.append(("complex", name, arguments, None))
    return entries, position


def attribute(body, name):
    for kind, key, value, _ in body:
        if kind == "attribute" and key == name:
            return value
    return None


def groups(body, name):
    return [(arguments, inner) for kind, key, arguments, inner in body if kind == "group" and key == name]


# Liberty expressions: ! and ' invert, * & and a blank are AND, + | are OR, ^ is XOR.
def expression(text):
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return parts[position] if position < len(parts) else None

    def take():
        nonlocal position
        position += 1
        return parts[position - 1]

    def primary():
        word = take()
        if word == "!":
            value = f"~{primary()}"
        elif word == "(":
            value = f"({disjunction()})"
            take()
        elif word in ("0", "1"):
            value = f"1'b{word}"
        else:
            value = word
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        value = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {primary()}"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"{value} ^ {conjunction()}"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {exclusive()}"
        return value

    result = disjunction()
    if position != len(parts):
        raise ValueError(f"cannot read Liberty expression {text!r}")
    return result


def state_rows(table):
    rows = []
    for row in table.split(","):
        fields = row.split(":")
        if len(fields) == 3:
            rows.append((fields[0].split(), fields[2].strip()))
    return rows


def model(name, body):
    inputs = []
    outputs = []
    functions = {}
    tristates = {}
    for arguments, pin in groups(body, "pin"):
        direction = attribute(pin, "direction")
        if direction == "input":
            inputs.append(arguments[0])
        elif direction in ("output", "inout"):
            outputs.append(arguments[0])
            function = attribute(pin, "function") or attribute(pin, "state_function")
            if function:
                functions[arguments[0]] = function
            if attribute(pin, "three_state"):
                tristates[arguments[0]] = attribute(pin, "three_state")
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    for arguments, flop in groups(body, "ff"):
        state, inverse = arguments
        clock = expression(attribute(flop, "clocked_on"))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire {state}_clock = {clock};")
        events = [f"posedge {state}_clock"]
        branches = []
        clear = attribute(flop, "clear")
        preset = attribute(flop, "preset")
        if clear:
            lines.append(f"  wire {state}_clear = {expression(clear)};")
            events.append(f"posedge {state}_clear")
            branches.append(f"if ({state}_clear) {state} <= 1'b0;")
        if preset:
            lines.append(f"  wire {state}_preset = {expression(preset)};")
            events.append(f"posedge {state}_preset")
            branches.append(f"if ({state}_preset) {state} <= 1'b1;")
        branches.append(f"{state} <= {expression(attribute(flop, 'next_state'))};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))

    for arguments, latch in groups(body, "latch"):
        state, inverse = arguments
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        branches = []
        clear = attribute(latch, "clear")
        if clear:
            branches.append(f"if ({expression(clear)}) {state} = 1'b0;")
        branches.append(f"if ({expression(attribute(latch, 'enable'))}) {state} = {expression(attribute(latch, 'data_in'))};")
        lines.append("  always_latch")
        lines.append("    " + "\n    else ".join(branches))

    # A statetable row that ends in N holds the node, and every other row sets it.
    for arguments, table in groups(body, "statetable"):
        names = arguments[0].split()
        node = arguments[1]
        lines.append(f"  reg {node};")
        branches = []
        for values, result in state_rows(attribute(table, "table")):
            if result not in ("L", "H"):
                continue
            terms = [f"{'~' if value == 'L' else ''}{pin}" for pin, value in zip(names, values) if value in ("L", "H")]
            condition = " & ".join(terms) if terms else "1'b1"
            branches.append(f"if ({condition}) {node} = 1'b{1 if result == 'H' else 0};")
        lines.append("  always_latch")
        lines.append("    " + "\n    else ".join(branches))

    for pin in outputs:
        if pin not in functions:
            continue
        value = expression(functions[pin])
        if pin in tristates:
            value = f"({expression(tristates[pin])}) ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.liberty) as handle:
        items = tokens(handle.read())
    scope, _ = parse(items)
    library = scope[0][3]
    models = [model(cell_arguments[0], body) for cell_arguments, body in groups(library, "cell")]
    with open(arguments.output, "w") as handle:
        handle.write("// Generated from " + arguments.liberty.split("/")[-1] + "\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"{len(models)} cell models written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
