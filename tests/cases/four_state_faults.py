#!/usr/bin/env python3
# Register reset removed from a copy of the netlist

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: four_state_faults.py NETLIST FAULTY_NETLIST")
source, target = sys.argv[1:]
text = open(source).read()

# Tie the first stage of the register reset synchronizer high, so that
# axil_rst_n never reaches the AXI4-Lite slave or the registers
instance = r"\u_register_reset.stage[0]$_DFF_P_"
match = re.search(r"(?<=\s)" + re.escape(instance) + r"\s+\(", text)
if not match:
    sys.exit(f"four_state_faults: no instance {instance} in {source}")
end = text.index(";", match.start())
statement, count = re.subn(r"\.D\(\s*axil_rst_n\s*\)", ".D(1'b1)", text[match.start():end])
if count != 1:
    sys.exit(f"four_state_faults: {instance} does not sample axil_rst_n")
text = text[:match.start()] + statement + text[end:]
print(f"four_state_faults: {instance} now samples 1'b1 in place of axil_rst_n")

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text)
print(f"four_state_faults: wrote {target}")
