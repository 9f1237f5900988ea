#!/usr/bin/env python3
"""Fit the clock wires' capacitance and resistance per layer from an extraction.

Usage: clock_wire_rc.py PREFIX SPEF

PREFIX names the node and sink tables of scripts/clock_groups.tcl for a
routed database (the routed length on each layer per clock net), SPEF the
extraction of that database at one corner. For every clock net driven by a
tree node, the net's total capacitance and the sum of its resistors are
fitted by least squares to its length on met1 and met2 together, on met3
and on met4, plus a term per load pin (pin capacitance for the capacitance,
via and pin-access resistance for the resistance). Prints the fitted
figures per micron, with the residual spread, and the share of length on
each layer. Nets that drive registers, macros or clock gates (the
router's and the estimate's leaf nets, which take the signal wires'
figures) and the nets above them are fitted apart.
"""
import csv
import sys

import numpy


def read_spef(path, wanted):
    """Return {net: (total capacitance pF, resistance sum ohm)} for wanted nets."""
    names = {}
    result = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, key).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    result[current] = [float(total), 0.0]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
                continue
            if line.startswith("*END"):
                current = None
                section = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) == 4:
                    result[current][1] += float(fields[3])
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rows = []
    with open(sys.argv[1] + ".nodes.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append(row)
    leaf_drivers = set()
    with open(sys.argv[1] + ".sinks.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            leaf_drivers.add(row["driver"].replace("\\", ""))
    for row in rows:
        if "sdlclkp" in row["master"]:
            leaf_drivers.add(row["driver"].replace("\\", ""))
    if not rows or "net" not in rows[0]:
        sys.exit("clock_wire_rc: FAIL the node table has no net column")
    wanted = {row["net"].replace("\\", ""): row for row in rows}
    extracted = read_spef(sys.argv[2], wanted)
    if len(extracted) < 0.9 * len(wanted):
        sys.exit(f"clock_wire_rc: FAIL only {len(extracted)} of {len(wanted)} clock nets found in the extraction")
    print(f"clock_wire_rc: {len(extracted)} of {len(wanted)} clock nets found in the extraction")
    for kind in ("leaf", "upper"):
        lengths = []
        capacitance = []
        resistance = []
        totals = numpy.zeros(3)
        for net, (cap, res) in extracted.items():
            row = wanted[net]
            if (row["node"].replace("\\", "") in leaf_drivers) != (kind == "leaf"):
                continue
            low = float(row["met1"]) + float(row["met2"])
            met3 = float(row["met3"])
            met4 = float(row["met4"])
            if low + met3 + met4 < 20:
                continue
            lengths.append([low, met3, met4, float(row["loads"]), 1.0])
            capacitance.append(cap * 1000.0)
            resistance.append(res)
            totals += [low, met3, met4]
        if len(lengths) < 20:
            sys.exit(f"clock_wire_rc: FAIL only {len(lengths)} {kind} nets to fit")
        matrix = numpy.array(lengths)
        share = totals / totals.sum()
        print(f"clock_wire_rc: {kind} nets: {len(lengths)} of 20 um or more, {totals.sum():.0f} um, "
              f"share met1+met2 {share[0]:.3f}, met3 {share[1]:.3f}, met4 {share[2]:.3f}")
        for label, values, unit in (("capacitance", capacitance, "fF"), ("resistance", resistance, "ohm")):
            target = numpy.array(values)
            fit, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
            residual = target - matrix @ fit
            spread = numpy.sqrt(numpy.mean(residual ** 2))
            print(f"clock_wire_rc:   {label} per um: met1+met2 {fit[0]:.5f}, met3 {fit[1]:.5f}, met4 {fit[2]:.5f} {unit}; "
                  f"per load {fit[3]:.4f}, constant {fit[4]:.4f}; rms residual {spread:.3f} {unit} "
                  f"against a mean of {target.mean():.3f}")


if __name__ == "__main__":
    main()
