"""Endpoints of the hold stage by class, before the stage and at sign-off.

python3 scripts/hold_classes.py build/flow/reports/5_2_hold_paths.tsv build/signoff/full/timing/func
"""
import csv
import os
import sys


def signoff_slacks(folder, corner, kind):
    path = os.path.join(folder, corner, "sta.tsv")
    slacks = {}
    with open(path) as table:
        for fields in csv.reader(table, delimiter="\t"):
            if fields[0] == "slack" and fields[2] == kind:
                pin, slack = fields[5], 1000 * float(fields[4])
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"{path}: no {kind} slack")
    return slacks


with open(sys.argv[1]) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows:
    sys.exit(f"{sys.argv[1]}: no endpoint")
fast = signoff_slacks(sys.argv[2], "FF", "hold")
typical = signoff_slacks(sys.argv[2], "TT", "hold")
slow = signoff_slacks(sys.argv[2], "SS", "setup")

print("class\tendpoints\tbuffers\tworst hold FF before\tworst hold TT before\tworst hold FF after"
      "\tworst hold TT after\tworst setup SS before\tworst setup SS after\tsetup given up, largest")
for name in ("scan", "functional", "sram", "other"):
    members = [row for row in rows if row["class"] == name]
    if not members:
        continue
    missing = [row["pin"] for row in members if row["pin"] not in fast or row["pin"] not in slow]
    if missing:
        sys.exit(f"no sign-off slack for {', '.join(missing[:5])}")
    setup_before = [float(row["setup_slow_before"]) for row in members if row["setup_slow_before"] != "none"]
    given_up = [float(row["setup_slow_before"]) - slow[row["pin"]] for row in members
                if row["setup_slow_before"] != "none"]
    print("\t".join([name, str(len(members)), str(sum(int(row["buffers"]) for row in members)),
                     f"{min(float(row['hold_fast_before']) for row in members):.1f}",
                     f"{min(float(row['hold_typical_before']) for row in members):.1f}",
                     f"{min(fast[row['pin']] for row in members):.1f}",
                     f"{min(typical.get(row['pin'], 1e9) for row in members):.1f}",
                     f"{min(setup_before):.1f}", f"{min(slow[row['pin']] for row in members):.1f}",
                     f"{max(given_up):.1f}"]))
