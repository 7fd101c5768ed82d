#!/usr/bin/env python3
# ==============================================================================
# write_pad_list.py  Package pin list from the final layout
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PACKAGE        = "QFN-56"
PAD_COUNT      = 56
SIDE_COUNT     = 14
BESIDE_UM      = 1.0
BOND_MASTER    = "bondpad_70x70"

SIDES          = ("west", "south", "east", "north")
SUPPLY_PIN     = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                  "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}
PORT_DIRECTION = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirectional"}
DOMAIN         = {"vdd": "core VDD", "vss": "core VSS", "iovdd": "pad IOVDD", "iovss": "pad IOVSS",
                  None: "IOVDD, core side VDD"}


class PadError(Exception):
    pass


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# Paths under the checkout are given from its top, without following the
# build folder's link
def within_project(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def default_lefs():
    if "FLOW_HOME" not in os.environ:
        return []
    folder = Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    return [folder / "sg13g2_io.lef", folder / f"{BOND_MASTER}.lef"]


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        lef = Path(lef)
        if not lef.is_file():
            raise PadError(f"LEF {lef} does not exist")
        macro = None
        for line in lef.read_text().splitlines():
            fields = line.split("#")[0].split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and fields[:1] == ["SIZE"]:
                if len(fields) != 5 or fields[2] != "BY":
                    raise PadError(f"{lef.name}: unparsed size '{line.strip()}' of {macro}")
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields == ["END", macro]:
                macro = None
    return sizes


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise PadError(f"{path} has no {name} section")
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part for part in statements if part]
    if len(statements) != int(match.group(1)):
        raise PadError(f"{path}: {name} holds {len(statements)} statements, its header says {match.group(1)}")
    return statements


def placed_box(size, units, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def side_of(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    reach = {"west": centre_x - die[0], "east": die[2] - centre_x,
             "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(reach, key=reach.get)


# The bond pad lies outside the pad's outer edge, abutting it, with its centre
# inside the pad's span along the side.
def beside(pad_box, bond_box, side):
    outer = {"west": pad_box[0] - bond_box[2], "east": bond_box[0] - pad_box[2],
             "south": pad_box[1] - bond_box[3], "north": bond_box[1] - pad_box[3]}[side]
    along = 0 if side in ("south", "north") else 1
    centre = (bond_box[along] + bond_box[along + 2]) / 2
    return -BESIDE_UM <= outer <= BESIDE_UM and pad_box[along] <= centre <= pad_box[along + 2]


def along_side(pad):
    box = pad["box"]
    return (box[0] + box[2]) / 2 if pad["side"] in ("south", "north") else (box[1] + box[3]) / 2


# ------------------------------------------------------------------------------
# Pads of a layout
# ------------------------------------------------------------------------------

def read_layout(def_path, lef_files, bond_master=BOND_MASTER):
    def_path = Path(def_path)
    if not def_path.is_file():
        raise PadError(f"DEF {def_path} does not exist")
    text = def_path.read_text()
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise PadError(f"{def_path} has no END DESIGN, so it is incomplete")

    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise PadError(f"{def_path} has no UNITS DISTANCE MICRONS")
    units = int(match.group(1))

    match = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not match:
        raise PadError(f"{def_path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    die = (min(x for x, _ in points) / units, min(y for _, y in points) / units,
           max(x for x, _ in points) / units, max(y for _, y in points) / units)

    sizes = read_sizes(lef_files)

    # Pad cells and bond pads
    pads = {}
    bonds = {}
    for statement in section(text, "COMPONENTS", def_path):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise PadError(f"{def_path}: unparsed component '{statement[:80]}'")
        name, master = fields[1], fields[2]
        if not (master.startswith("sg13g2_IOPad") or master == bond_master):
            continue
        match = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not match:
            raise PadError(f"{def_path}: {name} ({master}) is not placed")
        if master not in sizes:
            raise PadError(f"no LEF gives the size of {master}")
        box = placed_box(sizes[master], units, int(match.group(1)), int(match.group(2)), match.group(3))
        entry = {"name": name, "master": master, "box": box, "side": side_of(box, die)}
        (bonds if master == bond_master else pads)[name] = entry

    # Connections of pads and bond pads, ordinary and special
    wanted = set(pads) | set(bonds) | {"*", "PIN"}
    pin_net = {}
    net_ports = {}
    for name in ("SPECIALNETS", "NETS"):
        if not re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M):
            continue
        for statement in section(text, name, def_path):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            fields = head.split(maxsplit=2)
            if len(fields) < 2 or fields[0] != "-":
                raise PadError(f"{def_path}: unparsed net '{statement[:80]}'")
            net = fields[1]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance not in wanted:
                    continue
                if instance == "PIN":
                    net_ports.setdefault(net, set()).add(pin)
                else:
                    pin_net.setdefault((instance, pin), set()).add(net)

    # Port directions
    port_direction = {}
    for statement in section(text, "PINS", def_path):
        match = re.match(r"-\s+(\S+).*?\+\s*DIRECTION\s+(\S+)", statement, re.S)
        if match:
            port_direction[match.group(1)] = match.group(2)

    def net_on(instance, pin):
        found = pin_net.get((instance, pin), set()) | pin_net.get(("*", pin), set())
        return found.pop() if len(found) == 1 else None

    for pad in pads.values():
        supply = SUPPLY_PIN.get(pad["master"])
        pad["supply"] = supply
        pad["bond"] = next((bond for bond in bonds.values()
                            if bond["side"] == pad["side"] and beside(pad["box"], bond["box"], pad["side"])), None)
        pad["bond_net"] = net_on(pad["bond"]["name"], "pad") if pad["bond"] else None
        pad["net"] = net_on(pad["name"], supply or "pad")
        ports = net_ports.get(pad["net"], set())
        pad["port"] = ports.pop() if len(ports) == 1 else None
        pad["port_direction"] = port_direction.get(pad["port"])

    return {"units": units, "die": die, "pads": list(pads.values()), "bond_size": sizes.get(bond_master)}


def pad_direction(pad):
    master = pad["master"]
    if pad["supply"]:
        return "supply"
    if master == "sg13g2_IOPadIn":
        return "input"
    if re.fullmatch(r"sg13g2_IOPad(Tri)?Out\d+mA", master):
        return "output"
    if re.fullmatch(r"sg13g2_IOPadInOut\d+mA", master):
        return "bidirectional"
    raise PadError(f"pad {pad['name']} uses {master}, whose direction is not known")


# A supply pad is named by its ring net, a signal pad by the port on its pad pin
def pad_label(pad):
    if pad["supply"]:
        if not pad["net"]:
            raise PadError(f"pad {pad['name']} ({pad['master']}): no single net on its {pad['supply']} pin")
        return pad["net"]
    if not pad["port"]:
        raise PadError(f"pad {pad['name']} ({pad['master']}): no single port on its pad pin")
    return pad["port"]


# West from its north end, then south, east and north, counterclockwise seen
# from the top
def package_order(pads):
    order = []
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=along_side)
        if side in ("west", "north"):
            row.reverse()
        order += row
    return order


# ------------------------------------------------------------------------------
# Pad list document
# ------------------------------------------------------------------------------

def simple_table(header, rows, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def document(layout, rows, source):
    die = layout["die"]
    die_text = f"{die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um"
    bond_size = f"{layout['bond_size'][0]:g} x {layout['bond_size'][1]:g}"
    lines = [
        f".. Generated by scripts/write_pad_list.py from the final layout ({source}). Do not edit.",
        ".. ============================================================================",
        ".. pad_list.rst  Package pins and bond pads of adak_dle",
        ".. ============================================================================",
        "",
        "=================",
        "Adak-DLE Pad List",
        "=================",
        "",
        "1 Package",
        "=========",
        "",
        f"Adak-DLE is packaged in a {PACKAGE} with {SIDE_COUNT} pins on each side, one for each pad",
        "of the ring. Pin 1 is at the top of the west side, the northwest end of the",
        "west edge, and the pins are numbered counterclockwise as seen from the top.",
        "Pins 1 to 14 run north to south along the west side, 15 to 28 west to east",
        "along the south side, 29 to 42 south to north along the east side and 43 to",
        "56 east to west along the north side.",
        "",
        f"Each pad cell has a {bond_size} um bond pad outside its outer edge, and its pin is",
        "bonded there. Positions are the bond-pad centres in die coordinates, in um",
        f"from the southwest corner of the {die_text} die.",
        "",
        "2 Supply Domains",
        "================",
        "",
        "Every pad cell of the kit abuts the four rails of the pad ring (VDD, VSS,",
        "IOVDD and IOVSS). The core supply pads feed VDD and VSS, and the pad supply",
        "pads feed IOVDD and IOVSS. A signal pad drives and receives at its pad on",
        "IOVDD and IOVSS, while its level shifter switches the core-side pins",
        "(``p2c``, ``c2p``, ``c2p_en``) at VDD. The pads of each side are counted in",
        "the following table.",
        "",
    ]

    count_rows = []
    for side in SIDES:
        on_side = [row for row in rows if row[4] == side]
        count_rows.append([side.capitalize(), len(on_side)] +
                          [sum(1 for row in on_side if row[3] != "supply")] +
                          [sum(1 for row in on_side if row[1] == net) for net in ("VDD", "VSS", "IOVDD", "IOVSS")])
    count_rows.append(["All", len(rows), sum(row[2] for row in count_rows)] +
                      [sum(row[column] for row in count_rows) for column in range(3, 7)])
    lines += simple_table(["Side", "Pins", "Signal", "VDD", "VSS", "IOVDD", "IOVSS"], count_rows,
                          right=range(1, 7))

    lines += [
        "",
        "3 Pins",
        "======",
        "",
        "The pins are listed in package order in the following table.",
        "",
    ]
    table_rows = [[row[0], f"``{row[1]}``" if row[3] != "supply" else row[1]] + row[2:] for row in rows]
    header = ["Pin", "Net", "Pad cell", "Direction", "Side", "Domain", "Bond X (um)", "Bond Y (um)"]
    lines += simple_table(header, table_rows, right=(0, 6, 7))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default=ROOT / "build/flow/final/adak_dle.def",
                        help="the final layout")
    parser.add_argument("--out", default=ROOT / "doc/pad_list.rst", help="the pad list to write")
    parser.add_argument("--lef", action="append", help="LEF of the pad cells and the bond pad (repeatable)")
    options = parser.parse_args()

    lef_files = options.lef or default_lefs()
    if not lef_files:
        fail("FLOW_HOME is not set and no --lef is given, so the pad sizes are unknown")

    try:
        layout = read_layout(options.def_file, lef_files)
        pads = layout["pads"]
        if len(pads) != PAD_COUNT:
            raise PadError(f"{len(pads)} pad cells in {options.def_file}, expected {PAD_COUNT}")
        for side in SIDES:
            count = sum(1 for pad in pads if pad["side"] == side)
            if count != SIDE_COUNT:
                raise PadError(f"{count} pads on the {side} side, the {PACKAGE} has {SIDE_COUNT}")

        rows = []
        for pin, pad in enumerate(package_order(pads), start=1):
            label = pad_label(pad)
            direction = pad_direction(pad)
            if not pad["bond"]:
                raise PadError(f"pad {pad['name']} ({label}) has no bond pad beside it")
            if pad["bond_net"] != pad["net"]:
                raise PadError(f"bond pad {pad['bond']['name']} is on net {pad['bond_net']}, "
                               f"its pad {pad['name']} on {pad['net']}")
            if not pad["supply"] and PORT_DIRECTION.get(pad["port_direction"]) != direction:
                raise PadError(f"port {label} is {pad['port_direction']}, its pad cell {pad['master']} {direction}")
            box = pad["bond"]["box"]
            rows.append([pin, label, pad["master"], direction, pad["side"], DOMAIN[pad["supply"]],
                         f"{(box[0] + box[2]) / 2:.2f}", f"{(box[1] + box[3]) / 2:.2f}"])
    except PadError as error:
        fail(str(error))

    source = within_project(options.def_file)
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".new")
    partial.write_text(document(layout, rows, source))
    partial.replace(out)
    print(f"PASS  {len(rows)} pads with bond pads from {source} written to {within_project(out)}")


if __name__ == "__main__":
    main()
