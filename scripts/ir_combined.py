import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PARTITION_INSTANCE = re.compile(r"u_partition\d+$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{where}: cannot read '{text}' as a number")
    return value


def read_log(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    fields = {}
    for line in path.read_text().splitlines():
        name, colon, value = line.partition(":")
        if colon:
            fields[name.strip()] = value.strip()
    found = {}
    for name in ("Net", "Total power", "Supply voltage", "Worstcase IR drop"):
        if name not in fields:
            raise Unreadable(f"{path}: no '{name}' line")
        found[name] = fields[name] if name == "Net" else number((fields[name].split() or [""])[0], f"{path}: {name}")
    return found


def read_voltages(path, rail, supply):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != COLUMNS:
            raise Unreadable(f"{path}: the first line is not {','.join(COLUMNS)}")
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{where}: {len(row)} fields, {len(COLUMNS)} expected")
            if row[1] != rail:
                raise Unreadable(f"{where}: terminal {row[1]} in the file of {rail}")
            volts = number(row[5], where)
            drop = supply - volts if rail == "VDD" else volts
            worst[row[0]] = max(drop, worst.get(row[0], drop))
    if not worst:
        raise Unreadable(f"{path}: no pins")
    return worst


def read_level(folder, rail, supply):
    """{instance: worst drop} of one level and rail, and the load in mW."""
    log_path = folder / "ir" / f"{rail}.log"
    log = read_log(log_path)
    if log["Net"] != rail:
        raise Unreadable(f"{log_path}: net {log['Net']}")
    grounded = 0.0 if rail == "VSS" else supply
    if abs(log["Supply voltage"] - grounded) > 1e-6:
        raise Unreadable(f"{log_path}: supply {log['Supply voltage']:g} V, {grounded:g} V expected")

    report = folder / "report.json"
    if not report.is_file():
        raise Unreadable(f"{report}: missing")
    try:
        power_mw = json.loads(report.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{report}: no figure power_mw") from None
    if not isinstance(power_mw, (int, float)) or power_mw <= 0:
        raise Unreadable(f"{report}: power_mw is {power_mw!r}")
    # the drop is scaled by 1.25 below, which holds only if the solver took
    # the power check's load; the log prints three digits
    if abs(log["Total power"] * 1000 - power_mw) > 0.006 * power_mw:
        raise Unreadable(f"{log_path}: IR ran at {log['Total power'] * 1000:.4g} mW, "
                         f"the power check gives {power_mw:.4g} mW")

    drops = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail, supply)
    worst = max(drops.values())
    if abs(worst - log["Worstcase IR drop"]) > 0.006 * log["Worstcase IR drop"] + 1e-6:
        raise Unreadable(f"{folder / 'ir'}: worst drop of {rail} is {worst * 1000:.3f} mV in the pins, "
                         f"{log['Worstcase IR drop'] * 1000:.3f} mV in the log")
    return drops, power_mw


def combine(top, partition, scale):
    supply = read_log(top / "ir" / "VDD.log")["Supply voltage"]
    if supply <= 0:
        raise Unreadable(f"{top / 'ir' / 'VDD.log'}: supply {supply:g} V")
    loads = {}
    rows = []
    for rail in RAILS:
        top_drops, loads["top"] = read_level(top, rail, supply)
        part_drops, loads["partition"] = read_level(partition, rail, supply)
        at_partitions = {name: drop for name, drop in top_drops.items() if PARTITION_INSTANCE.match(name)}
        if not at_partitions:
            raise Unreadable(f"{top / 'ir' / (rail + '.voltage.csv')}: no u_partition instance")
        instance = max(at_partitions, key=at_partitions.get)
        inside = max(part_drops, key=part_drops.get)

        total = at_partitions[instance] + part_drops[inside]
        rows.append({
            "rail": rail,
            "top": at_partitions[instance], "instance": instance,
            "partition": part_drops[inside], "inside": inside,
            "sum": total, "scaled": scale * total, "pct": 100 * scale * total / supply,
        })
    return supply, loads, rows


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and the partition added, per rail.")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/pekan_sce"))
    parser.add_argument("--partition", type=Path, default=Path("build/signoff/sce_partition"))
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    try:
        supply, loads, rows = combine(args.top, args.partition, args.scale)
    except Unreadable as error:
        print(f"ir_combined: {error}")
        print("ir_combined: ERROR")
        return 2

    limit_mv = args.limit_pct * supply * 10
    print(f"top {args.top} at {loads['top']:.2f} mW, partition {args.partition} at {loads['partition']:.2f} mW")
    print(f"supply {supply:g} V; drops in mV, the sum scaled by {args.scale:g}; limit {args.limit_pct:g}% = {limit_mv:.2f} mV")
    print(f"{'rail':4s}  {'top at partition':>16s}  {'instance':12s}  {'partition':>9s}  {'sum':>7s}  "
          f"{'x' + format(args.scale, 'g'):>7s}  {'share':>7s}  verdict")
    failed = False
    for row in rows:
        passed = row["pct"] <= args.limit_pct
        failed |= not passed
        print(f"{row['rail']:4s}  {row['top'] * 1000:16.3f}  {row['instance']:12s}  {row['partition'] * 1000:9.3f}  "
              f"{row['sum'] * 1000:7.3f}  {row['scaled'] * 1000:7.3f}  {row['pct']:6.3f}%  {'PASS' if passed else 'FAIL'}")
    for row in rows:
        print(f"{row['rail']}: partition worst at {row['inside']}")
    print(f"ir_combined: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
