#!/usr/bin/env python3
"""Bank load bound for every BEAMS"""

import sys

import numpy as np


# Count the row streams of every bank for each choice of window shifts
# Window w reads rows w + 3 + m and w + 4 + m, where m is one of two adjacent
# integers for every window (the full-rate limits), and both rows lie in the
# buffer. Row r sits in bank r mod banks.
def bank_loads(beams):
    windows = beams + 2
    rows = beams + 8
    banks = (rows + 3) // 4
    choices = np.arange(1 << windows, dtype=np.uint32)
    for lowest in range(-4, 4):
        loads = np.zeros((len(choices), banks), dtype=np.int8)
        inside = np.ones(len(choices), dtype=bool)
        for window in range(windows):
            shift = lowest + ((choices >> window) & 1).astype(np.int64)
            lower = window + 3 + shift
            upper = lower + 1
            inside &= (lower >= 0) & (upper < rows)
            for bank in range(banks):
                loads[:, bank] += ((lower % banks) == bank) | ((upper % banks) == bank)
        if inside.any():
            yield lowest, banks, loads[inside]


# Print the most streams on a bank and the most reads beyond port 1's eight
# in eight cycles, summed over the even and over the odd banks
def main():
    print("beams windows banks streams spare_even spare_odd")
    for beams in range(12, 21):
        streams = 0
        excess = [0, 0]
        for lowest, banks, loads in bank_loads(beams):
            over = np.clip(loads.astype(np.int64) - 8, 0, None)
            streams = max(streams, int(loads.max()))
            for parity in range(2):
                excess[parity] = max(excess[parity], int(over[:, parity::2].sum(axis=1).max()))
        print(f"{beams} {beams + 2} {banks} {streams} {excess[0]} {excess[1]}")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
