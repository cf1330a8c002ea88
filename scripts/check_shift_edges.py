#!/usr/bin/env python3
"""Holds the staggered shift edges of the scan groups at least 6 ns apart at their flops.

At the top every ordered pair of groups is taken, from the latest arrival of
one group's edge to the earliest arrival of the other group's next edge. A
partition alone has one group, so there only its own arrival spread is held to
the 2 ns that the tester's 8 ns edge spacing leaves.
"""

import argparse
import re
import sys

MIN_SEPARATION_NS = 6.0
EDGE_SPACING_NS = 8.0
MAX_SPREAD_NS = EDGE_SPACING_NS - MIN_SEPARATION_NS
CORNERS = ("slow", "typ", "fast")

# Shift groups in shift order, each with the part of the netlist that it clocks
GROUPS = {
    "rxb_top": {
        "scan_clk_top": "own",
        "scan_clk_p0": "u_demod0",
        "scan_clk_p1": "u_demod1",
        "scan_clk_p2": "u_demod2",
        "scan_clk_p3": "u_demod3",
    },
    "rxb_demod": {"clk": "own"},
}

NUMBER = r"(-?\d+(?:\.\d+)?(?:e-?\d+)?)"
LINES = [
    ("level", re.compile(r"level (\w+)$")),
    ("corner", re.compile(r"corner (\w+)$")),
    ("period", re.compile(rf"period {NUMBER}$")),
    ("spef_warnings", re.compile(r"spef_warnings (\d+)$")),
    ("unannotated", re.compile(r"unannotated (\d+)$")),
    ("group", re.compile(rf"group (\S+) edge {NUMBER} flops (\d+)(?: early {NUMBER} late {NUMBER})?$")),
    ("region", re.compile(r"region (\S+) (\S+) (\d+)$")),
    ("extreme", re.compile(r"extreme (\S+) (early|late) (\S+)$")),
    ("unclocked", re.compile(r"unclocked (\d+)$")),
    ("shared", re.compile(r"shared (\d+)$")),
    ("end", re.compile(r"end$")),
]


class Group:
    def __init__(self, name, edge, flops, early, late):
        self.name = name
        self.edge = edge
        self.flops = flops
        self.early = early
        self.late = late
        self.regions = {}
        self.pins = {}


def read_report(path):
    """Fields of one report; any line that is not understood stops the check."""
    report = {"groups": {}, "path": path}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        for key, pattern in LINES:
            found = pattern.match(line)
            if found:
                break
        else:
            raise SystemExit(f"FAIL: {path}:{number}: unparsed line {line!r}")
        if key in ("level", "corner"):
            report[key] = found.group(1)
        elif key == "period":
            report[key] = float(found.group(1))
        elif key in ("spef_warnings", "unannotated", "unclocked", "shared"):
            report[key] = int(found.group(1))
        elif key == "group":
            name, edge, flops, early, late = found.groups()
            if int(flops) and early is None:
                raise SystemExit(f"FAIL: {path}:{number}: group {name} has flops but no arrivals")
            report["groups"][name] = Group(name, float(edge), int(flops),
                                           float(early) if early else None, float(late) if late else None)
        elif key == "end":
            report["end"] = True
        elif found.group(1) not in report["groups"]:
            raise SystemExit(f"FAIL: {path}:{number}: {key} line before its group line")
        elif key == "region":
            report["groups"][found.group(1)].regions[found.group(2)] = int(found.group(3))
        elif key == "extreme":
            report["groups"][found.group(1)].pins[found.group(2)] = found.group(3)
    missing = [key for key, _ in LINES if key not in ("group", "region", "extreme") and key not in report]
    if missing:
        raise SystemExit(f"FAIL: {path}: no {', '.join(missing)} line (a truncated report?)")
    return report


def check_groups(report, faults):
    """Every expected group is there, reaches only its own part, and no flop is left out."""
    level, corner = report["level"], report["corner"]
    expected = GROUPS[level]
    groups = report["groups"]
    for name in sorted(set(expected) - set(groups)):
        faults.append(f"{corner}: no clock {name}")
    for name in sorted(set(groups) - set(expected)):
        faults.append(f"{corner}: clock {name} is no shift group of {level}")
    for name, region in expected.items():
        group = groups.get(name)
        if group is None:
            continue
        if not group.flops:
            faults.append(f"{corner}: {name} reaches no flop")
        for other, count in sorted(group.regions.items()):
            if other != region:
                faults.append(f"{corner}: {name} reaches {count} flops in {other}, outside its group {region}")
    if report["unclocked"]:
        faults.append(f"{corner}: {report['unclocked']} flops get no shift clock")
    if report["shared"]:
        faults.append(f"{corner}: {report['shared']} flops get more than one shift clock")
    if report["spef_warnings"] or report["unannotated"]:
        faults.append(f"{corner}: parasitics incomplete ({report['spef_warnings']} SPEF warnings, "
                      f"{report['unannotated']} loaded nets without parasitics)")


def check_separation(report, faults):
    """Separation from each group's late edge to every other group's next early edge."""
    period = report["period"]
    groups = [group for group in report["groups"].values() if group.flops]
    rows = []
    for first in groups:
        for second in groups:
            if first is second:
                continue
            spacing = (second.edge - first.edge) % period
            separation = spacing + second.early - first.late
            rows.append((separation, first, second, spacing))
    for separation, first, second, spacing in sorted(rows, key=lambda row: (row[1].edge, row[3])):
        verdict = "ok" if separation >= MIN_SEPARATION_NS else "MISS"
        print(f"  {first.name:>13} -> {second.name:<13} spacing {spacing:6.3f}  late {first.late:7.3f}  "
              f"early {second.early:7.3f}  separation {separation:7.3f} ns  {verdict}")
        if separation < MIN_SEPARATION_NS:
            faults.append(f"{report['corner']}: {first.name} to {second.name} separated by {separation:.3f} ns "
                          f"(latest {first.pins.get('late')}, earliest {second.pins.get('early')})")
    return min((row[0] for row in rows), default=None)


def check_spread(report, faults):
    """A lone group's spread of arrival at its flops."""
    for group in report["groups"].values():
        if not group.flops:
            continue
        spread = group.late - group.early
        verdict = "ok" if spread <= MAX_SPREAD_NS else "MISS"
        print(f"  {group.name}: {group.flops} flops, arrival {group.early:.3f} to {group.late:.3f} ns, "
              f"spread {spread:.3f} ns  {verdict}")
        if spread > MAX_SPREAD_NS:
            faults.append(f"{report['corner']}: {group.name} spreads {spread:.3f} ns over its flops "
                          f"({group.pins.get('early')} to {group.pins.get('late')}), over {MAX_SPREAD_NS} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="reports of flow/sta/shift_edges.tcl, one for each corner")
    arguments = parser.parse_args()

    reports = [read_report(path) for path in arguments.reports]
    levels = {report["level"] for report in reports}
    if len(levels) != 1 or not levels <= set(GROUPS):
        raise SystemExit(f"FAIL: reports of level {sorted(levels)}, expected one of {sorted(GROUPS)}")
    level = levels.pop()
    corners = [report["corner"] for report in reports]
    faults = []
    for corner in CORNERS:
        if corners.count(corner) != 1:
            faults.append(f"{corners.count(corner)} reports of corner {corner}, expected one")

    for report in reports:
        print(f"{level} at {report['corner']}:")
        check_groups(report, faults)
        if level == "rxb_top":
            least = check_separation(report, faults)
            if least is not None:
                print(f"  least separation {least:.3f} ns (limit {MIN_SEPARATION_NS} ns)")
        else:
            check_spread(report, faults)

    for fault in faults:
        print(f"FAIL {level}: {fault}")
    print("SHIFT EDGES FAIL" if faults else "SHIFT EDGES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
