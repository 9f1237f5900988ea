#!/usr/bin/env python3
"""Endpoint classes and their loss"""

import argparse
import csv
import statistics
import sys

FIELDS = ["endpoint", "startpoint", "slack", "launch_unit", "capture_unit", "kind", "data", "launch",
          "capture", "crpr", "clock_to_q", "logic_count", "logic", "repeater_count", "repeaters", "wires",
          "manhattan", "span", "nets"]
KINDS = {"sram", "clock", "repeaters", "distance", "logic"}
NUMBERS = ["slack", "data", "launch", "capture", "crpr", "clock_to_q", "logic", "repeaters", "wires", "manhattan", "span"]
COUNTS = ["logic_count", "repeater_count"]


class ListingError(Exception):
    pass


def read_listing(path):
    print(f"endpoint_classes: reading {path}")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ListingError(f"{path}: {error.strerror}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != ",".join(FIELDS):
        raise ListingError(f"{path}: line 1 is not the listing's header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        values = line.split(",")
        if len(values) != len(FIELDS):
            raise ListingError(f"{path}: line {number} has {len(values)} fields, not {len(FIELDS)}")
        row = dict(zip(FIELDS, values))
        try:
            for field in NUMBERS:
                row[field] = float(row[field])
            for field in COUNTS:
                row[field] = int(row[field])
        except ValueError:
            raise ListingError(f"{path}: line {number} holds a field that is not a number")
        if row["kind"] not in KINDS:
            raise ListingError(f"{path}: line {number} names no known kind ({row['kind']})")
        if not row["endpoint"] or row["endpoint"] in rows:
            raise ListingError(f"{path}: line {number} repeats or lacks its endpoint")
        rows[row["endpoint"]] = row
    if not rows:
        raise ListingError(f"{path}: no endpoints")
    return rows


def class_of(row):
    return (row["launch_unit"], row["capture_unit"], row["kind"])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def summary(rows, margin):
    groups = {}
    for row in rows.values():
        if row["slack"] <= margin:
            groups.setdefault(class_of(row), []).append(row)
    lines = []
    for key, members in sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1])):
        worst = min(members, key=lambda row: row["slack"])
        lines.append([*key, len(members), f"{worst['slack']:.3f}",
                      f"{worst['logic_count']}/{worst['logic']:.2f}", f"{worst['repeater_count']}/{worst['repeaters']:.2f}",
                      f"{worst['wires']:.2f}", f"{worst['launch'] - worst['capture'] - worst['crpr']:.2f}", f"{worst['manhattan']:.0f}"])
    header = ["Launch", "Capture", "Kind", "Endpoints", "Worst", "Logic", "Repeaters", "Wires", "Skew", "Manhattan"]
    return table(header, lines)


def loss(before, after, margin):
    shared = [name for name in before if name in after]
    missing = [name for name in before if name not in after]
    if missing:
        raise ListingError(f"{len(missing)} endpoints of the first listing are not in the second ({missing[0]})")
    groups = {}
    for name in shared:
        if before[name]["slack"] <= margin or after[name]["slack"] <= margin:
            groups.setdefault(class_of(before[name]), []).append(name)
    lines = []
    for key, names in sorted(groups.items(), key=lambda item: min(after[name]["slack"] for name in item[1])):
        drops = sorted(before[name]["slack"] - after[name]["slack"] for name in names)
        lines.append([*key, len(names), f"{min(before[name]['slack'] for name in names):.3f}",
                      f"{min(after[name]['slack'] for name in names):.3f}", f"{drops[-1]:.3f}",
                      f"{statistics.median(drops):.3f}"])
    header = ["Launch", "Capture", "Kind", "Endpoints", "Worst before", "Worst after", "Loss, worst", "Loss, median"]
    return table(header, lines)


def main():
    parser = argparse.ArgumentParser(description="Group setup endpoints by class")
    parser.add_argument("listing")
    parser.add_argument("after", nargs="?", help="a later listing of the same design")
    parser.add_argument("--margin", type=float, default=1.0)
    arguments = parser.parse_args()
    try:
        before = read_listing(arguments.listing)
        print(f"endpoint_classes: {len(before)} endpoints in {arguments.listing}\n")
        print(summary(before, arguments.margin))
        if arguments.after:
            after = read_listing(arguments.after)
            print(f"endpoint_classes: {len(after)} endpoints in {arguments.after}\n")
            print(summary(after, arguments.margin))
            print("\nendpoint_classes: loss per class of the first listing (slack before less slack after)\n")
            print(loss(before, after, arguments.margin))
    except ListingError as error:
        print(f"endpoint_classes: FAIL {error}")
        return 1
    print("endpoint_classes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
