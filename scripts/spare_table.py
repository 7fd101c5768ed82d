# ==============================================================================
# spare_table.py  Spare cells left by kind and bin, from a DEF
# ==============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--used", nargs="*", default=[], help="spares that a change has put to use")
options = parser.parse_args()

units = None
core = None
spares = {}
with open(options.def_file) as handle:
    section = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and not match.group(2).startswith("sg13g2_tie"):
                spares[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

# The core is the rows' extent, as the spares were shared out over it
rows = []
with open(options.def_file) as handle:
    for line in handle:
        match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x, y, x + count * step))
if units is None or not rows or not spares:
    sys.exit("spare_table: no units, rows or spare cells in " + options.def_file)
missing = [name for name in options.used if name not in spares]
if missing:
    sys.exit("spare_table: not in the DEF: " + " ".join(missing))

x_min = min(row[0] for row in rows)
x_max = max(row[2] for row in rows)
heights = sorted({row[1] for row in rows})
if len(heights) < 2:
    sys.exit("spare_table: fewer than two rows in " + options.def_file)
y_min = heights[0]
y_max = heights[-1] + heights[1] - heights[0]
bins = 8


def bin_of(x, y):
    column = min(bins - 1, max(0, int(bins * (x - x_min) / (x_max - x_min))))
    row = min(bins - 1, max(0, int(bins * (y - y_min) / (y_max - y_min))))
    return column, row


kinds = collections.Counter()
left = collections.Counter()
grid = collections.Counter()
for name, (master, x, y) in spares.items():
    kinds[master] += 1
    if name not in options.used:
        left[master] += 1
        grid[bin_of(x, y)] += 1

print(f"{'Cell':<20} {'Placed':>6} {'Used':>5} {'Left':>5}")
for master in sorted(kinds):
    print(f"{master:<20} {kinds[master]:>6} {kinds[master] - left[master]:>5} {left[master]:>5}")
print(f"{'total':<20} {sum(kinds.values()):>6} {sum(kinds.values()) - sum(left.values()):>5} {sum(left.values()):>5}")
print()
print("Spares left by bin, row 7 (north) first, column 0 (west) on the left")
for row in reversed(range(bins)):
    print(" ".join(f"{grid[(column, row)]:>3}" for column in range(bins)))
