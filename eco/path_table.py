# ==============================================================================
# path_table.py  Slack of the touched nets, 1.2 beside 1.3
# ==============================================================================

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
options = parser.parse_args()

folder = pathlib.Path(options.folder)


def read(release, corner, mode):
    path = folder / f"{release}_{corner}_{mode}.rpt"
    if not path.exists():
        sys.exit(f"path_table: {path} is missing")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["net", "setup_ns", "hold_ns"]:
        sys.exit(f"path_table: {path} has no header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"path_table: unparsed line in {path}: {line}")
        rows[fields[0]] = fields[1:]
    return rows


def worst(values):
    numbers = [float(value) for value in values if value not in ("absent", "untimed")]
    return min(numbers) if numbers else None


# Worst over the modes, for each net, release, corner and check
table = {}
for release in ("1_2", "1_3"):
    for corner in options.corners:
        reports = [read(release, corner, mode) for mode in options.modes]
        for net in reports[0]:
            for index, check in enumerate(("setup", "hold")):
                value = worst(report[net][index] for report in reports if net in report)
                table.setdefault(net, {})[(release, corner, check)] = value


def cell(value):
    return "-" if value is None else f"{value:+.3f}"


columns = [(corner, check) for corner in options.corners for check in ("setup", "hold")]
header = f"{'net':<40}" + "".join(f" {corner + ' ' + check:>21}" for corner, check in columns)
print(header)
print(f"{'':<40}" + "".join(f" {'1.2':>10} {'1.3':>10}" for _ in columns))
lowest = {}
for net in table:
    line = f"{net:<40}"
    for corner, check in columns:
        before = table[net][("1_2", corner, check)]
        after = table[net][("1_3", corner, check)]
        line += f" {cell(before):>10} {cell(after):>10}"
        if after is not None and (check not in lowest or after < lowest[check][0]):
            lowest[check] = (after, net, corner)
    print(line)
print()
for check in ("setup", "hold"):
    if check not in lowest:
        sys.exit(f"path_table: no {check} slack on any touched net")
    value, net, corner = lowest[check]
    print(f"lowest {check} slack after the change: {value:+.3f} ns on {net} at {corner}")
