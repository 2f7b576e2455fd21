"""Setup and hold slack in every mode and corner, and clock skew, of two
sign-off runs of one level, side by side, from each run's report.json.

    python3 scripts/slack_compare.py BEFORE_DIR AFTER_DIR

Each folder is a level's sign-off output (build/signoff/LEVEL). The script
stops when either report lacks a figure that the other has, or has none of
them, so that a missing mode or corner is never printed as a match.
"""
import argparse
import json
import os
import re

parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
parser.add_argument("before", help="sign-off folder of the earlier run")
parser.add_argument("after", help="sign-off folder of the later run")
arguments = parser.parse_args()


def figures(folder):
    path = os.path.join(folder, "report.json")
    report = json.load(open(path))
    found = {}
    for key, value in report["figures"].items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", key)
        if match:
            found[(match.group(2), match.group(3), match.group(1))] = value * 1e3
    if not found:
        raise SystemExit(f"{path}: no setup or hold figure by mode and corner")
    if "clock_skew_ns" not in report["figures"]:
        raise SystemExit(f"{path}: no figure clock_skew_ns")
    return report["name"], found, report["figures"]["clock_skew_ns"] * 1e3


name_before, before, skew_before = figures(arguments.before)
name_after, after, skew_after = figures(arguments.after)
if name_before != name_after:
    raise SystemExit(f"the runs are of two levels: {name_before} and {name_after}")
if set(before) != set(after):
    raise SystemExit(f"the runs time different modes or corners: {sorted(set(before) ^ set(after))}")

print("level,mode,corner,check,before_ps,after_ps,change_ps")
for mode, corner, check in sorted(before, key=lambda key: (key[0], "SS TT FF".index(key[1]), key[2])):
    first = before[(mode, corner, check)]
    second = after[(mode, corner, check)]
    print(f"{name_before},{mode},{corner},{check},{first:.1f},{second:.1f},{second - first:+.1f}")
print(f"{name_before},all,all,skew,{skew_before:.1f},{skew_after:.1f},{skew_after - skew_before:+.1f}")
