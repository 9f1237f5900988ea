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
    # Gate the port 0 word with the spare request instead of the read in
    # flight, so the spare read register takes a word only when the next
    # spare read falls in the same bank
    "spare": ("bdp_bank.sv",
              "assign spare_data = {32{spare_pending}} & port0_dout;",
              "assign spare_data = {32{spare_enable}} & port0_dout;"),
    # Look the bow entry up without the write that lands at the next edge
    "bow": ("bdp_addr.sv",
            "assign bow_step = load_step ? bow_load_value[8 * index_step[1:0] +: 8] : bow_entry_at(bow, index_step);",
            "assign bow_step = bow_entry_at(bow, index_step);"),
    # Look entry 0 up for a line-start word without the write that lands
    "first": ("bdp_addr.sv",
              "assign bow_first = load_first ? bow_load_value[7:0] : bow[0];",
              "assign bow_first = bow[0];"),
    # Announce no load when a register reset clears the table
    "reset": ("bdp_regs.sv",
              "assign bow_reset_due = reset && (reset_seen || test_mode);",
              "assign bow_reset_due = 1'b0;"),
    # Announce a write in its first clk cycle instead of the second
    "ready_seen": ("bdp_regs.sv",
                   "assign write_due_cycle = write_ready && (ready_seen || test_mode);",
                   "assign write_due_cycle = write_ready && (!ready_seen || test_mode);"),
    # Announce a register reset in its first clk cycle instead of the second
    "reset_seen": ("bdp_regs.sv",
                   "assign bow_reset_due = reset && (reset_seen || test_mode);",
                   "assign bow_reset_due = reset && (!reset_seen || test_mode);"),
    # Wait for the second clk cycle of a write in test mode too
    "test_write": ("bdp_regs.sv",
                   "assign write_due_cycle = write_ready && (ready_seen || test_mode);",
                   "assign write_due_cycle = write_ready && ready_seen;"),
    # Wait for the second clk cycle of a register reset in test mode too
    "test_reset": ("bdp_regs.sv",
                   "assign bow_reset_due = reset && (reset_seen || test_mode);",
                   "assign bow_reset_due = reset && reset_seen;"),
    # Clear the beam port registers from the core reset itself, one edge
    # late, so the beam data shows the running state in a reset's first cycle
    "port_clear": ("ouzel_bdp.sv",
                   ".output_clear          (core_reset_next),",
                   ".output_clear          (core_reset),"),
    # Decode the digit selects from the coefficient before the write, so
    # the overlap keeps the previous k until the beam's next write
    "digit": ("bdp_beam.sv",
              "digit_select[digit] <= {loaded[2*digit +: 2] == 2'd3, loaded[2*digit +: 2] == 2'd2,\n"
              "                                    loaded[2*digit +: 2] == 2'd1};",
              "digit_select[digit] <= {coefficient[2*digit +: 2] == 2'd3, coefficient[2*digit +: 2] == 2'd2,\n"
              "                                    coefficient[2*digit +: 2] == 2'd1};"),
    # Recode the gain from the coefficient before the write, so the gain
    # stage keeps the previous gain until the beam's next write
    "gain_digit": ("bdp_beam.sv",
                   "bits = {2'b00, loaded[8 + 5 * half +: 5]};",
                   "bits = {2'b00, coefficient[8 + 5 * half +: 5]};"),
    # Choose the bow entry with the flag of the next visit instead of the
    # registered one
    "bow_choice": ("bdp_addr.sv",
                   "assign visit_bow = visit_flag ? visit_bow_first : visit_bow_step;",
                   "assign visit_bow = flag ? visit_bow_first : visit_bow_step;"),
    # Clear the position with the flag of the next visit instead of the
    # registered one
    "position_clear": ("bdp_addr.sv",
                       "assign visit_position = visit_flag ? 15'd0 : visit_position_step;",
                       "assign visit_position = flag ? 15'd0 : visit_position_step;"),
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
