#!/usr/bin/env python3
# ==============================================================================
# unit_report.py  Cells, registers and cones of each unit
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CORE = "u_core"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_PREFIXES = ("sg13g2_df", "sg13g2_sdf")
BOUNDARY_PREFIXES = ("sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp", "sg13g2_IOPad", "RM_IHPSG13")
NON_DATA_PINS = {"CLK", "RESET_B", "SET_B"}


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ReportError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            want = value if value is not None else kind
            raise ReportError(f"{self.path}:{token[2]}: expected {want}, found '{token[1]}'")
        self.index += 1
        return token

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            module = self.module()
            result[module.name] = module
        if not result:
            raise ReportError(f"{self.path}: no module")
        return result

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take("endmodule")
                return module
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token[0] == "name":
                self.instance(module)
            else:
                raise ReportError(f"{self.path}:{token[2]}: unexpected '{token[1]}'")

    def declaration(self, module):
        self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take(kind="name")[1]
            if bounds:
                module.ranges[name] = bounds
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self, module):
        cell_type = self.take(kind="name")[1]
        name = self.take(kind="name")[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, pins))

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if token[0] == "constant":
            self.take()
            size, value = token[1].split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                raise ReportError(f"{self.path}:{token[2]}: constant {token[1]} is not binary")
            digits = digits.rjust(int(size), digits[0] if digits[0] in "xz" else "0")
            return [("const", digit) for digit in digits[-int(size):]]
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return [("net", name)]
        self.take("[")
        high = int(self.take(kind="number")[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]
        self.take("]")
        return [("net", f"{name}[{high}]")]


def net_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def expand(module_bits, module, bits):
    result = []
    for kind, value in bits:
        if kind == "const":
            result.append(None)
        else:
            result.extend(module_bits(module, value))
    return result


# ------------------------------------------------------------------------------
# Flattening
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.cells = []
        self.next_net = 0
        self.top_inputs = set()
        if top not in modules:
            raise ReportError(f"top module {top} is not in the netlist")
        self.walk(top, "", {})

    def new_net(self):
        self.next_net += 1
        return self.next_net

    def walk(self, module_name, path, bound):
        module = self.modules[module_name]
        nets = dict(bound)

        def lookup(bit):
            if bit not in nets:
                nets[bit] = self.new_net()
            return nets[bit]

        if not path:
            for port in module.ports:
                for bit in net_bits(module, port):
                    self.top_inputs.add(lookup(bit))
        for cell_type, name, pins in module.instances:
            full = f"{path}.{name}" if path else name
            connected = {}
            for pin, bits in pins.items():
                expanded = expand(net_bits, module, bits)
                connected[pin] = [lookup(bit) if bit is not None else None for bit in expanded]
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_bound = {}
                for pin, ids in connected.items():
                    if pin not in child.ports:
                        raise ReportError(f"{full}: pin {pin} is not a port of {cell_type}")
                    port_bits = net_bits(child, pin)
                    if len(port_bits) != len(ids):
                        raise ReportError(f"{full}: pin {pin} has {len(ids)} bits, port has {len(port_bits)}")
                    for bit, net in zip(port_bits, ids):
                        child_bound[bit] = net if net is not None else self.new_net()
                self.walk(cell_type, full, child_bound)
            else:
                self.cells.append((full, cell_type, connected, path, name))


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

CELL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+|-)\s+(\S+)$")
KNOWN_LINE = re.compile(r"^(#.*|\s*|=== .* ===|\s*\d+\s+-\s+(ports|port bits|submodules)"
                        r"|\s*Chip area for (top )?module .*|\s*of which used for sequential elements: .*)$")


def read_cell_areas(path):
    areas = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if KNOWN_LINE.match(line):
            continue
        match = CELL_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        count, area, name = int(match.group(1)), match.group(2), match.group(3)
        if area == "-" or name == "cells":
            continue
        each = float(area) / count
        if name in areas and abs(areas[name] - each) > 0.01:
            raise ReportError(f"{path}:{number}: {name} has two areas")
        areas[name] = each
    if not areas:
        raise ReportError(f"{path}: no cell areas")
    return areas


def read_results(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"^(cells|registers|area|worst slack|total negative slack|cpu|peak memory) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif not line.startswith(("#", "slacks are")) and line.strip():
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    for key in ("cells", "registers", "area"):
        if key not in figures:
            raise ReportError(f"{path}: no figure '{key}'")
    return figures


FATES = {"kept", "merged", "copied", "removed", "moved", "made", "unknown"}


def read_register_record(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in FATES:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        entries.append(fields)
    if not entries:
        raise ReportError(f"{path}: no registers")
    return entries


# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

def is_register(cell_type):
    return cell_type.startswith(REGISTER_PREFIXES)


def is_standard(cell_type):
    return cell_type.startswith("sg13g2_") and not cell_type.startswith("sg13g2_IOPad")


def unit_of(path, depth):
    parts = path.split(".")
    if parts[0] != CORE:
        return "adak_dle (own logic)"
    if len(parts) > depth + 1:
        return ".".join(parts[1:1 + depth])
    return ".".join(parts[1:-1] + ["(own logic)"]) if len(parts) > 2 else "dle_core (own logic)"


def register_group(parent, local):
    local = re.sub(r"\$_[A-Z0-9_]+_$", "", local)
    match = re.match(r"^(.*?)((\[\d+\])*)$", local)
    stem, indexes = match.group(1), re.findall(r"\[(\d+)\]", match.group(2))
    rows = re.findall(r"\[(\d+)\]", stem)
    group = parent + "." + re.sub(r"\[\d+\]", "", stem)
    if not indexes:
        return group, tuple(rows), None
    return group, tuple(rows + indexes[:-1]), indexes[-1]


def table(headers, rows, aligns):
    widths = [max(len(str(row[column])) for row in rows + [headers]) for column in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, type=Path, help="folder of the synthesis by unit")
    parser.add_argument("--flat", required=True, type=Path, help="reports of the flow's flat synthesis")
    parser.add_argument("--free", required=True, type=Path, help="reports of the flat synthesis without keep")
    parser.add_argument("--top", default="adak_dle")
    parser.add_argument("--groups", type=int, default=20)
    parser.add_argument("--cones", type=int, default=15)
    args = parser.parse_args()

    paths = {
        "netlist": args.units / f"{args.top}.v",
        "cells": args.units / "reports" / "synth_cells.txt",
        "results": args.units / "reports" / "synth_results.txt",
        "flat": args.flat / "synth_results.txt",
        "free": args.free / "synth_results.txt",
        "free_record": args.free / "synth_registers.tsv",
    }
    for path in paths.values():
        if not path.is_file() or path.stat().st_size == 0:
            raise ReportError(f"{path}: missing or empty")

    modules = Parser(tokenize(paths["netlist"].read_text(), paths["netlist"]), paths["netlist"]).modules()
    design = Design(modules, args.top)
    areas = read_cell_areas(paths["cells"])
    results = read_results(paths["results"])

    # Cross-check against the tool's own totals
    registers = [cell for cell in design.cells if is_register(cell[1])]
    standard = [cell for cell in design.cells if is_standard(cell[1])]
    if len(registers) != int(results["registers"]):
        raise ReportError(f"netlist has {len(registers)} registers, results say {int(results['registers'])}")
    total_area = sum(areas[cell[1]] for cell in design.cells if cell[1] in areas)
    if len(design.cells) != int(results["cells"]) or abs(total_area - results["area"]) > 1.0:
        raise ReportError(f"netlist has {len(design.cells)} cells of {total_area:.1f} um2, "
                          f"results say {int(results['cells'])} of {results['area']:.1f}")
    for cell in standard:
        if cell[1] not in areas:
            raise ReportError(f"{cell[1]} has no area in {paths['cells']}")

    # Cells by unit
    print(f"Synthesis by unit: {len(standard)} standard cells, {len(registers)} registers, "
          f"{len(design.cells) - len(standard)} macros and pads\n")
    for depth in (1, 2):
        counts = defaultdict(lambda: [0, 0, 0.0])
        for path, cell_type, *_ in standard:
            entry = counts[unit_of(path, depth)]
            entry[0] += 1
            entry[1] += is_register(cell_type)
            entry[2] += areas[cell_type]
        rows = [(unit, cells, regs, f"{area:.0f}") for unit, (cells, regs, area) in
                sorted(counts.items(), key=lambda item: -item[1][0])]
        rows.append(("total", sum(value[0] for value in counts.values()),
                     sum(value[1] for value in counts.values()),
                     f"{sum(value[2] for value in counts.values()):.0f}"))
        print(f"Units at depth {depth} under dle_core\n")
        print(table(("unit", "cells", "registers", "area um2"), rows, "lrrr"))
        print()

    # Register groups
    groups = defaultdict(lambda: defaultdict(set))
    group_cells = defaultdict(list)
    for cell in registers:
        group, row, bit = register_group(cell[3], cell[4])
        groups[group][row].add(bit)
        group_cells[group].append(cell)
    summary = []
    for group, rows in groups.items():
        bits = sum(len(value) for value in rows.values())
        width = max(len(value) for value in rows.values())
        summary.append((group, len(rows), width, bits))
    summary.sort(key=lambda item: (-item[3], item[0]))
    print(f"Largest register groups ({len(summary)} groups)\n")
    rows = [(group, f"{depth} x {width}" if depth > 1 else f"{width}", bits, unit_of(group, 1))
            for group, depth, width, bits in summary[:args.groups]]
    print(table(("group", "depth x width", "bits", "unit"), rows, "lrrl"))
    print()
    for unit in ("u_fetch", "g_lane[0].u_blend"):
        rows = [(group, f"{depth} x {width}" if depth > 1 else f"{width}", bits)
                for group, depth, width, bits in summary if group.startswith(f"{CORE}.{unit}.")][:args.groups]
        print(f"Largest register groups of {unit}\n")
        print(table(("group", "depth x width", "bits"), rows, "lrr"))
        print()

    # Fan-in cones
    drivers = {}
    for index, (path, cell_type, pins, *_) in enumerate(design.cells):
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if is_standard(cell_type) and not outputs:
            raise ReportError(f"{path} ({cell_type}) has no known output pin")
        for pin in outputs:
            for net in pins[pin]:
                if net is not None:
                    drivers[net] = index
    combinational = [is_standard(cell_type) and not is_register(cell_type)
                     and not cell_type.startswith(BOUNDARY_PREFIXES)
                     for _, cell_type, *_ in design.cells]
    cones = []
    for group, cells in group_cells.items():
        seen = set()
        stack = [net for _, _, pins, *_ in cells for pin, nets in pins.items()
                 if pin not in NON_DATA_PINS and pin not in OUTPUT_PINS for net in nets if net is not None]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = drivers.get(net)
            if driver is None or not combinational[driver] or driver in seen:
                continue
            seen.add(driver)
            for pin, nets in design.cells[driver][2].items():
                if pin not in OUTPUT_PINS:
                    stack.extend(net for net in nets if net is not None)
        cones.append((group, len(cells), len(seen)))
    cones.sort(key=lambda item: (-item[2], item[0]))
    print("Largest fan-in cones of register groups (cells up to registers, macros and ports)\n")
    print(table(("group", "bits", "cone cells"), [cone for cone in cones[:args.cones]], "lrr"))
    print()

    # Keep policy
    flat = read_results(paths["flat"])
    free = read_results(paths["free"])
    record = read_register_record(paths["free_record"])
    fates = defaultdict(int)
    by_group = defaultdict(int)
    for source, fate, _, _, polarity, detail in record:
        if fate == "merged":
            kind = "equal" if polarity == "same" else "complementary"
        elif fate == "removed" and detail.startswith("constant"):
            kind = "constant"
        elif fate == "removed" and detail == "unused":
            kind = "unread"
        elif fate == "kept":
            continue
        else:
            raise ReportError(f"{paths['free_record']}: no rule for fate {fate} ({detail})")
        fates[kind] += 1
        if kind != "unread":
            by_group[re.sub(r"\[\d+\]$", "", source)] += 1
    print("Flat synthesis with and without the keep policy\n")
    rows = [(key, f"{flat[key]:.0f}", f"{free[key]:.0f}", f"{free[key] - flat[key]:+.0f}")
            for key in ("cells", "registers", "area")]
    print(table(("figure", "keep", "free", "change"), rows, "lrrr"))
    print()
    print("Register bits that the free policy drops or joins\n")
    rows = [(kind, fates[kind]) for kind in ("equal", "complementary", "constant", "unread")]
    print(table(("reason", "bits"), rows, "lr"))
    print()
    rows = sorted(by_group.items(), key=lambda item: (-item[1], item[0]))[:args.groups]
    print("Groups with the most such bits (constant, equal or complementary)\n")
    print(table(("register", "bits"), rows, "lr"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"unit_report: {error}", file=sys.stderr)
        sys.exit(1)
