#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BASE = "build/flow/results/sky130hd/ouzel_bdp/base"
REPORT = "build/flow/reports/sky130hd/ouzel_bdp/base/scan_chains.txt"
CHAINS = 8
PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(PREFIX + r"(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(PREFIX + r"(inv|clkinv)_\d+$")
FLOP = re.compile(PREFIX + r"sdf\w+_\d+$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")


def log(message):
    print(f"scan_shift: {message}", flush=True)


def verdict(failures, summary):
    if failures:
        print(f"scan_shift: FAIL {'; '.join(failures)}", flush=True)
        sys.exit(1)
    print(f"scan_shift: PASS {summary}", flush=True)
    sys.exit(0)


# Read the flat netlist into cells and net loads
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    loads = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("assign "):
            match = ASSIGN.match(statement)
            if not match:
                raise ValueError(f"unparsed assign: {statement[:120]}")
            name = f"assign {match.group(1)}"
            cells[name] = (PREFIX + "buf_assign", {"A": match.group(2), "X": match.group(1)})
            loads.setdefault(match.group(2), []).append((name, "A"))
            continue
        if not statement.startswith(PREFIX) and not statement.startswith("sky130_sram"):
            continue
        head, _, body = statement.partition("(")
        parts = head.split()
        if len(parts) != 2:
            raise ValueError(f"unparsed instance: {statement[:120]}")
        master, name = parts
        pins = {pin: net.strip() for pin, net in PIN.findall("(" + body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK") and net:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


# Find the scan inputs and scan outputs that a net reaches through buffers
def reach(net, polarity, cells, loads, seen):
    hits = []
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match:
        hits.append(("out", int(match.group(1)), polarity))
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if FLOP.match(master) and pin == "SCD":
            hits.append(("flop", name, polarity))
        elif pin == "A" and (BUFFER.match(master) or master == PREFIX + "buf_assign"):
            output = pins.get("X", "")
            if output and output not in seen:
                seen.add(output)
                hits += reach(output, polarity, cells, loads, seen)
        elif pin == "A" and INVERTER.match(master):
            output = pins.get("Y", "")
            if output and output not in seen:
                seen.add(output)
                hits += reach(output, polarity ^ 1, cells, loads, seen)
    return hits


# Walk each chain from scan_in to scan_out
def trace(cells, loads):
    chains = []
    problems = []
    placed = set()
    for chain in range(CHAINS):
        members = []
        polarity = 0
        net = f"scan_in[{chain}]"
        while True:
            hits = reach(net, polarity, cells, loads, {net})
            if len(hits) != 1:
                after = f"flop {members[-1]}" if members else f"scan_in[{chain}]"
                what = "no scan input or scan_out" if not hits else f"{len(hits)} scan inputs"
                problems.append(f"chain {chain} reaches {what} after {after}")
                members = None
                break
            kind, target, polarity = hits[0]
            if kind == "out":
                if target != chain:
                    problems.append(f"chain {chain} ends at scan_out[{target}]")
                    members = None
                break
            if target in placed:
                problems.append(f"chain {chain} runs into flop {target} a second time")
                members = None
                break
            placed.add(target)
            members.append(target)
            net = cells[target][1].get("Q", "")
        chains.append((members, polarity))
    flops = sum(1 for master, _ in cells.values() if FLOP.match(master))
    if flops != len(placed):
        problems.append(f"{flops - len(placed)} of {flops} scan flops lie in no chain")
    return chains, problems


# Read the chain lengths from the flow's scan report
def read_report(path):
    lengths = {}
    for line in open(path):
        if line.startswith("chain "):
            fields = line.split()
            lengths[int(fields[1])] = int(fields[3])
    return lengths


def run(command, log_path, timeout):
    with open(log_path, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, BASE, "6_final.v"))
    parser.add_argument("--report", default=os.path.join(ROOT, REPORT),
                        help="scan chain report to compare with, used when it exists")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/own/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_models = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sram_model = f"{pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    failures = []

    for path in (arguments.netlist, f"{cell_models}/sky130_fd_sc_hd.v", f"{cell_models}/primitives.v", sram_model):
        if not os.path.isfile(path):
            verdict([f"missing {path}"], "")
    os.makedirs(arguments.work, exist_ok=True)

    # Trace the chains in the netlist
    log(f"reading {arguments.netlist}")
    try:
        cells, loads = read_netlist(arguments.netlist)
    except ValueError as error:
        verdict([str(error)], "")
    log(f"{len(cells)} cells, tracing {CHAINS} chains")
    chains, problems = trace(cells, loads)
    failures += problems
    for chain, (members, polarity) in enumerate(chains):
        if members is not None:
            inverted = ", inverted" if polarity else ""
            log(f"chain {chain}: {len(members)} flops{inverted}")
    for problem in problems:
        log(problem)

    # Compare with the flow's report
    lengths = {chain: len(members) for chain, (members, _) in enumerate(chains) if members is not None}
    if os.path.isfile(arguments.report):
        reported = read_report(arguments.report)
        log(f"comparing with {arguments.report}")
        for chain in range(CHAINS):
            if chain not in reported:
                failures.append(f"chain {chain} missing from the report")
            elif chain in lengths and lengths[chain] != reported[chain]:
                failures.append(f"chain {chain} has {lengths[chain]} flops, the report {reported[chain]}")
            if chain in reported:
                lengths[chain] = reported[chain]
    else:
        log(f"no report at {arguments.report}, lengths come from the netlist alone")
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        failures.append(f"no length known for chains {missing}, nothing simulated")
        verdict(failures, "")

    # Make quiet run-time copies of the SRAM model and a netlist without taps
    sram_copy = os.path.join(arguments.work, "sram.v")
    # The model declares its memory after the blocks that read it, which
    # Icarus refuses, so the declaration moves up in the copy.
    with open(sram_model) as source, open(sram_copy, "w") as copy:
        text = source.read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if memory:
            text = text.replace(memory.group(0), "")
            text = text.replace("  reg  csb0_reg;", memory.group(0) + "  reg  csb0_reg;", 1)
        copy.write(text)
    netlist_copy = os.path.join(arguments.work, "netlist.v")
    with open(arguments.netlist) as source, open(netlist_copy, "w") as copy:
        for line in source:
            if "__tapvpwrvgnd_" not in line:
                copy.write(line)

    # Compile
    # UNIT_DELAY gives the kit's flops and latches a 1 ns clock-to-output, so
    # that no flop sees its neighbour's new value through a zero-delay clock tree.
    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
               "-o", simulation, os.path.join(ROOT, "tests/scan_shift_tb.v"), netlist_copy,
               f"{cell_models}/primitives.v", f"{cell_models}/sky130_fd_sc_hd.v", sram_copy]
    log("compiling with iverilog")
    start = time.time()
    code = run(command, os.path.join(arguments.work, "compile.log"), arguments.timeout)
    if code != 0:
        failures.append("iverilog " + ("timed out" if code is None else f"exited with {code}") +
                        f", see {arguments.work}/compile.log")
        verdict(failures, "")
    log(f"compiled in {time.time() - start:.0f} s")

    # Simulate
    plusargs = []
    for chain in range(CHAINS):
        polarity = chains[chain][1] if chains[chain][0] is not None else 0
        plusargs += [f"+length{chain}={lengths[chain]}", f"+inverted{chain}={polarity}"]
    log("shifting at 50 ns, lengths " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))
    start = time.time()
    simulation_log = os.path.join(arguments.work, "simulation.log")
    with open(simulation_log, "w") as output:
        process = subprocess.Popen(["vvp", "-n", simulation] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        result = None
        for line in process.stdout:
            output.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line.rstrip(), flush=True)
                if line.startswith("scan_shift_tb: PASS") or line.startswith("scan_shift_tb: FAIL"):
                    result = line.split()[1]
        code = process.wait()
        if not timer.is_alive():
            code = None
        timer.cancel()
    log(f"simulated in {time.time() - start:.0f} s")
    if code != 0 or result is None:
        failures.append("vvp " + ("timed out" if code is None else f"exited with {code}") +
                        f" without a verdict, see {simulation_log}")
    elif result != "PASS":
        failures.append(f"shifted pattern came back wrong, see {simulation_log}")

    total = sum(lengths.values())
    verdict(failures, f"{CHAINS} chains, {total} flops, every bit shifted back at its chain's length")


if __name__ == "__main__":
    main()
