#!/usr/bin/env python3
"""Holds the stitched scan chains of each level to the scan targets."""

import argparse
import json
import re
import sys

CHAINS = 8
MAX_LENGTH = 700
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP_CELL = "sg13g2_dllrq_1"
FIRST_STAGE = re.compile(r"(^|/)stage1\$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def plain(name):
    """Instance name as the netlist writes it, without escapes."""
    return name.replace("\\", "").strip()


def read_netlist(path, module):
    """Cell type and pin nets of every instance in one module of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL: module {module} not found in {path}")
    instances = {}
    ports = {plain(port): plain(net) for port, net in
             re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", match.group(1), re.M)}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for cell, name, body in statement.findall(match.group(1)):
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{plain(pin)}[{position}]"] = bit
            else:
                pins[plain(pin)] = plain(net)
        instances[plain(name)] = (cell, pins)
    return instances, ports


def source_of(net, through):
    """The net behind any buffers and delay cells that repair put on a scan path."""
    seen = set()
    while net in through and net not in seen:
        seen.add(net)
        net = through[net]
    return net


def check_links(report, instances, ports):
    """Every link of every chain, then each channel through the partitions to scan_out."""
    faults = []
    through = {}
    for cell, pins in instances.values():
        if BUFFER.match(cell) and "A" in pins and "X" in pins:
            through[pins["X"]] = pins["A"]
    for port, net in ports.items():
        through[port] = net
    for chain in report["chains"]:
        index = chain["index"]
        source = f"scan_in[{index}]"
        for name in map(plain, chain["flops"]):
            pins = instances.get(name, (None, {}))[1]
            if source_of(pins.get("SCD"), through) != source:
                return faults + [f"chain {index}: {name} SCD is on {pins.get('SCD')!r}, not {source!r}"]
            source = pins.get("Q")
        lockup = plain(chain.get("lockup") or "")
        cell, pins = instances.get(lockup, (None, {}))
        if cell != LOCKUP_CELL:
            faults.append(f"chain {index}: lockup {lockup} is {cell}, not {LOCKUP_CELL}")
            continue
        if source_of(pins.get("D"), through) != source:
            faults.append(f"chain {index}: lockup D is on {pins.get('D')!r}, not the last Q {source!r}")
            continue
        source = pins.get("Q")
        for name in report.get("partitions", []):
            pins = instances.get(name, (None, {}))[1]
            if source_of(pins.get(f"scan_in[{index}]"), through) != source:
                faults.append(f"channel {index}: {name} scan_in[{index}] is not driven from {source!r}")
                break
            source = pins.get(f"scan_out[{index}]")
        else:
            if source_of(f"scan_out[{index}]", through) != source:
                faults.append(f"channel {index}: port scan_out[{index}] is not driven from {source!r}")
    return faults


def check_level(report, netlist):
    level = report["level"]
    faults = []
    chains = report["chains"]
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, not {CHAINS}")

    owner = {}
    for chain in chains:
        index = chain["index"]
        flops = [plain(name) for name in chain["flops"]]
        if len(flops) > MAX_LENGTH:
            faults.append(f"chain {index} holds {len(flops)} flops, over {MAX_LENGTH}")
        if not flops:
            faults.append(f"chain {index} is empty")
            continue
        if not chain.get("lockup"):
            faults.append(f"chain {index} ends in no lockup latch")
        if FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {index} ends on synchronizer first stage {flops[-1]}")
        for name in flops:
            if name in owner:
                faults.append(f"{name} is in chains {owner[name]} and {index}")
            owner[name] = index
    if len(owner) != report["scan_flops"]:
        faults.append(f"chains hold {len(owner)} flops of {report['scan_flops']}")

    # Against the netlist: membership, cells and every link of every chain
    if netlist:
        instances, ports = read_netlist(netlist, level)
        scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
        for name in sorted(scan_flops - set(owner))[:5]:
            faults.append(f"scan flop {name} is in no chain")
        for name in sorted(set(owner) - scan_flops)[:5]:
            faults.append(f"{name} is not a scan flop of the netlist")
        faults.extend(check_links(report, instances, ports))
        for chain in chains:
            flops = [plain(name) for name in chain["flops"]]
            for position, name in enumerate(flops[:-1]):
                if FIRST_STAGE.search(name) and name in instances and flops[position + 1] in instances:
                    if instances[flops[position + 1]][1].get("D") != instances[name][1].get("Q"):
                        print(f"note: {level} chain {chain['index']}: {name} is not followed by its own second stage")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="chain reports (JSON) written by the stitching stage")
    parser.add_argument("--netlist", action="append", default=[],
                        help="stitched netlist of a level, matched to its report by module name")
    arguments = parser.parse_args()

    netlists = {}
    for path in arguments.netlist:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"module\s+(\w+)", line)
                if found:
                    netlists[found.group(1)] = path
                    break

    failed = False
    for path in arguments.reports:
        with open(path) as handle:
            report = json.load(handle)
        level = report["level"]
        faults = check_level(report, netlists.get(level))
        lengths = [len(chain["flops"]) for chain in report["chains"]]
        checked = "chains and netlist" if level in netlists else "chains only"
        print(f"{level}: {len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}, "
              f"{sum(lengths)} flops ({checked})")
        for fault in faults:
            print(f"FAIL {level}: {fault}")
        failed = failed or bool(faults)
    print("CHAINS FAIL" if failed else "CHAINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
