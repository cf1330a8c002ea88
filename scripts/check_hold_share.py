#!/usr/bin/env python3
"""Holds the area of the hold-repair buffers under 8% of the standard-cell area of each level.

repair_timing -hold names every buffer it inserts hold<N>, also under a module's
path, and no other step of our flow uses that name. The top's ECO round on the
port budgets names its output delay cells port_hold_delay<N>, and they count
too. Fill and macros are not standard-cell area.
"""

import argparse
import re
import sys

LIMIT = 0.08
HOLD_NAME = re.compile(r"(^|/)(hold|port_hold_delay)\d+$")
HOLD_MASTER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
LINE = {
    "design": re.compile(r"design (\w+)$"),
    "cell": re.compile(r"cell (\S+) (\S+) (\w+) (\d+(?:\.\d+)?)$"),
    "instances": re.compile(r"instances (\d+)$"),
}
NOT_COUNTED = ("CORE_SPACER", "BLOCK")


def read_cells(path):
    """Design name, instance count and (name, master, type, area) of every instance."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL: cannot read {path}: {error.strerror}")
    design, count, cells = None, None, []
    for number, line in enumerate(lines, 1):
        for key, pattern in LINE.items():
            found = pattern.match(line)
            if found:
                break
        else:
            raise SystemExit(f"FAIL: {path}:{number}: unparsed line {line!r}")
        if key == "design":
            design = found.group(1)
        elif key == "cell":
            name, master, kind, area = found.groups()
            cells.append((name, master, kind, float(area)))
        else:
            count = int(found.group(1))
    if design is None or count is None:
        raise SystemExit(f"FAIL: {path}: no design or instances line (a truncated list?)")
    if count != len(cells):
        raise SystemExit(f"FAIL: {path}: {len(cells)} cell lines for {count} instances")
    return design, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+", help="instance lists of flow/sta/cell_areas.tcl, one for each level")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.lists:
        design, cells = read_cells(path)
        faults = []
        total = 0.0
        hold = 0.0
        hold_cells = 0
        masters = {}
        for name, master, kind, area in cells:
            if kind in NOT_COUNTED:
                continue
            total += area
            if not HOLD_NAME.search(name):
                continue
            if not HOLD_MASTER.match(master):
                faults.append(f"{name} is a {master}, not a buffer or delay cell")
            hold += area
            hold_cells += 1
            masters[master] = masters.get(master, 0) + 1
        if not total:
            faults.append("no standard cells")
        share = hold / total if total else 0.0
        mix = ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none"
        print(f"{design}: hold buffers {hold:.1f} um^2 ({hold_cells} cells: {mix}), "
              f"standard cells {total:.1f} um^2, share {100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
        if not hold_cells:
            print(f"note: {design} has no hold buffers, as before the clock tree stage")
        if share >= LIMIT:
            faults.append(f"hold buffers take {100 * share:.2f}% of the standard-cell area")
        for fault in faults:
            print(f"FAIL {design}: {fault}")
        failed = failed or bool(faults)
    print("HOLD SHARE FAIL" if failed else "HOLD SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
