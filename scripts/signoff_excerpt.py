#!/usr/bin/env python3
"""Short excerpt of one sign-off run for runs/excerpts: each check's verdict
line, the items of the checks named with --items, the figures and the
verdict, read from the run's report.json. Fails on a report without a
verdict or without checks."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("--title", required=True, help="first line: command, layouts, commit and time")
parser.add_argument("--items", default="slack,ir,mutants,coverage,drc,lvs,routing,levels,record",
                    help="checks whose items are listed")
parser.add_argument("--figures", default="synth_cells,placed_cells,cell_area_um2,die_area_um2,utilisation_pct,"
                    "setup_slack_ns,hold_slack_ns,power_mw,ir_drop_pct,ir_drop_mv,lines_percent,branches_percent,"
                    "mutants_percent,control_mutants_percent,bench_pixels_per_cycle,router_violations,drc_violations",
                    help="figures that are listed")
args = parser.parse_args()

try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"FAIL unreadable report {args.report}: {error}")
checks = report.get("checks")
verdict = report.get("verdict")
if not checks or not verdict:
    sys.exit(f"FAIL {args.report} has no checks or no verdict")

# paths inside the run's folder are shown from the project's build/ link
def local(text):
    return re.sub(r"/\S*/build/signoff/", "build/signoff/", text)


print(f"# {args.title}")
print(f"# excerpt of {report.get('name')}'s report.json by scripts/signoff_excerpt.py")
wanted = args.items.split(",")
for name, check in checks.items():
    status = check.get("status", "?").upper()
    items = check.get("items") or []
    passed = sum(1 for item in items if item.get("status") == "pass")
    line = f"{status:5} {name:12} {passed} of {len(items)} items passed"
    if "seconds" in check:
        line += f", {check['seconds']:.0f} s"
    print(line)
    if name in wanted:
        for item in items:
            print(local(f"        {item.get('status', '?')}: {item.get('name')}: {item.get('text', '')}")[:240])
        for note in check.get("notes") or []:
            print(local(f"        note: {note}")[:240])
figures = report.get("figures") or {}
shown = []
for key in args.figures.split(","):
    value = figures.get(key)
    if isinstance(value, float):
        value = f"{value:.6g}"
    shown.append(f"{key}={value}" if value is not None else f"{key}=(none)")
print("figures: " + " ".join(shown))
print(f"verdict: {verdict}")
