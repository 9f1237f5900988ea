#!/usr/bin/env python3
"""Clock power by part"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

VOLTAGE = 1.8
TYPICAL_LIBRARY = "/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"


def part_of(kind):
    if kind in ("root", "trunk"):
        return "root and trunk"
    if kind in ("node over tops", "repeater and chain to a top", "port 0 branch chain"):
        return "chains above the region tops"
    if kind == "region top":
        return "region tops"
    if kind.startswith("tree level"):
        return "tree levels above level one"
    if kind == "level one":
        return "level-one buffers"
    if kind == "leaf buffer":
        return "leaf buffers"
    if kind == "gate":
        return "clock gates"
    if kind.startswith("pad tree"):
        return "delay buffers, trim after the tree" + (" (region-top offsets)" if "offsets" in kind else f" ({kind[9:]})")
    if kind.startswith("pad grt"):
        return f"delay buffers, trim on global routes ({kind[8:]})"
    return kind


PARTS = ["root and trunk", "chains above the region tops", "region tops", "tree levels above level one",
         "level-one buffers", "leaf buffers", "clock gates",
         "delay buffers, trim after the tree (region-top offsets)", "delay buffers, trim after the tree (pass 1)",
         "delay buffers, trim after the tree (pass 2)", "delay buffers, trim on global routes (pass 1)",
         "delay buffers, trim on global routes (pass 2)", "sinks' clock pins"]


# Read pin capacitances from a Liberty file
# Returns {(cell, pin): (capacitance, rise, fall)} in pF.
def pin_capacitances(path):
    result = {}
    cell = pin = None
    depth = 0
    pin_depth = None
    values = {}
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            pin_depth = depth
            values = {}
        if pin is not None:
            match = re.match(r"\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([0-9.eE+-]+)", line)
            if match and depth == pin_depth + 1:
                values[match.group(1)] = float(match.group(2))
        depth += line.count("{") - line.count("}")
        # Keep the first pin of a name, since a scan cell's test_cell repeats
        # its pins without capacitance
        if pin is not None and depth <= pin_depth:
            capacitance = values.get("capacitance", 0.0)
            result.setdefault((cell, pin), (capacitance, values.get("rise_capacitance", capacitance),
                                            values.get("fall_capacitance", capacitance)))
            pin = None
    return result


# Read the workload's toggle densities (transitions per second) by pin
def densities(path):
    result = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            result[match.group(1).replace("\\", "")] = float(match.group(2))
    return result


# Read each net's wire capacitance from a SPEF without pin capacitance
def wire_capacitances(path, wanted):
    names = {}
    result = {}
    in_map = False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    names[index] = name
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            fields = line.split()
            name = names.get(fields[1], fields[1].replace("\\", ""))
            if name in wanted:
                result[name] = float(fields[2])
    return result


def listing(build, tree, kinds):
    build = Path(build)
    power = build / "signoff/ouzel_bdp/power"
    print("clock_power_parts: reading the power run")
    clock_cells = set()
    for line in open(power / "clocks.log"):
        if line.startswith("GROUP clock "):
            clock_cells.add(line[len("GROUP clock "):].strip())
    instances = {}
    with open(power / "instances.tsv", newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            instances[row["instance"]] = row
    capacitances = pin_capacitances(TYPICAL_LIBRARY)
    capacitances.update(pin_capacitances(power / "macro0.lib"))
    activity = densities(build / "signoff/ouzel_bdp/activity/activity.tcl")
    nets = {row["net"]: name for name, row in tree.nodes.items()}
    wires = wire_capacitances(build / "signoff/ouzel_bdp/parasitics/tt_025C_1v80.spef", set(nets))

    # Sum the sign-off power of the clock cells by part
    parts = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = [name for name in clock_cells if name not in tree.nodes]
    outside = [name for name in tree.nodes if name not in clock_cells]
    for name in clock_cells:
        row = instances[name]
        part = part_of(kinds[name]) if name in tree.nodes else "not in either tree"
        clock = tree.nodes[name]["clock"] if name in tree.nodes else "-"
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            parts[(part, clock)][key] += float(row[key])
        parts[(part, clock)]["cells"] += 1
        parts[(part, clock)]["master " + row["cell"].replace("sky130_fd_sc_hd__", "")] += 1

    # Split each driver's switching power among its wire and its loads' pins
    # OpenSTA charges a driver 0.5 C V^2 D, with C its net's wire and pin
    # capacitance and D its output's toggle density, so the sinks' share is
    # taken by the same rule.
    loads = collections.defaultdict(list)
    for name, row in tree.nodes.items():
        pin = "CLK" if "sdlclkp" in row["master"] else "A"
        loads[row["parent"]].append(("node", row["master"], pin))
    for sink in tree.all_sinks + tree.diodes:
        inst, pin = sink["sink"].rsplit("/", 1)
        loads[sink["driver"]].append((sink["kind"], sink["master"], pin))
    check = collections.defaultdict(float)
    sink_power = collections.defaultdict(float)
    sink_count = collections.Counter()
    unknown = set()
    for name, row in tree.nodes.items():
        output = "GCLK" if "sdlclkp" in row["master"] else "X"
        density = activity.get(f"{name}.{output}")
        if density is None:
            unknown.add(f"{name}.{output}")
            continue
        caps = {"wire": wires.get(row["net"], 0.0) * 1e-12, "node": 0.0, "sink": 0.0, "diode": 0.0}
        plain = dict(caps)
        for kind, master, pin in loads[name]:
            value = capacitances.get((master, pin))
            if value is None:
                unknown.add(f"{master}/{pin}")
                continue
            caps[kind] += max(value[1], value[2]) * 1e-12
            plain[kind] += value[0] * 1e-12
        part = part_of(kinds[name])
        switching = float(instances[name]["switching_w"]) if name in instances else 0.0
        scale = 0.5 * VOLTAGE ** 2 * density
        check["reported"] += switching
        check["capacitance"] += scale * sum(plain.values())
        check["rise or fall"] += scale * sum(caps.values())
        sink_count[(part, row["clock"])] += sum(1 for kind, master, pin in loads[name] if kind == "sink")
        for kind in caps:
            parts[(part, row["clock"])][f"switching {kind}"] += scale * caps[kind]
        sink_power[(part, row["clock"])] += scale * caps["sink"]

    # Move the sinks' pin share out of their drivers' switching
    for key, value in sink_power.items():
        parts[key]["switching_w"] -= value
        parts[key]["total_w"] -= value
        parts[("sinks' clock pins", key[1])]["switching_w"] += value
        parts[("sinks' clock pins", key[1])]["total_w"] += value
        parts[("sinks' clock pins", key[1])]["by " + key[0]] += value
        parts[("sinks' clock pins", key[1])]["pins"] += sink_count[key]

    out = ["5. CLOCK POWER BY PART (tt 1.80 V 25 C, sign-off's workload, mW)", ""]
    out.append("Sign-off's power run: instances.tsv per instance (internal, switching, leakage), and the")
    out.append("cells that clocks.log lists as clock (GROUP clock). Each clock cell is put in the part of")
    out.append("its level in the tree (section 1). The sinks' clock pins: every register CLK and SRAM")
    out.append("clk0/clk1 pin is charged 0.5 x C x V^2 x D, with C the larger of the pin's rise and fall")
    out.append("capacitance in the tt Liberty (sdfxtp CLK 1.858 fF; the SRAM's 6.89 fF from the power run's")
    out.append("macro view), V = 1.8 V and D the driver output's toggle density in the workload's activity")
    out.append("(170.0 M/s for clk, 85.0 M/s for axil_clk, a gate's GCLK density behind a gate). That is the")
    out.append("rule by which OpenSTA charges the driving cell's switching power, so the amount is taken out")
    out.append("of the leaf drivers' switching and the parts still add up to the clock group. The sinks' own internal")
    out.append("clock-pin power lies in the registers' figures, outside the 62.32 mW, and is not listed.")
    out.append("'wire' and 'pins' split the remaining switching by the same rule with the net's wire")
    out.append("capacitance from sign-off's tt SPEF and the loads' pin capacitance (other tree cells, diodes).")
    out.append("")
    rows = []
    total = collections.defaultdict(float)
    for clock in ("clk", "axil_clk"):
        for part in PARTS + ["not in either tree"]:
            values = parts.get((part, clock))
            if not values:
                continue
            wire = values.get("switching wire", 0.0)
            pins = values.get("switching node", 0.0) + values.get("switching diode", 0.0)
            cells = int(values.get("cells", 0)) or f"{int(values.get('pins', 0))} pins"
            rows.append([clock, part, cells, f"{1e3 * values['internal_w']:.2f}",
                         f"{1e3 * values['switching_w']:.2f}", f"{1e3 * values.get('leakage_w', 0.0):.3f}",
                         f"{1e3 * values['total_w']:.2f}",
                         f"{1e3 * wire:.2f}" if part != "sinks' clock pins" else "-",
                         f"{1e3 * pins:.2f}" if part != "sinks' clock pins" else "-"])
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                total[key] += values.get(key, 0.0)
            total["cells"] += values.get("cells", 0)
    rows.append(["both", "all", int(total["cells"]), f"{1e3 * total['internal_w']:.2f}", f"{1e3 * total['switching_w']:.2f}",
                 f"{1e3 * total['leakage_w']:.3f}", f"{1e3 * total['total_w']:.2f}", "", ""])
    table(rows, ["clock", "part", "cells", "internal", "switching", "leakage", "total", "sw: wire", "sw: pins"], out)
    out.append("")
    out.append("Both clocks together")
    rows = []
    for part in PARTS:
        values = [parts.get((part, clock)) for clock in ("clk", "axil_clk")]
        values = [value for value in values if value]
        if not values:
            continue
        cells = sum(value.get("cells", 0) for value in values)
        total_w = sum(value["total_w"] for value in values)
        masters = collections.Counter()
        for value in values:
            masters.update({key[7:]: int(count) for key, count in value.items() if key.startswith("master ")})
        rows.append([part, int(cells) or "-", f"{1e3 * total_w:.2f}", f"{100 * total_w / total['total_w']:.1f}%",
                     f"{1e6 * total_w / cells:.2f}" if cells else "-",
                     " ".join(f"{master.replace('clkdlybuf4s', 'dly')}x{count}" for master, count in masters.most_common())])
    table(rows, ["part", "cells", "mW", "share", "uW per cell", "cells by master"], out, left=(0, 5))
    for clock in ("clk", "axil_clk"):
        values = parts.get(("sinks' clock pins", clock), {})
        split = ", ".join(f"{key[3:]} {1e3 * value:.2f}" for key, value in values.items()
                          if key.startswith("by ") and value > 5e-6)
        out.append(f"  {clock} sinks' clock pins by driver: {split}")
    out.append("")
    out.append(f"Check: clock group {1e3 * total['total_w']:.2f} mW over {int(total['cells'])} cells; "
               f"{len(missing)} clock cells outside the trees, {len(outside)} tree nodes not in the clock group.")
    out.append(f"Check: the clock cells' reported switching {1e3 * check['reported']:.2f} mW against 0.5 C V^2 D "
               f"{1e3 * check['rise or fall']:.2f} mW with the larger of rise and fall")
    out.append(f"capacitance ({1e3 * check['capacitance']:.2f} mW with 'capacitance'), from the tt SPEF's wire "
               "and the Liberty pins.")
    if unknown:
        out.append(f"Not found: {len(unknown)} densities or pin capacitances, e.g. {sorted(unknown)[:3]}")
    print(f"clock_power_parts: clock group {1e3 * total['total_w']:.2f} mW")
    return out


def table(rows, header, out, left=(0, 1)):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        out.append("  ".join(str(cell).ljust(width) if i in left else str(cell).rjust(width)
                             for i, (cell, width) in enumerate(zip(row, widths))).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the clock_listing.tcl tables")
    parser.add_argument("--build", required=True, help="the build folder of the attempt")
    args = parser.parse_args()
    import clock_listing
    logs = Path(args.build) / "flow/logs/sky130hd/ouzel_bdp/base"
    passes, counts = clock_listing.trim_passes(logs / "4_1_cts.log", logs / "5_1_grt.log")
    tree = clock_listing.Tree(Path(args.tables) / "routed_slow")
    kinds, region, height = clock_listing.classify(tree, passes)
    print("\n".join(listing(args.build, tree, kinds)))


if __name__ == "__main__":
    sys.exit(main())
