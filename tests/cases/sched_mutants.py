#!/usr/bin/env python3
# Spare-pick mutants of the scheduler in copies of the RTL

import os
import shutil
import sys

if len(sys.argv) < 3:
    sys.exit("usage: sched_mutants.py RTL_DIR MUTANT_DIR [NAME ...]")
source, target = sys.argv[1:3]

# Each mutant is one edit of bdp_sched.sv, which must match exactly once.
# An edit applies to every bank, entry and age class that its line covers,
# unless it names them.
MUTANTS = {
    # Rank no two candidates of one age class, so a tie issues no spare read
    "same": ("beats[b][j] = |(candidate_class[b] & younger) || (same && busier[b][j]);",
             "beats[b][j] = |(candidate_class[b] & younger) || (1'b0 && busier[b][j]);"),
    # Hold back every request between its first and its last chance
    "hold_all": ("&& !(spare_candidate[e] && !write_next[b] && a < CLASSES - 1);",
                 "&& !(1'b1 && a < CLASSES - 1);"),
    # Take no spare candidate from age class 3 when it is the next class.
    # The beam count test passes with it, because the request is offered
    # again from age 4 and each bank parity needs at most three of its four
    # free port 0 cycles in 8.
    "next_class_3": ("in_next[i] = |(member[i] & next);",
                     "in_next[i] = |(member[i] & next & ~CLASSES'(8));"),
    # Offer a request after its first chance only while it is held back,
    # and never at its last chance
    "hold_inverted": ("&& !(spare_candidate[e] && !write_next[b] && a < CLASSES - 1);",
                      "&& (spare_candidate[e] && !write_next[b] && a < CLASSES - 1);"),
    # Lose the upper half's count of three in every merge of eight leaves of
    # the backlog count. The beam count test passes with it. It only reorders
    # a tie, and with an odd bank count four leaves hold two windows, which
    # never make three requests to one bank.
    "count_merge": ("merged = partial[i] | partial[i + span];",
                    "merged = partial[i] | (partial[i + span] & ~(span == 4 ? COUNT_LIMIT'(4) : '0));"),
    # Rank bank 5 above bank 3 on every tie, so that both take the spare
    # read when bank 3 holds more pending requests
    "rank_5_over_3": ("busier_now[j][b] = !busier_now[b][j];",
                      "busier_now[j][b] = !busier_now[b][j] || (j == 5 && b == 3);"),
}

names = sys.argv[3:] or list(MUTANTS)
for name in names:
    if name not in MUTANTS:
        sys.exit(f"sched_mutants: no mutant {name}")
    old, new = MUTANTS[name]
    folder = os.path.join(target, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    path = os.path.join(folder, "bdp_sched.sv")
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"sched_mutants: {name}: the edit does not match bdp_sched.sv exactly once")
    open(path, "w").write(text.replace(old, new))
    print(f"sched_mutants: wrote {folder} ({name})")
