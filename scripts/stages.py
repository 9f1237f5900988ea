#!/usr/bin/env python3
"""Flow stages by content

A checkout is laid anew in every session while build/ is kept, so every
source is newer than every result and make would redo the whole flow. This
script keeps a hash of each stage's inputs, chained through the stages. Before
a flow run, 'settle' touches the results of every stage whose inputs are
unchanged, in flow order, and stops at the first stage that changed, which
make then redoes with all that follows. After a run, 'record STAGE' stores
the hashes of the stages up to STAGE.
"""

import hashlib
import json
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "flow"
PART = Path("sky130hd") / "ouzel_bdp" / "base"
STAMPS = WORK / "stamps.json"


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return ["design.json"] + design["files"]


# Stage, its own inputs, and the prefixes of what it writes
STAGES = [
    ("views", ["flow/cell_list.tcl", "flow/sram_views.tcl"], None),
    ("synth", design_files() + ["constraints/func.sdc", "flow/config.mk", "flow/synth.tcl",
                                "flow/partial_product.v"],
     ["1_", "clock_period.txt", "mem.json"]),
    ("floorplan", ["flow/layer_rc.tcl", "flow/footprint.tcl", "flow/macros.tcl", "flow/tapcell.tcl",
                   "flow/band.tcl", "flow/pdn.tcl"], ["2_"]),
    ("place", ["flow/pre_place.tcl", "flow/post_place.tcl", "flow/scan.tcl", "flow/tie_padding.tcl", "flow/repair_cells.tcl"], ["3_"]),
    ("cts", ["flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/clock_rc.tcl", "flow/clock_trim.tcl"], ["4_", "cts_"]),
    ("grt", ["flow/pre_route.tcl", "flow/post_grt.tcl", "flow/clock_layer_rc.tcl", "flow/grt_trim.tcl",
             "flow/clock_routes.tcl"],
     ["5_1_", "route.guide", "congestion", "5_global_route", "grt_"]),
    ("detail", ["flow/pre_detail_route.tcl"], ["5_2_", "5_3_", "maze.log", "5_route_drc", "drt_"]),
    ("eco", ["flow/eco.tcl", "flow/eco_timing.tcl", "flow/repair_cells.tcl", "flow/clock_skew.tcl"], ["5_4_", "5_route."]),
    ("finish", ["flow/pre_final.tcl"], ["6_", "final_"]),
]
NAMES = [stage[0] for stage in STAGES]


def hashes():
    chain = hashlib.sha256()
    result = {}
    for name, inputs, _ in STAGES:
        for item in inputs:
            chain.update(item.encode())
            chain.update((ROOT / item).read_bytes())
        result[name] = chain.hexdigest()
    return result


def outputs(name, prefixes):
    if prefixes is None:
        return sorted(p for p in (WORK / "views").glob("*") if p.is_file())
    found = []
    for kind in ("results", "logs", "reports", "objects"):
        folder = WORK / kind / PART
        if folder.is_dir():
            found += [p for p in folder.iterdir()
                      if p.is_file() and any(p.name.startswith(x) for x in prefixes)]
    return sorted(found)


def settle():
    stamps = json.loads(STAMPS.read_text()) if STAMPS.exists() else {}
    current = hashes()
    moment = time.time()
    for name, _, prefixes in STAGES:
        files = outputs(name, prefixes)
        if stamps.get(name) != current[name] or not files:
            print(f"stages: {name} changed or not built, make decides from here")
            return
        moment += 1
        for path in files:
            os.utime(path, (moment, moment))
        print(f"stages: {name} unchanged, {len(files)} files kept")
    print("stages: every stage unchanged")


def record(last):
    stamps = json.loads(STAMPS.read_text()) if STAMPS.exists() else {}
    current = hashes()
    for name in NAMES[:NAMES.index(last) + 1]:
        stamps[name] = current[name]
    for name in NAMES[NAMES.index(last) + 1:]:
        stamps.pop(name, None)
    STAMPS.parent.mkdir(parents=True, exist_ok=True)
    STAMPS.write_text(json.dumps(stamps, indent=1) + "\n")
    print(f"stages: recorded up to {last}")


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1] == "settle":
        settle()
    elif len(sys.argv) == 3 and sys.argv[1] == "record" and sys.argv[2] in NAMES:
        record(sys.argv[2])
    else:
        sys.exit(f"usage: stages.py settle | record {{{'|'.join(NAMES)}}}")
