import argparse
import csv
import json
import os

parser = argparse.ArgumentParser(description="drop and timing figures of one sign-off run, a row a rail")
parser.add_argument("signoff_dir", help="a level's sign-off folder, with report.json and ir/")
parser.add_argument("--supply", type=float, default=0.7)
arguments = parser.parse_args()

report_path = os.path.join(arguments.signoff_dir, "report.json")
report = json.load(open(report_path))
figures = report["figures"]
for key in ("setup_slack_ns", "hold_slack_ns", "clock_skew_ns"):
    if key not in figures:
        raise SystemExit(f"{report_path}: no figure {key}")

print("level,rail,worst_mv,hot_spot,x,y,mean_mv,instances,setup_ps,hold_ps,skew_ps")
for net, reference in (("VDD", arguments.supply), ("VSS", 0.0)):
    worst = None
    total = 0.0
    count = 0
    for row in csv.DictReader(open(os.path.join(arguments.signoff_dir, "ir", f"{net}.voltage.csv"))):
        drop = abs(reference - float(row["Voltage"])) * 1e3
        total += drop
        count += 1
        if worst is None or drop > worst[0]:
            worst = (drop, row["Instance"].replace("\\", ""), row["X location"], row["Y location"])
    if not count:
        raise SystemExit(f"{net}: no instances in the voltage file")
    print(f"{report['name']},{net},{worst[0]:.3f},{worst[1]},{float(worst[2]):g},{float(worst[3]):g},{total / count:.3f},{count},"
          f"{figures['setup_slack_ns'] * 1e3:.1f},{figures['hold_slack_ns'] * 1e3:.1f},{figures['clock_skew_ns'] * 1e3:.1f}")
