#!/usr/bin/env python3
# Overlap stage faults in copies of the RTL

import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: overlap_faults.py RTL_DIR FAULT_DIR")
source, target = sys.argv[1:]

# Each fault is one edit of bdp_beam.sv, which must match exactly once
FAULTS = {
    # Let the top digit of k (bits 7:6) select 2n where it selects 3n, so the
    # overlap is wrong for k from 192 up with a nonzero sum
    "digit": ("| {12{digit_select[digit][2]}} & neighbor_triple;",
              "| {12{digit_select[digit][2]}} & (digit == 3 ? {1'b0, neighbor_sum, 1'b0} : neighbor_triple);"),
    # Add one to the triple when neither neighbor is at an end of its range,
    # a pair that the sweep over k, center and sum never applies
    "split": ("+ {2'b00, dose_left, 1'b0} + {2'b00, dose_right, 1'b0};",
              "+ {2'b00, dose_left, 1'b0} + {2'b00, dose_right, 1'b0}\n"
              "                         + 12'(dose_left != 9'd511 && dose_right != 9'd0);"),
}

for name, (old, new) in FAULTS.items():
    folder = os.path.join(target, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    path = os.path.join(folder, "bdp_beam.sv")
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"overlap_faults: {name}: the edit does not match bdp_beam.sv exactly once")
    open(path, "w").write(text.replace(old, new))
    print(f"overlap_faults: wrote {folder} ({name} fault)")
