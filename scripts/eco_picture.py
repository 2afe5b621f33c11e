#!/usr/bin/env python3
"""Picture of an ECO partition with its added, resized and moved cells marked"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Physical-only cells come and go with the refill, so they are not changes
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

COLOURS = {
    "background": "#000000",
    "die": "#808080",
    "cells": "#3c4650",
    "macros": "#26466e",
    "frame": "#ffffff",
    "changed": "#ff2bd6",
    "moved": "#1ee6ff",
}


def fail(message):
    print(f"ECO PICTURE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_components(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^\s*COMPONENTS \d+ ;", text, re.M)
    end = text.find("END COMPONENTS", start.end()) if start else -1
    if not units or end < 0:
        fail(f"{path} holds no DEF COMPONENTS section")
    scale = int(units.group(1))
    components = {}
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components[words[1]] = (words[2], location)
    if not components:
        fail(f"{path} lists no components")
    return components


def compare(base, eco):
    added, resized, moved = [], [], []
    for name, (master, location) in eco.items():
        if PHYSICAL.match(master):
            continue
        if name not in base:
            added.append(name)
        elif base[name][0] != master and not PHYSICAL.match(base[name][0]):
            resized.append(name)
        elif base[name][0] == master and base[name][1] != location:
            moved.append(name)
    return added, resized, moved


def read_macros(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+) ;", match.group(2))
            kind = re.search(r"\bCLASS (\w+)", match.group(2))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return macros


def read_die(path):
    design = "design"
    with open(path) as stream:
        for line in stream:
            name = re.match(r"\s*DESIGN (\S+) ;", line)
            if name:
                design = name.group(1)
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
            if units:
                scale = int(units.group(1))
            area = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if area:
                return design, db.DBox(*(int(value) / scale for value in area.groups()))
    fail(f"{path} has no rectangular DIEAREA")


def ring_region(layout, boxes, radius):
    rings = db.Region()
    for box in boxes:
        centre = box.center()
        ring = db.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
        rings.insert(db.DPolygon.ellipse(ring, 48).to_itype(layout.dbu))
    return rings.merged()


def add_layer(view, layer, colour, pattern, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer.layer}/{layer.datatype}@1"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base layout (DEF)")
    parser.add_argument("--eco", required=True, help="ECO layout (DEF)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    # A cell is a pixel or two across in a 900 px picture of a partition,
    # so each marked cell is also given a ring some micrometres wide.
    parser.add_argument("--radius", type=float, default=2.5, help="ring radius (um)")
    parser.add_argument("--pixel", type=float, default=0.1, help="pixel size (um)")
    args = parser.parse_args()

    base = read_components(args.base)
    eco = read_components(args.eco)
    added, resized, moved = compare(base, eco)
    if not added and not resized:
        fail(f"{args.eco} has no added or resized cell against {args.base}")

    macros = read_macros(args.lef)
    design, die = read_die(args.eco)

    def placed_box(name):
        master, location = eco[name]
        if master not in macros:
            fail(f"no LEF given for {master} of {name}")
        if location is None:
            fail(f"{name} is not placed in {args.eco}")
        width, height, _ = macros[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    # Cells, macros and marks, each on a layer of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: db.LayerInfo(index + 1, 0) for index, name in enumerate(
        ("die", "cells", "macros", "changed_rings", "changed", "moved_rings", "moved", "frame"))}
    shapes = {name: top.shapes(layout.layer(info)) for name, info in layers.items()}
    shapes["die"].insert(die)
    cells = db.Region()
    for name, (master, location) in eco.items():
        if location is None or PHYSICAL.match(master):
            continue
        box = placed_box(name).to_itype(layout.dbu)
        if macros[master][2] == "BLOCK":
            shapes["macros"].insert(box)
        else:
            cells.insert(box)
    shapes["cells"].insert(cells.merged())
    changed_boxes = [placed_box(name) for name in added + resized]
    moved_boxes = [placed_box(name) for name in moved]
    shapes["changed_rings"].insert(ring_region(layout, changed_boxes, args.radius))
    shapes["moved_rings"].insert(ring_region(layout, moved_boxes, args.radius))
    for box in changed_boxes:
        shapes["changed"].insert(box)
    for box in moved_boxes:
        shapes["moved"].insert(box)

    # Whole partition, with an enlarged inset beside it where the marks
    # gather in a small part of it. Below twice the size an inset shows
    # little that the whole view does not.
    picture = layout.create_cell("eco_picture")
    picture.insert(db.DCellInstArray(top.cell_index(), db.DTrans()))
    view_box = die.enlarged(args.radius, args.radius)
    marked = db.DBox()
    for box in changed_boxes + moved_boxes:
        marked += box
    crop = marked.enlarged(3 * args.radius, 3 * args.radius) & die
    magnification = min(die.height() / crop.height(), 2 * die.width() / crop.width())
    inset = None
    if magnification >= 2:
        clip = layout.clip(top, crop)
        gap = max(die.width() / 8, 4 * args.radius)
        left = die.right + gap
        bottom = die.center().y - crop.height() * magnification / 2
        picture.insert(db.DCellInstArray(clip.cell_index(), db.DCplxTrans(
            magnification, 0, False, left - crop.left * magnification, bottom - crop.bottom * magnification)))
        inset = db.DBox(left, bottom, left + crop.width() * magnification, bottom + crop.height() * magnification)
        picture.shapes(layout.layer(layers["frame"])).insert(crop)
        picture.shapes(layout.layer(layers["frame"])).insert(inset)
        view_box += inset.enlarged(args.radius, args.radius)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", COLOURS["background"])
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = picture
    view.clear_layers()
    add_layer(view, layers["cells"], COLOURS["cells"], 0, 1)
    add_layer(view, layers["macros"], COLOURS["macros"], 0, 1)
    add_layer(view, layers["die"], COLOURS["die"], 1, 2)
    add_layer(view, layers["frame"], COLOURS["frame"], 1, 3)
    add_layer(view, layers["moved_rings"], COLOURS["moved"], 1, 4)
    add_layer(view, layers["moved"], COLOURS["moved"], 0, 1)
    add_layer(view, layers["changed_rings"], COLOURS["changed"], 1, 4)
    add_layer(view, layers["changed"], COLOURS["changed"], 0, 1)
    view.max_hier()
    width = round(view_box.width() / args.pixel)
    height = round(view_box.height() / args.pixel)
    view.save_image_with_options(args.out, width, height, 1, 1, 0, view_box, False)

    print(f"ECO PICTURE: {design}, {len(added)} added, {len(resized)} resized and {len(moved)} moved cells marked"
          + (f", inset of {crop.width():.1f} x {crop.height():.1f} um at {magnification:.1f} times" if inset else "")
          + f", {args.out} ({width} x {height} px)")


if __name__ == "__main__":
    main()
