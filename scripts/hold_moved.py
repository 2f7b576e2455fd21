#!/usr/bin/env python3
"""Register-to-register hold at FF after detailed routing, against the floor
that global route's hold repair left in every mode.

Every endpoint left global route at or above the floor that the stage logged
("hold repair MODE: worst hold X ps", the last line of each mode), so an
endpoint now at slack S lost at least floor - S to routing.
"""
import re
import sys

FLOOR = re.compile(r"^hold repair (\w+): worst hold (-?[\d.]+) ps")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_moved.py GLOBAL_ROUTE_LOG HOLD_ROUTED")
    floors = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = FLOOR.match(line)
            if match:
                floors[match.group(1)] = float(match.group(2))
    slacks = {}
    with open(sys.argv[2]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{sys.argv[2]}:{number}: cannot parse: {line.rstrip()}")
            slacks.setdefault(fields[0], []).append((float(fields[2]), fields[1]))
    if not slacks:
        sys.exit(f"{sys.argv[2]}: no endpoints")
    missing = sorted(set(slacks) - set(floors))
    if missing:
        sys.exit(f"{sys.argv[1]}: no hold repair floor for {', '.join(missing)}")
    print("mode    floor at global route  worst routed  least loss  below floor  endpoint")
    for mode in sorted(slacks):
        floor = floors[mode]
        worst = min(slacks[mode])
        below = sum(1 for slack, _ in slacks[mode] if slack < floor)
        print(f"{mode:7s} {floor:+21.1f}  {worst[0]:+12.2f}  {floor - worst[0]:10.1f}  {below:11d}  {worst[1]}")


if __name__ == "__main__":
    main()
