#!/usr/bin/env python3
# Scan chain faults for the scan shift simulation

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_shift

if len(sys.argv) != 3:
    sys.exit("usage: scan_shift_faults.py NETLIST FAULTY_NETLIST")
source, target = sys.argv[1:]

# Trace the good chains
cells, loads = scan_shift.read_netlist(source)
chains, problems = scan_shift.trace(cells, loads)
if problems or any(members is None or len(members) < 800 for members, _ in chains[2:7]):
    sys.exit(f"scan_shift_faults: {source} has no usable chains 2 to 6")

# Swap the scan inputs of the 700th flops of chains 2 and 5, and leave
# the scan input of the 700th flop of chain 6 open
first = chains[2][0][700]
second = chains[5][0][700]
cut = chains[6][0][700]
change = {
    first: cells[second][1]["SCD"],
    second: cells[first][1]["SCD"],
    cut: "",
}
for name, net in change.items():
    print(f"scan_shift_faults: SCD of {name} now on '{net}'")

# Rewrite the three instances
text = open(source).read()
for name, net in change.items():
    start = re.search(r"(?<=\s)" + re.escape(name) + r"\s+\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda match: f".SCD({net} )", text[start:end])
    text = text[:start] + statement + text[end:]
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text)
print(f"scan_shift_faults: wrote {target}")
