# ==============================================================================
# path_groups.py  Worst slack by unit and path group, side by side
# ==============================================================================

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="NAME=FILE, CSV from scripts/report_path_groups.tcl")
parser.add_argument("--worst", type=int, default=0, help="also list the N worst endpoints of the last report")
options = parser.parse_args()

names = []
tables = []
for entry in options.reports:
    if "=" not in entry:
        sys.exit(f"path_groups: expected NAME=FILE, got {entry}")
    name, path = entry.split("=", 1)
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["endpoint", "startpoint", "group", "unit", "slack_ns"]:
            sys.exit(f"path_groups: {path} has columns {reader.fieldnames}")
        for row in reader:
            rows[row["endpoint"]] = (row["group"], row["unit"], float(row["slack_ns"]), row["startpoint"])
    if not rows:
        sys.exit(f"path_groups: {path} has no endpoints")
    names.append(name)
    tables.append(rows)

# Worst slack, endpoints and failing endpoints for each unit and group
keys = sorted({(group, unit) for rows in tables for group, unit, _, _ in rows.values()})
summary = {}
for index, rows in enumerate(tables):
    for group, unit, slack, _ in rows.values():
        worst, count, failing = summary.get((index, group, unit), (None, 0, 0))
        worst = slack if worst is None or slack < worst else worst
        summary[(index, group, unit)] = (worst, count + 1, failing + (slack < 0))

header = ["Unit", "Group"]
for name in names:
    header += [f"{name} worst (ns)", f"{name} failing"]
lines = []
for group, unit in keys:
    line = [unit, group]
    for index in range(len(tables)):
        worst, count, failing = summary.get((index, group, unit), (None, 0, 0))
        line += ["" if worst is None else f"{worst:+.3f}", "" if worst is None else f"{failing} of {count}"]
    lines.append(line)
lines.sort(key=lambda line: float(line[-2]) if line[-2] else 1e9)

widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))))
print(rule)
for line in lines:
    print("  ".join(line[i].ljust(widths[i]) for i in range(len(header))))
print(rule)

if options.worst:
    print()
    rows = tables[-1]
    for endpoint, (group, unit, slack, start) in sorted(rows.items(), key=lambda item: item[1][2])[:options.worst]:
        print(f"{slack:+.3f}  {group:9s} {unit:18s} {start} -> {endpoint}")
