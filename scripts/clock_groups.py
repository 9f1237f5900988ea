#!/usr/bin/env python3
"""Compare clock trees stage by stage, from the tables of clock_groups.tcl.

Usage: clock_groups.py OUT LABEL=PREFIX [LABEL=PREFIX ...]

Each PREFIX names the .nodes.tsv and .sinks.tsv of one database at one
corner. The first is the reference for the path listing. Sinks are grouped
by the region top above them (band, the arm or its row channels, crown
and the banks' port 0 branch), by whether a clock gate or a leaf buffer drives them, and by unit
(the stream input's and the scheduler's registers, the port registers and
the SRAM clock pins). Arrivals are midpoints of early and late, in ns.
"""
import csv
import re
import statistics
import sys

def load(prefix):
    nodes = {}
    with open(prefix + ".nodes.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            # Escapes of bus brackets differ between databases
            row["node"] = row["node"].replace("\\", "")
            row["driver"] = row["driver"].replace("\\", "")
            nodes[row["node"]] = row
    sinks = {}
    with open(prefix + ".sinks.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["sink"] = row["sink"].replace("\\", "")
            row["driver"] = row["driver"].replace("\\", "")
            sinks[row["sink"]] = row
    if not nodes or not sinks:
        sys.exit(f"clock_groups: FAIL {prefix} has no nodes or no sinks")
    return nodes, sinks


def number(text):
    return float(text) if text not in ("", None) else None


def ancestors(nodes, name):
    chain = []
    seen = set()
    while name in nodes and name not in seen:
        seen.add(name)
        chain.append(name)
        name = nodes[name]["driver"]
    return chain


def region_of(nodes, driver):
    for name in ancestors(nodes, driver):
        match = re.search(r"_(band|arm\d*|crown|bank\d*)_top$", name)
        if match:
            return match.group(1)
    return "other"


def groups_of(nodes, sink, row):
    driver = row["driver"]
    region = region_of(nodes, driver)
    master = nodes.get(driver, {}).get("master", "")
    kind = "gated" if "sdlclkp" in master else "free"
    groups = [f"{row['clock']} {region}", f"{row['clock']} {region} {kind}"]
    if sink.startswith("u_stream_in."):
        groups.append(f"{row['clock']} stream input")
    if sink.startswith("u_sched."):
        groups.append(f"{row['clock']} scheduler")
    if row["port"] == "1":
        groups.append(f"{row['clock']} port registers")
        if sink.startswith("u_stream_in."):
            groups.append(f"{row['clock']} port registers, stream input")
    if sink.endswith("/clk0") or sink.endswith("/clk1"):
        groups.append(f"{row['clock']} SRAM clock pins")
    return groups


def register_mean(sinks, clock):
    values = [number(r["arrival"]) for s, r in sinks.items()
              if r["clock"] == clock and not (s.endswith("/clk0") or s.endswith("/clk1"))
              and number(r["arrival"]) is not None]
    return statistics.fmean(values)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = sys.argv[1]
    states = []
    for argument in sys.argv[2:]:
        label, prefix = argument.split("=", 1)
        states.append((label, *load(prefix)))
    lines = []
    emit = lines.append

    # Group table
    emit("Sink groups: count, then per stage min / median / max arrival and the median's offset "
         "from the clock's register mean (ns, midpoint of early and late)")
    reference_nodes, reference_sinks = states[0][1], states[0][2]
    membership = {}
    for sink, row in reference_sinks.items():
        for group in groups_of(reference_nodes, sink, row):
            membership.setdefault(group, []).append(sink)
    means = {label: {c: register_mean(s, c) for c in ("clk", "axil_clk")} for label, _, s in states}
    for label, _, _ in states:
        emit(f"  register mean at {label}: clk {means[label]['clk']:.3f}, axil_clk {means[label]['axil_clk']:.3f}")
    header = f"{'group':40s} {'n':>5s}" + "".join(f" {label:>28s}" for label, _, _ in states)
    emit(header)
    for group in sorted(membership):
        members = membership[group]
        clock = group.split()[0]
        cells = []
        for label, nodes, sinks in states:
            values = sorted(number(sinks[s]["arrival"]) for s in members
                            if s in sinks and number(sinks[s]["arrival"]) is not None)
            if not values:
                cells.append(f" {'--':>28s}")
                continue
            median = statistics.median(values)
            cells.append(f" {values[0]:6.3f}/{median:6.3f}/{values[-1]:6.3f} {median - means[label][clock]:+6.3f}")
        emit(f"{group:40s} {len(members):5d}" + "".join(cells))

    # Port registers farthest from the mean in the last stage
    last_label, last_nodes, last_sinks = states[-1]
    emit("")
    emit(f"Port registers farthest from the mean at {last_label}, with their offsets at every stage (ns)")
    offsets = []
    for sink, row in last_sinks.items():
        if row["port"] == "1" and number(row["arrival"]) is not None:
            offsets.append((abs(number(row["arrival"]) - means[last_label][row["clock"]]), sink, row["clock"]))
    offsets.sort(reverse=True)
    emit(f"{'sink':52s}" + "".join(f" {label:>12s}" for label, _, _ in states))
    for _, sink, clock in offsets[:12]:
        cells = []
        for label, nodes, sinks in states:
            value = number(sinks.get(sink, {}).get("arrival"))
            cells.append(f" {value - means[label][clock]:+12.3f}" if value is not None else f" {'--':>12s}")
        emit(f"{sink:52s}" + "".join(cells))

    # Paths to the earliest and latest registers of the last stage
    clk_regs = [(number(r["arrival"]), s) for s, r in last_sinks.items()
                if r["clock"] == "clk" and number(r["arrival"]) is not None]
    clk_regs.sort()
    picks = [("earliest", clk_regs[0][1]), ("latest", clk_regs[-1][1])]
    for tag, sink in picks:
        emit("")
        emit(f"Path to the {tag} clk sink at {last_label}: {sink}")
        emit("  per stage: node delay / output slew (ns) and net length on met1..met4 (um)")
        chain = list(reversed(ancestors(last_nodes, last_sinks[sink]["driver"])))
        emit(f"  {'node':34s} {'master':22s}" + "".join(f" {label:>36s}" for label, _, _ in states))
        for name in chain:
            master = last_nodes[name]["master"].replace("sky130_fd_sc_hd__", "")
            cells = []
            for label, nodes, _ in states:
                row = nodes.get(name)
                if row is None:
                    cells.append(f" {'absent':>36s}")
                    continue
                lengths = "/".join(f"{float(row[m]):.0f}" for m in ("met1", "met2", "met3", "met4"))
                cells.append(f" {number(row['delay']) or 0:6.3f} {number(row['slew']) or 0:6.3f} {lengths:>22s}")
            emit(f"  {name[:34]:34s} {master[:22]:22s}" + "".join(cells))
        for label, _, sinks in states:
            emit(f"  sink arrival at {label}: {sinks[sink]['arrival']}")

    # Clock cells that changed between the first and the last stage
    first_label, first_nodes, _ = states[0]
    emit("")
    emit(f"Clock cells changed from {first_label} to {last_label}")
    changed = [(n, first_nodes[n]["master"], last_nodes[n]["master"]) for n in last_nodes
               if n in first_nodes and first_nodes[n]["master"] != last_nodes[n]["master"]]
    added = [n for n in last_nodes if n not in first_nodes]
    removed = [n for n in first_nodes if n not in last_nodes]
    emit(f"  resized {len(changed)}, added {len(added)}, removed {len(removed)}")
    for name, before, after in sorted(changed):
        emit(f"  {name}: {before.replace('sky130_fd_sc_hd__', '')} to {after.replace('sky130_fd_sc_hd__', '')}")
    for name in sorted(added)[:40]:
        emit(f"  added {name} ({last_nodes[name]['master'].replace('sky130_fd_sc_hd__', '')})")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
