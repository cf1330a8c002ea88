#!/usr/bin/env python3
"""Compares the fault counts of a fault coverage report with their expected values."""

import argparse
import re
import sys


def counts(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\S.*?)\s+(\d+)\s+(\d+)\s*$", line)
            if match:
                rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("expected")
    arguments = parser.parse_args()
    found = counts(arguments.report)
    expected = counts(arguments.expected)
    if not expected:
        print(f"ATPG CASE FAIL: {arguments.expected} holds no counts")
        return 1
    wrong = 0
    for label, values in expected.items():
        if found.get(label) != values:
            print(f"{label}: expected {values[0]} and {values[1]}, report has {found.get(label)}")
            wrong += 1
    for label in found:
        if label not in expected:
            print(f"{label}: in the report but not expected")
            wrong += 1
    if wrong:
        print(f"ATPG CASE FAIL: {arguments.report}, {wrong} rows differ")
        return 1
    print(f"ATPG CASE PASS: {arguments.report}, {len(expected)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
