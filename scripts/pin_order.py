#!/usr/bin/env python3
"""Writes the signal pin order of a routed level, edge by edge, as reStructuredText tables."""

import argparse
import hashlib
import re
import sys

EDGES = [
    ("south", "west to east", "x"),
    ("east", "south to north", "y"),
    ("north", "west to east", "x"),
    ("west", "south to north", "y"),
]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_pins(path):
    """Die box in DEF units, units per micron, and each signal pin as a dict."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        sys.exit(f"{path}: PINS announces {section.group(1)} pins, {len(entries)} read")

    pins = []
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not shape or not place:
            sys.exit(f"{path}: pin {name} has no direction, shape or placement")
        if place.group(3) not in ("N", "S", "FN", "FS"):
            sys.exit(f"{path}: pin {name} is turned ({place.group(3)}), which this script doesn't read")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        pins.append({
            "name": name,
            "direction": DIRECTIONS[direction.group(1)],
            "layer": shape.group(1),
            "box": (x + x0, y + y0, x + x1, y + y1),
        })
    box = tuple(int(value) for value in die.groups())
    return box, int(units.group(1)), pins


def edge_of(pin, die):
    x0, y0, x1, y1 = pin["box"]
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return None


def bit_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins, axis):
    """Runs of one bus in bit order, on one layer and at one pitch; any other pin stands alone."""
    groups = []
    for pin in pins:
        bus, bit = bit_of(pin["name"])
        last = groups[-1] if groups else None
        if last and bit is not None and last["bus"] == bus and last["layer"] == pin["layer"] \
                and last["direction"] == pin["direction"]:
            step = bit - last["bits"][-1]
            pitch = pin["at"] - last["at"][-1]
            if abs(step) == 1 and (len(last["bits"]) == 1 or
                                   (step == last["step"] and pitch == last["pitch"])):
                last["bits"].append(bit)
                last["at"].append(pin["at"])
                last["step"], last["pitch"] = step, pitch
                continue
        groups.append({"bus": bus, "bits": [bit], "at": [pin["at"]], "layer": pin["layer"],
                       "direction": pin["direction"], "name": pin["name"], "step": 0, "pitch": 0})
    # A run of two reads better as two rows
    split = []
    for group in groups:
        if len(group["bits"]) == 2:
            for bit, at in zip(group["bits"], group["at"]):
                split.append(dict(group, bits=[bit], at=[at], name=f"{group['bus']}[{bit}]"))
        else:
            split.append(group)
    return split


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True, help="commit that the layout was built at")
    args = parser.parse_args()

    die, units, pins = read_pins(args.def_file)
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    by_edge = {edge: [] for edge, _, _ in EDGES}
    for pin in pins:
        edge = edge_of(pin, die)
        if edge is None:
            sys.exit(f"{args.def_file}: pin {pin['name']} is not on the die's edge")
        x0, y0, x1, y1 = pin["box"]
        axis = "x" if edge in ("south", "north") else "y"
        pin["at"] = (x0 + x1) // 2 - die[0] if axis == "x" else (y0 + y1) // 2 - die[1]
        by_edge[edge].append(pin)

    def microns(value):
        return f"{value / units:.3f}"

    lines = [
        ".. Generated file: edit scripts/pin_order.py, not this file.",
        "",
        f"Generated by ``scripts/pin_order.py`` from ``{args.def_file}``, the routed layout of commit "
        f"{args.commit} (sha256 {digest[:16]}).",
        "",
        f"Die {microns(die[2] - die[0])} x {microns(die[3] - die[1])} um, {len(pins)} signal pins.",
    ]
    for edge, order, axis in EDGES:
        edge_pins = sorted(by_edge[edge], key=lambda pin: (pin["at"], pin["name"]))
        if not edge_pins:
            continue
        lines += ["", f"{edge.capitalize()} edge, {order}, {len(edge_pins)} pins, "
                  f"{axis} of the pin's centre in um from the die's {'west' if axis == 'x' else 'south'} edge:", ""]
        rows = [["order", "pins", "dir", "layer", axis]]
        count = 0
        for group in runs(edge_pins, axis):
            first = count + 1
            count += len(group["bits"])
            if len(group["bits"]) == 1:
                rows.append([str(first), group["name"], group["direction"], group["layer"],
                             microns(group["at"][0])])
            else:
                rows.append([f"{first} to {count}",
                             f"{group['bus']}[{group['bits'][0]}] to [{group['bits'][-1]}]",
                             group["direction"], group["layer"],
                             f"{microns(group['at'][0])} to {microns(group['at'][-1])}, "
                             f"pitch {microns(group['pitch'])}"])
        lines += table(rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(pins)} signal pins")


if __name__ == "__main__":
    main()
