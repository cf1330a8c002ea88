#!/usr/bin/env python3
"""Chain report of a patched level: each new flop goes in just ahead of its reference."""

import json
import sys

MAX_LENGTH = 700


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_chains.py START_CHAINS.json INSERTIONS.txt OUT.json")
    start, insertions, out = sys.argv[1:]
    with open(start) as handle:
        report = json.load(handle)
    with open(insertions) as handle:
        lines = [line.split() for line in handle if line.strip()]

    for fields in lines:
        if len(fields) != 2:
            raise SystemExit(f"FAIL: unreadable insertion {' '.join(fields)}")
        flop, reference = fields
        found = False
        for chain in report["chains"]:
            names = [plain(name) for name in chain["flops"]]
            if plain(reference) in names:
                if found:
                    raise SystemExit(f"FAIL: {reference} is in more than one chain")
                position = names.index(plain(reference))
                chain["flops"].insert(position, flop)
                chain["length"] += 1
                if chain["length"] > MAX_LENGTH:
                    raise SystemExit(f"FAIL: chain {chain['index']} grows to {chain['length']} flops")
                found = True
                print(f"{flop} ahead of {reference} in chain {chain['index']}, now {chain['length']} flops")
        if not found:
            raise SystemExit(f"FAIL: reference {reference} is in no chain")
    report["scan_flops"] += len(lines)

    with open(out, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
