#!/usr/bin/env python3
"""Clock tree listing tables"""

import argparse
import collections
import csv
import math
import re
import statistics
import sys
from pathlib import Path

import clock_power_parts

CLOCKS = ("clk", "axil_clk")
LONG = 150
LAYERS = ("met1", "met2", "met3", "met4")


def read_tsv(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def number(text):
    return float(text) if text not in ("", None) else None


def middle(late, early):
    if late is None or early is None:
        return None
    return (late + early) / 2


class Tree:
    """One session's nodes and sinks, with midpoint arrivals"""

    def __init__(self, prefix):
        self.prefix = prefix
        self.nodes = {}
        self.children = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        for row in read_tsv(f"{prefix}.nodes.tsv"):
            row["in"] = middle(number(row["in_late"]), number(row["in_early"]))
            row["out"] = middle(number(row["out_late"]), number(row["out_early"]))
            row["slew"] = number(row["slew"])
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
            for layer in ("li1",) + LAYERS + ("met5", "other"):
                row[layer] = float(row[layer])
            self.nodes[row["node"]] = row
            self.children[row["parent"]].append(row["node"])
        self.all_sinks = []
        self.diodes = []
        for row in read_tsv(f"{prefix}.sinks.tsv"):
            if row["kind"] != "sink":
                self.diodes.append(row)
                continue
            row["arrival"] = middle(number(row["late"]), number(row["early"]))
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
            self.sinks[row["driver"]].append(row)
            self.all_sinks.append(row)
        self.macros = {row["name"]: row for row in read_tsv(f"{prefix}.macros.tsv")}

    def path(self, name):
        """Nodes from the root down to name"""
        chain = []
        while name != "port":
            chain.append(name)
            name = self.nodes[name]["parent"]
        return chain[::-1]


# Number the pads of each trim pass from the flow's logs
def trim_passes(cts_log, grt_log):
    text = Path(cts_log).read_text()
    offsets = sum(int(count) for count in re.findall(r"post_cts: \S+ offset by (\d+) delay buffers", text))
    tree = [int(count) for count in re.findall(r"post_cts: pass \d padded to \S+ ns with (\d+) delay buffers", text)]
    text = Path(grt_log).read_text()
    grt = [(int(kept), int(undone)) for kept, undone in
           re.findall(r"post_grt: pass \d padded to \S+ ns with (\d+) delay buffers, (\d+) taken out", text)]
    if len(tree) != 2 or len(grt) != 2:
        sys.exit("clock_listing: FAIL, trim passes not found in the flow's logs")
    passes = [("clock_delay", "tree offsets", 1, offsets),
              ("clock_delay", "tree pass 1", offsets + 1, offsets + tree[0]),
              ("clock_delay", "tree pass 2", offsets + tree[0] + 1, offsets + tree[0] + tree[1])]
    first = 1
    for index, (kept, undone) in enumerate(grt):
        passes.append(("clock_grt_delay", f"grt pass {index + 1}", first, first + kept + undone - 1))
        first += kept + undone
    return passes, {"tree offsets": offsets, "tree pass 1": tree[0], "tree pass 2": tree[1],
                    "grt pass 1": grt[0][0], "grt pass 2": grt[1][0]}


def trim_of(name, passes):
    match = re.fullmatch(r"(clock_delay|clock_grt_delay)_(\d+)", name)
    if not match:
        return None
    index = int(match.group(2))
    for prefix, label, first, last in passes:
        if prefix == match.group(1) and first <= index <= last:
            return label
    return "unknown pad"


# Classify every node by name and by its place in the tree
# Names give the root, trunk, region tops, leaf buffers, gates and pads.
# Heights count only the tree's own nodes, with pads transparent: leaf
# drivers are 0 and level-one buffers 1. Nodes above the region tops are
# the node over the tops with its repeaters and the chains to the regions.
def classify(tree, passes):
    kinds = {}
    for name, row in tree.nodes.items():
        clock = row["clock"]
        trim = trim_of(name, passes)
        if trim:
            kinds[name] = "pad " + trim
        elif name == f"{clock}_root_buffer":
            kinds[name] = "root"
        elif re.fullmatch(rf"{clock}_trunk_buffer_\d+", name):
            kinds[name] = "trunk"
        elif re.fullmatch(rf"{clock}_\w+_top", name):
            kinds[name] = "region top"
        elif "sdlclkp" in row["master"]:
            kinds[name] = "gate"
        elif re.fullmatch(rf"{clock}_leaf_\d+", name):
            kinds[name] = "leaf buffer"
        else:
            kinds[name] = None

    # Find each node's own children, through pads
    def own_children(name):
        found = []
        for child in tree.children.get(name, []):
            if (kinds[child] or "").startswith("pad"):
                found.extend(own_children(child))
            else:
                found.append(child)
        return found

    height = {}

    def height_of(name):
        if name in height:
            return height[name]
        if kinds[name] in ("gate", "leaf buffer"):
            height[name] = 0
        else:
            below = [height_of(child) for child in own_children(name)]
            height[name] = 1 + max(below) if below else 0
        return height[name]

    tops_below = {}

    def tops_of(name):
        if name in tops_below:
            return tops_below[name]
        found = set()
        if kinds[name] == "region top":
            found.add(name)
        else:
            for child in tree.children.get(name, []):
                found |= tops_of(child)
        tops_below[name] = found
        return found

    region = {}
    for name in tree.nodes:
        region_name = "above tops"
        for step in reversed(tree.path(name)):
            if kinds[step] == "region top":
                region_name = re.sub(rf"^{tree.nodes[step]['clock']}_|_top$", "", step)
                break
        region[name] = region_name
    for name in tree.nodes:
        height_of(name)
        tops_of(name)
    for name, kind in kinds.items():
        if kind is not None:
            continue
        if region[name] == "above tops":
            tops = {re.sub(r"^(axil_)?clk_|_top$", "", top) for top in tops_below[name]}
            if tops and all(top.startswith("bank") for top in tops):
                kinds[name] = "port 0 branch chain"
            elif len(tops) > 1:
                kinds[name] = "node over tops"
            else:
                kinds[name] = "repeater and chain to a top"
        elif height[name] == 1:
            kinds[name] = "level one"
        elif height[name] > 1:
            kinds[name] = f"tree level {height[name]}"
        else:
            kinds[name] = "other"
    return kinds, region, height


ORDER = ["port to root", "root", "trunk", "node over tops", "repeater and chain to a top",
         "port 0 branch chain", "region top"]


def kind_order(kind):
    if kind in ORDER:
        return (ORDER.index(kind), 0)
    match = re.fullmatch(r"tree level (\d+)", kind)
    if match:
        return (len(ORDER), -int(match.group(1)))
    rest = ["level one", "leaf buffer", "gate", "other", "pad tree offsets", "pad tree pass 1",
            "pad tree pass 2", "pad grt pass 1", "pad grt pass 2"]
    return (len(ORDER) + 1 + (rest.index(kind) if kind in rest else len(rest)), 0)


# Share each sink's arrival among the nodes above it
# A node's share is the arrival at the next node's input (or at the sink)
# less the arrival at its own input, so its cell and its output wire. The
# wire from the port to the root buffer is a share of its own. The shares
# of a sink add up to its arrival.
def shares(tree, kinds):
    result = {}
    for sink in tree.all_sinks:
        chain = tree.path(sink["driver"])
        parts = collections.defaultdict(float)
        by_node = []
        parts["port to root"] = tree.nodes[chain[0]]["in"]
        for index, name in enumerate(chain):
            after = tree.nodes[chain[index + 1]]["in"] if index + 1 < len(chain) else sink["arrival"]
            share = after - tree.nodes[name]["in"]
            parts[kinds[name]] += share
            by_node.append((name, share))
        result[sink["sink"]] = (parts, by_node)
    return result


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def fmt(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def table(rows, header, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.append("  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                         for i, (cell, width) in enumerate(zip(header, widths))).rstrip())
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                             for i, (cell, width) in enumerate(zip(row, widths))).rstrip())


def unit_of(sink):
    inst = sink.split("/")[0]
    return inst.rsplit(".", 1)[0] if "." in inst else "(top)"


def spread_line(tree, clock):
    values = [sink["arrival"] for sink in tree.all_sinks if sink["clock"] == clock]
    return (f"{len(values)} sinks, {min(values):.3f} / {percentile(values, 0.01):.3f} / "
            f"{statistics.mean(values):.3f} / {percentile(values, 0.99):.3f} / {max(values):.3f} ns "
            f"(min, 1%, mean, 99%, max), spread {max(values) - min(values):.3f}, "
            f"1-99% {percentile(values, 0.99) - percentile(values, 0.01):.3f}")


# List the insertion per level
def insertion_section(out, sessions, kinds, counts):
    out.append("1. INSERTION PER LEVEL (midpoint arrivals, ns)")
    out.append("")
    out.append("Each sink's arrival is split among the nodes above it: a node's share is its cell delay")
    out.append("plus its output wire (next node's input less its own input). 'per sink' is the mean over")
    out.append("the sinks whose path holds that level; 'all' is the mean over every sink of the clock, so")
    out.append("the 'all' column adds up to the mean insertion. 'cell' is the mean input-to-output delay of")
    out.append("all the level's nodes of that clock. Levels are classified as: root and trunk by name")
    out.append("(<clock>_root_buffer, <clock>_trunk_buffer_N); region tops by name (<clock>_<region>_top);")
    out.append("nodes above the tops by which tops they feed (node over tops: several regions; repeater")
    out.append("and chain: one arm or crown top, the channel trunks of the hook before the tree; port 0")
    out.append("branch chain: bank tops only); below the tops by height with pads transparent (leaf")
    out.append("drivers 0 = gates (sdlclkp) and <clock>_leaf_N buffers, level one = 1, tree level N above);")
    out.append("pads by prefix and number (clock_delay_N: trim after the tree, region-top offsets first,")
    out.append("then its passes 1 and 2; clock_grt_delay_N: trim on global routes, passes 1 and 2), with")
    out.append("the pass boundaries read from the flow's logs.")
    for clock in CLOCKS:
        out.append("")
        out.append(f"{clock}")
        for label, tree, share in sessions:
            out.append(f"  {label:<28} {spread_line(tree, clock)}")
        rows = []
        used = sorted({kind for label, tree, share in sessions
                       for sink, (parts, nodes) in share.items() if tree_clock(tree, sink) == clock
                       for kind in parts}, key=kind_order)
        first, others = sessions[0], sessions[1:]
        header = ["level", "nodes", "sinks", f"{first[0]}: per sink", "min", "max", "cell", "all"]
        for label, tree, share in others:
            header += [f"{label}: per sink", "all"]
        header += [f"{first[0]} - {others[-1][0]}: all"]
        for kind in used:
            row = [kind, counts[clock].get(kind, "-")]
            means = []
            for index, (label, tree, share) in enumerate(sessions):
                values = [parts[kind] for sink, (parts, nodes) in share.items()
                          if tree_clock(tree, sink) == clock and kind in parts]
                total = sum(1 for sink in share if tree_clock(tree, sink) == clock)
                if index == 0:
                    cells = [tree.nodes[name]["out"] - tree.nodes[name]["in"] for name, row_kind in kinds.items()
                             if row_kind == kind and tree.nodes.get(name, {}).get("clock") == clock
                             and tree.nodes[name]["out"] is not None]
                    row += [len(values), fmt(statistics.mean(values)), fmt(min(values)), fmt(max(values)),
                            fmt(statistics.mean(cells)) if cells else "-", fmt(sum(values) / total)]
                else:
                    row += [fmt(statistics.mean(values)) if values else "-", fmt(sum(values) / total)]
                means.append(sum(values) / total)
            row.append(f"{means[0] - means[-1]:+.3f}")
            rows.append(row)
        table(rows, header, out)


_sink_clock = {}


def tree_clock(tree, sink):
    key = (tree.prefix, sink)
    if key not in _sink_clock:
        for row in tree.all_sinks:
            _sink_clock[(tree.prefix, row["sink"])] = row["clock"]
    return _sink_clock[key]


# List the ends
# The listing takes each end's units, branches, level profile and the chain
# of its extreme sink, and a file of its own the tree of every node above.
def end_tree(tree, kinds, group, compare):
    drivers = collections.defaultdict(list)
    for sink in group:
        drivers[sink["driver"]].append(sink)
    members = set()
    for driver in drivers:
        members.update(tree.path(driver))
    rows = []

    def visit(name, depth):
        node = tree.nodes[name]
        below = [child for child in tree.children.get(name, []) if child in members]
        if name in drivers:
            arrivals = [sink["arrival"] for sink in drivers[name]]
            wire = statistics.mean(arrivals) - node["out"]
            note = f"{len(arrivals)}/{len(tree.sinks[name])} sinks {min(arrivals):.3f}-{max(arrivals):.3f}"
        else:
            ins = [tree.nodes[child]["in"] for child in below]
            wire = statistics.mean(ins) - node["out"] if ins else None
            note = ""
        rows.append(node_row(tree, kinds, name, depth, wire, compare) + [note])
        for child in sorted(below, key=lambda c: tree.nodes[c]["in"]):
            visit(child, depth + 1)

    visit(tree.path(group[0]["driver"])[0], 0)
    return rows


def node_row(tree, kinds, name, depth, wire, compare):
    node = tree.nodes[name]
    row = [f"{depth:2d} {name}", kinds[name], short(node["master"]), fmt(node["in"]),
           fmt(node["out"] - node["in"]), fmt(wire), fmt(node["slew"]), lengths(node)]
    if compare is not None:
        other = compare.nodes.get(name)
        row += ["-", "-"] if other is None or other["in"] is None else [fmt(other["in"]), f"{node['in'] - other['in']:+.3f}"]
    return row


def ends_section(out, label, tree, share, kinds, compare, compare_share, tree_file):
    out.append("")
    out.append(f"2. WHERE THE EARLIEST AND LATEST 1% HANG ({label})")
    out.append("")
    out.append("Per end: its units; its branches (the node two tree levels below the region top, pads")
    out.append("skipped, with the end's sinks under it); its level profile, the mean share of each level")
    out.append("over the end's sinks against that over all the clock's sinks"
               + (", with routed minus global route for both;" if compare else ";"))
    out.append("and the chain above its extreme sink: depth, node, level, cell, input")
    out.append("arrival, cell delay, wire to the next node, output slew, output net's routed length in um")
    out.append("(met1/met2/met3/met4)" + (", input arrival on the global routes and routed minus global." if compare else "."))
    out.append(f"Every node above each end, with its delays: {tree_file}")
    tree_lines = [f"Nodes above each end, {label}", ""]
    for clock in CLOCKS:
        sinks = sorted((sink for sink in tree.all_sinks if sink["clock"] == clock), key=lambda s: s["arrival"])
        count = math.ceil(0.01 * len(sinks))
        everyone = [sink["sink"] for sink in sinks]
        for end, group in (("earliest", sinks[:count]), ("latest", sinks[-count:])):
            out.append("")
            units = collections.Counter(unit_of(sink["sink"]) for sink in group)
            title = f"{clock} {label}, {end} {count} sinks, {group[0]['arrival']:.3f} to {group[-1]['arrival']:.3f} ns"
            out.append(title)
            out.append("  units: " + ", ".join(f"{unit} {n}" for unit, n in units.most_common(8)))
            branches = collections.Counter()
            for sink in group:
                path = [name for name in tree.path(sink["driver"]) if not kinds[name].startswith("pad")]
                tops = [i for i, name in enumerate(path) if kinds[name] == "region top"]
                index = tops[0] + 2 if tops else 0
                branches[path[min(index, len(path) - 1)]] += 1
            out.append("  branches: " + ", ".join(f"{name} ({kinds[name]}, {tree.nodes[name]['x']:.0f},{tree.nodes[name]['y']:.0f} um) {n}"
                                                for name, n in branches.most_common(6)))
            names = [sink["sink"] for sink in group]
            levels = sorted({kind for name in everyone for kind in share[name][0]}, key=kind_order)
            rows = []
            for kind in levels:
                end_mean = statistics.mean(share[name][0].get(kind, 0.0) for name in names)
                all_mean = statistics.mean(share[name][0].get(kind, 0.0) for name in everyone)
                row = [kind, fmt(end_mean), fmt(all_mean), f"{end_mean - all_mean:+.3f}"]
                if compare_share is not None:
                    end_change = statistics.mean(share[name][0].get(kind, 0.0) - compare_share[name][0].get(kind, 0.0)
                                                 for name in names)
                    all_change = statistics.mean(share[name][0].get(kind, 0.0) - compare_share[name][0].get(kind, 0.0)
                                                 for name in everyone)
                    row += [f"{end_change:+.3f}", f"{all_change:+.3f}"]
                rows.append(row)
            total_end = statistics.mean(sink["arrival"] for sink in group)
            total_all = statistics.mean(sink["arrival"] for sink in sinks)
            row = ["arrival", fmt(total_end), fmt(total_all), f"{total_end - total_all:+.3f}"]
            if compare_share is not None:
                compare_arrival = {sink["sink"]: sink["arrival"] for sink in compare.all_sinks}
                row += [f"{total_end - statistics.mean(compare_arrival[name] for name in names):+.3f}",
                        f"{total_all - statistics.mean(compare_arrival[name] for name in everyone):+.3f}"]
            rows.append(row)
            header = ["  level", "end", "all", "end-all"] + (["end r-g", "all r-g"] if compare_share is not None else [])
            rows = [["  " + row[0]] + row[1:] for row in rows]
            table(rows, header, out)
            extreme = group[0] if end == "earliest" else group[-1]
            out.append(f"  chain above {extreme['sink']} ({extreme['arrival']:.3f} ns)")
            chain = tree.path(extreme["driver"])
            rows = []
            for depth, name in enumerate(chain):
                after = tree.nodes[chain[depth + 1]]["in"] if depth + 1 < len(chain) else extreme["arrival"]
                rows.append(node_row(tree, kinds, name, depth, after - tree.nodes[name]["out"], compare))
            header = ["   node", "level", "cell", "in", "delay", "wire", "slew", "m1/m2/m3/m4"]
            if compare is not None:
                header += ["grt in", "r-g"]
            rows = [["   " + row[0]] + row[1:] for row in rows]
            table(rows, header, out)
            tree_lines += ["", title]
            header = ["node", "level", "cell", "in", "delay", "wire", "slew", "m1/m2/m3/m4"]
            if compare is not None:
                header += ["grt in", "r-g"]
            table(end_tree(tree, kinds, group, compare), header + ["sinks"], tree_lines)
    return tree_lines


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def lengths(node):
    return "/".join(f"{node[layer]:.0f}" for layer in LAYERS)


# List the pads of each trim
def pad_chains(tree, kinds, region):
    chains = []
    for name, kind in kinds.items():
        if not kind.startswith("pad") or name not in tree.nodes:
            continue
        parent = tree.nodes[name]["parent"]
        if parent != "port" and kinds[parent] == kind:
            continue
        members = [name]
        while True:
            below = tree.children.get(members[-1], [])
            if len(below) == 1 and kinds[below[0]] == kind and not tree.sinks.get(members[-1]):
                members.append(below[0])
            else:
                break
        last = members[-1]
        loads = tree.children.get(last, [])
        sinks = tree.sinks.get(last, [])
        arrivals = [tree.nodes[child]["in"] for child in loads] + [sink["arrival"] for sink in sinks]
        delay = statistics.mean(arrivals) - tree.nodes[name]["in"] if arrivals else None
        target = None
        if loads and not sinks:
            target = loads[0]
            while kinds[target].startswith("pad"):
                below = tree.children.get(target, [])
                if not below:
                    break
                target = below[0]
        if sinks:
            padded = "sinks"
            if loads:
                padded = "sinks and nodes"
        else:
            padded = kinds[target] if target else "nothing"
        below_sinks = count_sinks(tree, last)
        chains.append({"trim": kind[4:], "first": name, "members": members, "clock": tree.nodes[name]["clock"],
                       "region": region[name], "padded": padded, "target": target or (sinks[0]["driver"] if sinks else ""),
                       "delay": delay, "sinks": below_sinks,
                       "masters": collections.Counter(short(tree.nodes[m]["master"]) for m in members)})
    return chains


_sink_counts = {}


def count_sinks(tree, name):
    key = (tree.prefix, name)
    if key not in _sink_counts:
        _sink_counts[key] = len(tree.sinks.get(name, [])) + sum(count_sinks(tree, child) for child in tree.children.get(name, []))
    return _sink_counts[key]


def pads_section(out, tree_ss, tree_ff, tree_grt, tree_cts, kinds, region, share_ss, share_ff, log_counts, passes):
    out.append("")
    out.append("3. DELAY BUFFERS OF EACH TRIM")
    out.append("")
    counted = collections.Counter(kind for kind in kinds.values() if kind.startswith("pad"))
    cts_counted = collections.Counter(trim_of(name, passes) for name in tree_cts.nodes if trim_of(name, passes))
    rows = []
    for label in ("tree offsets", "tree pass 1", "tree pass 2", "grt pass 1", "grt pass 2"):
        rows.append([label, log_counts[label], cts_counted.get(label, 0), counted.get("pad " + label, 0)])
    rows.append(["all", sum(log_counts.values()), sum(cts_counted.values()), sum(counted.values())])
    table(rows, ["trim", "flow log", "in 4_cts.odb", "in 6_final.odb"], out)
    out.append("")
    out.append("A chain is a run of one trim's pads in series. Its delay is the arrival at its loads'")
    out.append("pins (mean) less the arrival at its first pad's input, so the pads' cells and their")
    out.append("wires. 'padded' is the level of the node that the chain feeds (pads of other trims")
    out.append("skipped), or 'sinks' where it drives registers itself. Per-sink figures are each sink's")
    out.append("summed pad shares for that trim, over the sinks that pass such a pad.")
    chains = {label: pad_chains(tree, kinds, region) for label, tree in (("ss", tree_ss), ("ff", tree_ff), ("grt", tree_grt))}
    delay_ff = {chain["first"]: chain["delay"] for chain in chains["ff"]}
    delay_grt = {chain["first"]: chain["delay"] for chain in chains["grt"]}
    groups = collections.defaultdict(list)
    for chain in chains["ss"]:
        groups[(chain["clock"], chain["trim"], chain["region"], chain["padded"])].append(chain)
    rows = []
    for key in sorted(groups, key=lambda k: (CLOCKS.index(k[0]), k[1], k[2], kind_order(k[3]))):
        members = groups[key]
        delays = [chain["delay"] for chain in members if chain["delay"] is not None]
        grts = [delay_grt[chain["first"]] for chain in members if delay_grt.get(chain["first"]) is not None]
        ffs = [delay_ff[chain["first"]] for chain in members if delay_ff.get(chain["first"]) is not None]
        masters = collections.Counter()
        for chain in members:
            masters.update(chain["masters"])
        rows.append([key[0], key[1], key[2], key[3], len(members), sum(len(c["members"]) for c in members),
                     sum(c["sinks"] for c in members), fmt(statistics.mean(delays)), fmt(max(delays)),
                     fmt(statistics.mean(grts)) if grts else "-", fmt(statistics.mean(ffs)) if ffs else "-",
                     " ".join(f"{m.replace('clkdlybuf4s', 'dly')}x{n}" for m, n in masters.most_common())])
    out.append("")
    table(rows, ["clock", "trim", "region", "padded", "chains", "pads", "sinks below", "ss delay", "ss max",
                 "grt ss", "ff delay", "cells"], out)
    out.append("")
    out.append("Delay that each trim adds per sink, by region (routed, ss then ff)")
    rows = []
    regions_of = {}
    for label, tree, share in (("ss", tree_ss, share_ss), ("ff", tree_ff, share_ff)):
        for sink in tree.all_sinks:
            regions_of[sink["sink"]] = region[sink["driver"]]
    for clock in CLOCKS:
        for reg in sorted({region[s["driver"]] for s in tree_ss.all_sinks if s["clock"] == clock}):
            sinks = [s["sink"] for s in tree_ss.all_sinks if s["clock"] == clock and region[s["driver"]] == reg]
            row = [clock, reg, len(sinks)]
            for label in ("tree offsets", "tree pass 1", "tree pass 2", "grt pass 1", "grt pass 2"):
                values = [share_ss[s][0].get("pad " + label, 0.0) for s in sinks]
                padded = [v for v in values if v]
                row.append(f"{statistics.mean(values):.3f}/{max(values):.3f}" if padded else "-")
            total_ss = [sum(v for k, v in share_ss[s][0].items() if k.startswith("pad")) for s in sinks]
            total_ff = [sum(v for k, v in share_ff[s][0].items() if k.startswith("pad")) for s in sinks]
            row += [f"{statistics.mean(total_ss):.3f}/{max(total_ss):.3f}", f"{statistics.mean(total_ff):.3f}/{max(total_ff):.3f}"]
            rows.append(row)
    table(rows, ["clock", "region", "sinks", "offsets mean/max", "tree 1", "tree 2", "grt 1", "grt 2",
                 "all ss", "all ff"], out)
    return chains["ss"], delay_ff, delay_grt


# Compare the band's leaf nets on the global routes and routed
def band_section(out, tree_ss, tree_grt, tree_flow, kinds, out_dir):
    band_top = min(float(row["y_min"]) for name, row in tree_ss.macros.items() if name != "core")
    core_bottom = float(tree_ss.macros["core"]["y_min"])
    rows = []
    for name, sinks in tree_ss.sinks.items():
        if not sinks or max(sink["y"] for sink in sinks) >= band_top:
            continue
        node = tree_ss.nodes[name]
        other = tree_grt.nodes.get(name)
        flow = tree_flow.nodes.get(name)
        routed = [sink["arrival"] for sink in sinks]
        global_sinks = {sink["sink"]: sink for sink in tree_grt.sinks.get(name, [])}
        flow_sinks = {sink["sink"]: sink for sink in tree_flow.sinks.get(name, [])}
        estimated = [global_sinks[sink["sink"]]["arrival"] for sink in sinks if sink["sink"] in global_sinks]
        flow_estimated = [flow_sinks[sink["sink"]]["arrival"] for sink in sinks if sink["sink"] in flow_sinks]
        if other is None or len(estimated) != len(routed):
            continue
        change = statistics.mean(routed) - statistics.mean(estimated)
        change_in = node["in"] - other["in"]
        rows.append({
            "net": node["net"], "driver": name, "level": kinds[name], "cell": short(node["master"]),
            "grt cell": short(other["master"]), "sinks": len(sinks),
            "grt mean": statistics.mean(estimated), "grt min": min(estimated), "grt max": max(estimated),
            "routed mean": statistics.mean(routed), "routed min": min(routed), "routed max": max(routed),
            "change": change, "driver input change": change_in, "own change": change - change_in,
            "flow mean": statistics.mean(flow_estimated) if len(flow_estimated) == len(routed) else None,
            "routed": {layer: node[layer] for layer in LAYERS}, "guides": {layer: other[layer] for layer in LAYERS},
            "y": node["y"], "x": node["x"]})
    rows.sort(key=lambda row: row["change"])
    path = Path(out_dir) / "band_leaf_nets.tsv"
    with open(path, "w") as file:
        columns = ["net", "driver", "level", "cell", "grt cell", "sinks", "grt mean", "grt min", "grt max",
                   "routed mean", "routed min", "routed max", "change", "driver input change", "own change",
                   "flow-figures grt mean"]
        file.write("\t".join(columns + [f"routed {layer}" for layer in LAYERS] + [f"guide {layer}" for layer in LAYERS]
                             + ["x", "y"]) + "\n")
        for row in rows:
            values = [row["net"], row["driver"], row["level"], row["cell"], row["grt cell"], row["sinks"]]
            values += [f"{row[key]:.4f}" for key in ("grt mean", "grt min", "grt max", "routed mean", "routed min",
                                                     "routed max", "change", "driver input change", "own change")]
            values += [fmt(row["flow mean"], 4)]
            values += [f"{row['routed'][layer]:.1f}" for layer in LAYERS] + [f"{row['guides'][layer]:.1f}" for layer in LAYERS]
            values += [f"{row['x']:.1f}", f"{row['y']:.1f}"]
            file.write("\t".join(str(value) for value in values) + "\n")

    out.append("")
    out.append("4. BAND LEAF NETS: GLOBAL ROUTES AGAINST ROUTED (ss, midpoint, ns)")
    out.append("")
    out.append(f"Band: every sink of the net below the lowest SRAM's bottom edge, y < {band_top:.1f} um")
    out.append(f"({band_top - core_bottom:.0f} um of core), both clocks. A leaf net is the output net of any node")
    out.append("that drives sinks (gate, leaf buffer, or a pad that drives sinks itself). grt: 5_1_grt.odb,")
    out.append("clock nets' layer figures, estimate_parasitics -global_routing; routed: 6_final.odb with sign-off's")
    out.append("ss SPEF. change = routed sink mean - grt sink mean; 'input' is the change at the driver's input")
    out.append("(what routing did above the net); 'own' = change - input (driver cell and its net). Lengths in")
    out.append("um: routed from the final wires, guide from the global route's boxes (less one gcell), m1/m2/m3/m4.")
    out.append(f"All {len(rows)} nets are in {path}.")
    out.append("")
    changes = [row["change"] for row in rows]
    owns = [row["own change"] for row in rows]
    inputs = [row["driver input change"] for row in rows]
    for label, values in (("change", changes), ("input", inputs), ("own", owns)):
        out.append(f"  {label:<7} min {min(values):+.3f}  1% {percentile(values, 0.01):+.3f}  "
                   f"median {statistics.median(values):+.3f}  mean {statistics.mean(values):+.3f}  "
                   f"99% {percentile(values, 0.99):+.3f}  max {max(values):+.3f}")
    out.append("")
    out.append("By driver level and cell")
    summary = []
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["level"], row["cell"])].append(row)
    for key in sorted(groups, key=lambda k: (kind_order(k[0]), k[1])):
        members = groups[key]
        routed_total = {layer: sum(row["routed"][layer] for row in members) for layer in LAYERS}
        guide_total = {layer: sum(row["guides"][layer] for row in members) for layer in LAYERS}
        all_routed = sum(routed_total.values()) or 1
        all_guide = sum(guide_total.values()) or 1
        summary.append([key[0], key[1], len(members),
                        f"{statistics.mean(r['change'] for r in members):+.3f}",
                        f"{statistics.mean(r['driver input change'] for r in members):+.3f}",
                        f"{statistics.mean(r['own change'] for r in members):+.3f}",
                        f"{all_routed / len(members):.0f}", f"{all_guide / len(members):.0f}",
                        "/".join(f"{100 * routed_total[l] / all_routed:.0f}" for l in LAYERS),
                        "/".join(f"{100 * guide_total[l] / all_guide:.0f}" for l in LAYERS)])
    table(summary, ["level", "cell", "nets", "change", "input", "own", "routed um", "guide um",
                    "routed % m1/m2/m3/m4", "guide % m1/m2/m3/m4"], out)

    def net_rows(selection):
        result = []
        for row in selection:
            result.append([row["net"], row["level"], row["cell"], row["sinks"],
                           f"{row['grt mean']:.3f} {row['grt min']:.3f}-{row['grt max']:.3f}",
                           f"{row['routed mean']:.3f} {row['routed min']:.3f}-{row['routed max']:.3f}",
                           f"{row['change']:+.3f}", f"{row['driver input change']:+.3f}", f"{row['own change']:+.3f}",
                           "/".join(f"{row['routed'][l]:.0f}" for l in LAYERS),
                           "/".join(f"{row['guides'][l]:.0f}" for l in LAYERS)])
        return result

    header = ["net", "driver level", "cell", "sinks", "grt mean min-max", "routed mean min-max", "change",
              "input", "own", "routed m1/m2/m3/m4", "guide m1/m2/m3/m4"]
    out.append("")
    out.append("Sped up most by routing (first 20)")
    table(net_rows(rows[:20]), header, out)
    out.append("")
    out.append("Slowed most by routing (last 20)")
    table(net_rows(rows[-20:][::-1]), header, out)
    by_own = sorted(rows, key=lambda row: row["own change"])
    out.append("")
    out.append("Largest own change (driver cell and net), both ways (10 each)")
    table(net_rows(by_own[:10] + by_own[-10:][::-1]), header, out)
    return rows


# Compare every tree stage on the global routes and routed
def stage_delay(tree, name):
    """A node's cell and output wire, to the mean of its loads' pins"""
    arrivals = [tree.nodes[child]["in"] for child in tree.children.get(name, [])]
    arrivals += [sink["arrival"] for sink in tree.sinks.get(name, [])]
    if not arrivals or tree.nodes[name]["in"] is None:
        return None
    return statistics.mean(arrivals) - tree.nodes[name]["in"]


def tree_nets_section(out, tree_ss, tree_grt, share_ss, share_grt, kinds, region, out_dir, spef):
    print("clock_listing: reading the wire capacitance of the tree nets")
    wires = clock_power_parts.wire_capacitances(spef, {node["net"] for node in tree_ss.nodes.values()})
    rows = []
    for name, node in tree_ss.nodes.items():
        routed = stage_delay(tree_ss, name)
        estimated = stage_delay(tree_grt, name)
        if routed is None or estimated is None:
            continue
        other = tree_grt.nodes[name]
        rows.append({"node": name, "net": node["net"], "level": kinds[name], "region": region[name],
                     "cell": short(node["master"]), "routed": routed, "grt": estimated, "change": routed - estimated,
                     "sinks": count_sinks(tree_ss, name), "slew": node["slew"], "grt slew": other["slew"],
                     "lengths": {layer: node[layer] for layer in LAYERS},
                     "guides": {layer: other[layer] for layer in LAYERS}, "x": node["x"], "y": node["y"]})
        length = sum(rows[-1]["lengths"].values())
        rows[-1]["length"] = length
        rows[-1]["per um"] = 1e3 * wires[node["net"]] / length if node["net"] in wires and length > 0 else None
    path = Path(out_dir) / "tree_nets.tsv"
    with open(path, "w") as file:
        file.write("\t".join(["node", "net", "level", "region", "cell", "sinks below", "grt stage", "routed stage",
                              "change", "grt slew", "routed slew", "wire fF per um"] + [f"routed {l}" for l in LAYERS]
                             + [f"guide {l}" for l in LAYERS] + ["x", "y"]) + "\n")
        for row in sorted(rows, key=lambda r: r["change"]):
            file.write("\t".join(str(v) for v in [row["node"], row["net"], row["level"], row["region"], row["cell"],
                                                  row["sinks"], f"{row['grt']:.4f}", f"{row['routed']:.4f}",
                                                  f"{row['change']:.4f}", fmt(row["grt slew"], 4), fmt(row["slew"], 4),
                                                  fmt(row["per um"], 4)]
                                  + [f"{row['lengths'][l]:.1f}" for l in LAYERS] + [f"{row['guides'][l]:.1f}" for l in LAYERS]
                                  + [f"{row['x']:.1f}", f"{row['y']:.1f}"]) + "\n")
    out.append("")
    out.append("4b. EVERY TREE NODE'S STAGE: GLOBAL ROUTES AGAINST ROUTED (ss, midpoint, ns)")
    out.append("")
    out.append("A stage is a node's cell and its output net, from its input to the mean of its loads' pins.")
    out.append("change = routed stage - grt stage. Since the band's leaf nets change little by themselves")
    out.append("(own change above), this places the change of their input along the tree. Lengths as above,")
    out.append(f"summed over the level's nets. All {len(rows)} stages are in {path}.")
    out.append("")
    groups = collections.defaultdict(list)
    for row in rows:
        place = "band" if row["region"] == "band" else ("above tops" if row["region"] == "above tops" else "arm, crown, banks")
        groups[(tree_ss.nodes[row["node"]]["clock"], row["level"], place)].append(row)
    summary = []
    for key in sorted(groups, key=lambda k: (CLOCKS.index(k[0]), kind_order(k[1]), k[2])):
        members = groups[key]
        changes = [row["change"] for row in members]
        routed_total = sum(sum(row["lengths"].values()) for row in members)
        guide_total = sum(sum(row["guides"].values()) for row in members)
        summary.append([key[0], key[1], key[2], len(members), f"{statistics.mean(r['grt'] for r in members):.3f}",
                        f"{statistics.mean(r['routed'] for r in members):.3f}", f"{statistics.mean(changes):+.3f}",
                        f"{min(changes):+.3f}", f"{max(changes):+.3f}",
                        f"{routed_total / len(members):.0f}", f"{guide_total / len(members):.0f}",
                        "/".join(f"{100 * sum(r['lengths'][l] for r in members) / (routed_total or 1):.0f}" for l in LAYERS),
                        "/".join(f"{100 * sum(r['guides'][l] for r in members) / (guide_total or 1):.0f}" for l in LAYERS)])
    table(summary, ["clock", "level", "place", "nodes", "grt", "routed", "change", "min", "max", "routed um",
                    "guide um", "routed % m1/m2/m3/m4", "guide % m1/m2/m3/m4"], out)

    def stage_rows(selection):
        return [[row["node"], row["level"], row["region"], row["cell"], row["sinks"], f"{row['grt']:.3f}",
                 f"{row['routed']:.3f}", f"{row['change']:+.3f}", f"{fmt(row['grt slew'])}/{fmt(row['slew'])}",
                 fmt(row["per um"]),
                 "/".join(f"{row['lengths'][l]:.0f}" for l in LAYERS), "/".join(f"{row['guides'][l]:.0f}" for l in LAYERS),
                 f"{row['x']:.0f},{row['y']:.0f}"] for row in selection]

    header = ["node", "level", "region", "cell", "sinks below", "grt", "routed", "change", "slew g/r",
              "fF/um", "routed m1/m2/m3/m4", "guide m1/m2/m3/m4", "x,y um"]
    upper = sorted((row for row in rows if row["level"] not in ("gate", "leaf buffer")), key=lambda r: r["change"])
    out.append("")
    out.append("Stages above the leaf drivers sped up most by routing (15)")
    table(stage_rows(upper[:15]), header, out)
    out.append("")
    out.append("Stages above the leaf drivers slowed most by routing (15)")
    table(stage_rows(upper[-15:][::-1]), header, out)

    # Relate the long nets' change to their extracted capacitance
    long_rows = [row for row in rows if row["length"] >= LONG and row["per um"] is not None
                 and not row["level"].startswith("pad")]
    xs = [row["per um"] for row in long_rows]
    ys = [row["change"] for row in long_rows]
    mean_x = statistics.mean(xs)
    mean_y = statistics.mean(ys)
    covariance = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    spread_x = sum((x - mean_x) ** 2 for x in xs)
    spread_y = sum((y - mean_y) ** 2 for y in ys)
    out.append("")
    out.append(f"Tree nets of {LONG} um or more above the leaf drivers ({len(long_rows)}): sign-off's ss wire capacitance")
    out.append(f"{mean_x:.3f} fF/um on average, {min(xs):.3f} to {max(xs):.3f} (standard deviation {statistics.pstdev(xs):.3f}),")
    out.append("where the trim's clock layer figures take 0.180 (met1, met2), 0.206 (met3) and 0.201 (met4).")
    out.append(f"Their stage change follows it: correlation {covariance / math.sqrt(spread_x * spread_y):.2f}, "
               f"{0.01 * covariance / spread_x * 1e3:.1f} ps per 0.01 fF/um.")
    out.append("By position across the band (nets in the band, by x of the driver):")
    bins = collections.defaultdict(list)
    for row in long_rows:
        if row["region"] == "band":
            bins[int(row["x"] // 400) * 400].append(row)
    summary = [[f"{left}-{left + 400}", len(bins[left]), f"{statistics.mean(r['per um'] for r in bins[left]):.3f}",
                f"{statistics.mean(r['change'] for r in bins[left]):+.3f}",
                f"{statistics.mean(r['length'] for r in bins[left]):.0f}"] for left in sorted(bins)]
    table(summary, ["x um", "nets", "fF/um", "change", "mean um"], out)

    # Split each end's change by the kind of stage
    out.append("")
    out.append(f"Routed minus grt arrival of the ends, split by stage: long nets (tree nodes whose output net is")
    out.append(f"{LONG} um or more), short nets (the other tree nodes, leaf drivers included), pads, and the port wire.")
    summary = []
    for clock in CLOCKS:
        sinks = sorted((sink for sink in tree_ss.all_sinks if sink["clock"] == clock), key=lambda s: s["arrival"])
        count = math.ceil(0.01 * len(sinks))
        for label, group in (("earliest 1%", sinks[:count]), ("latest 1%", sinks[-count:]), ("all", sinks)):
            parts = collections.defaultdict(float)
            for sink in group:
                routed = dict(share_ss[sink["sink"]][1])
                estimated = dict(share_grt[sink["sink"]][1])
                parts["port"] += share_ss[sink["sink"]][0]["port to root"] - share_grt[sink["sink"]][0]["port to root"]
                for name, value in routed.items():
                    node = tree_ss.nodes[name]
                    kind = "pads" if kinds[name].startswith("pad") else (
                        "long" if sum(node[layer] for layer in LAYERS) >= LONG else "short")
                    parts[kind] += value - estimated[name]
            summary.append([clock, label, len(group)] + [f"{parts[k] / len(group):+.3f}" for k in ("long", "short", "pads", "port")]
                           + [f"{sum(parts.values()) / len(group):+.3f}"])
    table(summary, ["clock", "sinks", "count", "long", "short", "pads", "port", "all"], out)


# List the arrivals without the pads
def untrimmed_section(out, sessions, cts_log):
    out.append("")
    out.append("6. ARRIVALS WITHOUT THE PADS (midpoint, ns)")
    out.append("")
    out.append("The flow's own figures before any pad (late arrival at ss on the placement estimate, from the")
    out.append("log of the stage after the tree):")
    for line in Path(cts_log).read_text().splitlines():
        if re.match(r"post_cts: built |post_cts: \S+_top \d+ sinks", line):
            out.append("  " + line)
    out.append("")
    out.append("Each sink's arrival less the shares of the pads on its path (their cells and the wire hop")
    out.append("that each adds); the change in load on the nodes above a removed pad is not modelled.")
    out.append("'without grt pads' removes the trim on global routes, 'without any pad' both trims.")
    rows = []
    for label, tree, share in sessions:
        for clock in CLOCKS:
            sinks = [s for s in tree.all_sinks if s["clock"] == clock]
            for removed in ("none", "grt", "all"):
                values = []
                for sink in sinks:
                    parts = share[sink["sink"]][0]
                    value = sink["arrival"]
                    for kind, amount in parts.items():
                        if removed == "all" and kind.startswith("pad"):
                            value -= amount
                        elif removed == "grt" and kind.startswith("pad grt"):
                            value -= amount
                    values.append(value)
                rows.append([label, clock, {"none": "as built", "grt": "without grt pads", "all": "without any pad"}[removed],
                             fmt(min(values)), fmt(percentile(values, 0.01)), fmt(percentile(values, 0.5)),
                             fmt(percentile(values, 0.99)), fmt(percentile(values, 0.995)), fmt(max(values)),
                             fmt(max(values) - min(values))])
    table(rows, ["session", "clock", "pads", "min", "1%", "median", "99%", "99.5%", "max", "spread"], out)

    # Find the region that sets the common target
    label, tree, share = sessions[0]
    out.append("")
    out.append(f"Without any pad, by region ({label}): the region whose latest sinks set the trims' common target")
    rows = []
    for clock in CLOCKS:
        groups = collections.defaultdict(list)
        for sink in tree.all_sinks:
            if sink["clock"] != clock:
                continue
            path = tree.path(sink["driver"])
            tops = [name for name in path if re.fullmatch(rf"{clock}_\w+_top", name)]
            value = sink["arrival"] - sum(amount for kind, amount in share[sink["sink"]][0].items() if kind.startswith("pad"))
            groups[tops[0] if tops else "-"].append(value)
        for top in sorted(groups):
            values = groups[top]
            rows.append([clock, top, len(values), fmt(min(values)), fmt(percentile(values, 0.5)),
                         fmt(percentile(values, 0.995)), fmt(max(values))])
    table(rows, ["clock", "region top", "sinks", "min", "median", "99.5%", "max"], out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the clock_listing.tcl tables")
    parser.add_argument("--build", required=True, help="the build folder of the attempt")
    parser.add_argument("--out", required=True, help="listing to write")
    args = parser.parse_args()
    tables = Path(args.tables)
    build = Path(args.build)
    logs = build / "flow/logs/sky130hd/ouzel_bdp/base"

    # Read the sessions and check that they hold one tree
    print("clock_listing: reading the tables")
    passes, log_counts = trim_passes(logs / "4_1_cts.log", logs / "5_1_grt.log")
    routed_ss = Tree(tables / "routed_slow")
    routed_ff = Tree(tables / "routed_fast")
    grt_ss = Tree(tables / "grt_slow")
    grt_flow = Tree(tables / "grt_flow_slow")
    cts_ss = Tree(tables / "cts_slow")
    for tree in (routed_ff, grt_ss, grt_flow):
        if set(tree.nodes) != set(routed_ss.nodes):
            sys.exit(f"clock_listing: FAIL, {tree.prefix} holds other tree nodes than the routed tree")
    changed = [name for name, node in routed_ss.nodes.items()
               if (node["master"], node["parent"]) != (grt_ss.nodes[name]["master"], grt_ss.nodes[name]["parent"])]
    moved = [name for name, node in cts_ss.nodes.items()
             if (node["master"], node["parent"]) != (grt_ss.nodes[name]["master"], grt_ss.nodes[name]["parent"])]
    drivers = {sink["sink"]: sink["driver"] for sink in grt_ss.all_sinks}
    rehung = [sink["sink"] for sink in routed_ss.all_sinks if drivers.get(sink["sink"]) != sink["driver"]]
    kinds, region, height = classify(routed_ss, passes)
    cts_kinds, cts_region, cts_height = classify(cts_ss, passes)
    for name, kind in cts_kinds.items():
        if kinds.get(name) != kind:
            print(f"clock_listing: note, {name} is {cts_kinds[name]} after the tree and {kinds.get(name)} routed")
    counts = {clock: collections.Counter(kind for name, kind in kinds.items() if routed_ss.nodes[name]["clock"] == clock)
              for clock in CLOCKS}
    for clock in CLOCKS:
        counts[clock]["port to root"] = "-"

    # Share the arrivals and write the sections
    print("clock_listing: sharing the arrivals")
    share_ss = shares(routed_ss, kinds)
    share_ff = shares(routed_ff, kinds)
    share_grt = shares(grt_ss, kinds)
    share_flow = shares(grt_flow, kinds)
    share_cts = shares(cts_ss, cts_kinds)

    out = ["CLOCK TREE LISTING, release 1.3 attempt (6_final.odb, 5_1_grt.odb, 4_cts.odb)", ""]
    out.append("Arrivals are the midpoint of early and late at ss (1.60 V, 100 C) or ff, as the clock-tree")
    out.append("check takes them. Sessions: 'routed ss/ff' 6_final.odb with sign-off's SPEF; 'grt ss'")
    out.append("5_1_grt.odb on its global routes with the clock nets' layer figures (the trim's own basis);")
    out.append("'grt ss flow' the same with the flow's signal layer figures; 'tree ss' 4_cts.odb on the")
    out.append("placement estimate with the clock wire figures.")
    out.append(f"Tree nodes whose cell or driver differs: {len(changed)} between 5_1_grt.odb and 6_final.odb,")
    out.append(f"{len(moved)} between 4_cts.odb and 5_1_grt.odb (which adds the "
               f"{len(grt_ss.nodes) - len(cts_ss.nodes)} pads of the trim on global routes);")
    out.append(f"sinks on another driver between 5_1_grt.odb and 6_final.odb: {len(rehung)}.")
    out.append("")
    print("clock_listing: section 1")
    insertion_section(out, [("routed ss", routed_ss, share_ss), ("routed ff", routed_ff, share_ff),
                            ("grt ss", grt_ss, share_grt)], kinds, counts)
    out.append("")
    out.append("Spread by session")
    for label, tree in (("tree ss (4_cts)", cts_ss), ("grt ss flow figures", grt_flow), ("grt ss clock figures", grt_ss),
                        ("routed ss", routed_ss), ("routed ff", routed_ff)):
        for clock in CLOCKS:
            out.append(f"  {label:<22} {clock:<9} {spread_line(tree, clock)}")
    print("clock_listing: section 2")
    tree_file = tables / "end_trees.txt"
    tree_lines = ends_section(out, "routed ss", routed_ss, share_ss, kinds, grt_ss, share_grt, tree_file)
    tree_lines += [""] + ends_section(out, "routed ff", routed_ff, share_ff, kinds, None, None, tree_file)
    tree_file.write_text("\n".join(tree_lines) + "\n")
    print("clock_listing: section 3")
    chains, delay_ff, delay_grt = pads_section(out, routed_ss, routed_ff, grt_ss, cts_ss, kinds, region,
                                               share_ss, share_ff, log_counts, passes)
    with open(tables / "pad_chains.tsv", "w") as file:
        file.write("\t".join(["clock", "trim", "first pad", "pads", "cells", "region", "padded", "feeds",
                              "sinks below", "ss delay", "grt ss delay", "ff delay"]) + "\n")
        for chain in chains:
            file.write("\t".join(str(value) for value in [
                chain["clock"], chain["trim"], chain["first"], len(chain["members"]),
                " ".join(f"{m}x{n}" for m, n in chain["masters"].items()), chain["region"], chain["padded"],
                chain["target"], chain["sinks"], fmt(chain["delay"], 4), fmt(delay_grt.get(chain["first"]), 4),
                fmt(delay_ff.get(chain["first"]), 4)]) + "\n")
    out.append(f"Every chain: {tables / 'pad_chains.tsv'}")
    print("clock_listing: section 4")
    band_section(out, routed_ss, grt_ss, grt_flow, kinds, tables)
    tree_nets_section(out, routed_ss, grt_ss, share_ss, share_grt, kinds, region, tables,
                      build / "signoff/ouzel_bdp/parasitics/ss_100C_1v60.spef")
    print("clock_listing: section 5")
    out.append("")
    out.extend(clock_power_parts.listing(build, routed_ss, kinds))
    print("clock_listing: section 6")
    untrimmed_section(out, [("routed ss", routed_ss, share_ss), ("routed ff", routed_ff, share_ff),
                            ("grt ss", grt_ss, share_grt), ("tree ss", cts_ss, share_cts)], logs / "4_1_cts.log")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"clock_listing: wrote {args.out}, {len(out)} lines")


if __name__ == "__main__":
    main()
