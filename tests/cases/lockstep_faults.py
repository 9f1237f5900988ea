#!/usr/bin/env python3
# Retiming faults in copies of the RTL

import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: lockstep_faults.py RTL_DIR FAULT_DIR")
source, target = sys.argv[1:]

# Each fault is one edit of one file, which must match exactly once
FAULTS = {
    # Decode the spare select without its register, so the spare bus shows
    # the word of the bank whose read is one cycle younger
    "spare": ("bdp_xbar.sv",
              "        always_ff @(posedge clk) begin\n"
              "            spare_select <= spare_bank == 3'(bank);\n"
              "        end\n",
              "        assign spare_select = spare_bank == 3'(bank);\n"),
    # Look the bow entry up without the write that lands at the next edge
    "bow": ("bdp_addr.sv",
            "assign bow_step = load_step ? bow_load_value[8 * index_step[1:0] +: 8] : bow_entry_at(bow, index_step);",
            "assign bow_step = bow_entry_at(bow, index_step);"),
    # Start the scheduler's copy of the drain one column early
    "drain": ("bdp_sched.sv",
              "end else if (column_valid && column_phase == 3'd7) begin",
              "end else if (column_valid && column_phase == 3'd6) begin"),
}

for name, (file, old, new) in FAULTS.items():
    folder = os.path.join(target, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    path = os.path.join(folder, file)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"lockstep_faults: {name}: the edit does not match {file} exactly once")
    open(path, "w").write(text.replace(old, new))
    print(f"lockstep_faults: wrote {folder} ({name} fault in {file})")
