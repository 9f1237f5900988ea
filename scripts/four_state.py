#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
NETLIST = "build/flow/results/sky130hd/ouzel_bdp/base/1_2_yosys.v"


def log(message):
    print(f"four_state: {message}", flush=True)


def verdict(failure, summary):
    if failure:
        print(f"four_state: FAIL {failure}", flush=True)
        sys.exit(1)
    print(f"four_state: PASS {summary}", flush=True)
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, NETLIST))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/own/four_state"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_models = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sram_model = f"{pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"

    for path in (arguments.netlist, f"{cell_models}/sky130_fd_sc_hd.v", f"{cell_models}/primitives.v", sram_model):
        if not os.path.isfile(path):
            verdict(f"missing {path}", "")
    os.makedirs(arguments.work, exist_ok=True)

    # Copy the netlist and a quiet SRAM model
    # The model declares its memory after the blocks that read it, which
    # Icarus refuses, so the declaration moves up in the copy.
    netlist_copy = os.path.join(arguments.work, "netlist.v")
    shutil.copyfile(arguments.netlist, netlist_copy)
    log(f"netlist {arguments.netlist}")
    sram_copy = os.path.join(arguments.work, "sram.v")
    with open(sram_model) as source, open(sram_copy, "w") as copy:
        text = source.read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if memory:
            text = text.replace(memory.group(0), "")
            text = text.replace("  reg  csb0_reg;", memory.group(0) + "  reg  csb0_reg;", 1)
        copy.write(text)

    # Compile
    # UNIT_DELAY gives the kit's flops and latches a 1 ns clock-to-output, so
    # that registers behind a clock gate never see a new value in the same step.
    simulation = os.path.join(arguments.work, "four_state.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_tb",
               "-o", simulation, os.path.join(ROOT, "tests/four_state_tb.v"), netlist_copy,
               f"{cell_models}/primitives.v", f"{cell_models}/sky130_fd_sc_hd.v", sram_copy]
    log("compiling with iverilog")
    start = time.time()
    with open(compile_log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    if code != 0:
        verdict("iverilog " + ("timed out" if code is None else f"exited with {code}") +
                f", see {compile_log}", "")
    log(f"compiled in {time.time() - start:.0f} s")

    # Simulate
    log("running reset and 60 clk cycles")
    start = time.time()
    simulation_log = os.path.join(arguments.work, "simulation.log")
    result = None
    reason = ""
    with open(simulation_log, "w") as output:
        process = subprocess.Popen(["vvp", "-n", simulation], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            output.write(line)
            if line.startswith("four_state_tb:"):
                print(line.rstrip(), flush=True)
                fields = line.split(maxsplit=2)
                if fields[1] in ("PASS", "FAIL"):
                    result = fields[1]
                    reason = fields[2].strip() if len(fields) > 2 else ""
        code = process.wait()
        if not timer.is_alive():
            code = None
        timer.cancel()
    log(f"simulated in {time.time() - start:.0f} s")

    if code != 0 or result is None:
        verdict("vvp " + ("timed out" if code is None else f"exited with {code}") +
                f" without a verdict, see {simulation_log}", "")
    if result != "PASS":
        unknown = re.findall(r"^four_state_tb: unknown (\S+)", open(simulation_log).read(), re.M)
        verdict(f"{reason} ({', '.join(unknown)}), see {simulation_log}", "")
    verdict("", f"{reason}, no control output unknown after reset")


if __name__ == "__main__":
    main()
