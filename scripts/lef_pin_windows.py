#!/usr/bin/env python3
"""Opens a way through a partition abstract's blockages to each signal pin."""

import argparse
import re
import sys


def subtract(rect, holes):
    """Pieces of rect (x0, y0, x1, y1) outside every hole."""
    pieces = [rect]
    for hole in holes:
        result = []
        for x0, y0, x1, y1 in pieces:
            hx0, hy0, hx1, hy1 = hole
            if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
                result.append((x0, y0, x1, y1))
                continue
            if y0 < hy0:
                result.append((x0, y0, x1, hy0))
            if hy1 < y1:
                result.append((x0, hy1, x1, y1))
            middle0, middle1 = max(y0, hy0), min(y1, hy1)
            if x0 < hx0:
                result.append((x0, middle0, hx0, middle1))
            if hx1 < x1:
                result.append((hx1, middle0, x1, middle1))
        pieces = result
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=float, default=1.0,
                        help="how far a pin's window reaches past the pin, in um")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="how far a window reaches beside the pin, in um")
    parser.add_argument("--detail", help="an abstract of the same layout with its real shapes near "
                        "the edge, whose blockages inside the windows are kept")
    parser.add_argument("--layers", default="",
                        help="routing layers bottom to top; a window opens on the pin's "
                             "layer and the ones next to it")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")

    # Signal pins: layer and rectangles
    windows = {}
    pin_rects = {}
    size = None
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            use_signal = True
        elif words[0] == "USE" and pin:
            use_signal = words[1] == "SIGNAL"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and use_signal and not in_obstruction:
            rect = tuple(float(value) for value in words[1:5])
            windows.setdefault(layer, []).append(rect)
            pin_rects.setdefault(pin, []).append((layer, rect))
    if size is None or not windows:
        sys.exit(f"{args.lef}: no SIZE or no signal pin found")

    # A pin's window runs from outside the edge to the given depth inside
    width, height = size
    margin = args.margin
    stack = args.layers.split()
    holes = {}
    for layer, rects in windows.items():
        if stack and layer in stack:
            index = stack.index(layer)
            opened_layers = stack[max(index - 1, 0):index + 2]
        else:
            opened_layers = [layer]
        for x0, y0, x1, y1 in rects:
            if y0 <= 0.0:
                hole = (x0 - margin, -1.0, x1 + margin, y1 + args.depth)
            elif y1 >= height:
                hole = (x0 - margin, y0 - args.depth, x1 + margin, height + 1.0)
            elif x0 <= 0.0:
                hole = (-1.0, y0 - margin, x1 + args.depth, y1 + margin)
            elif x1 >= width:
                hole = (x0 - args.depth, y0 - margin, width + 1.0, y1 + margin)
            else:
                sys.exit(f"{args.lef}: a pin on {layer} at {x0} {y0} is not on the edge")
            for opened in opened_layers:
                holes.setdefault(opened, []).append(hole)

    # Real shapes inside the windows stay blocked
    kept = {}
    if args.detail:
        layer = None
        in_obstruction = False
        for line in open(args.detail):
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_obstruction and layer in holes:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                for hx0, hy0, hx1, hy1 in holes[layer]:
                    piece = (max(x0, hx0), max(y0, hy0), min(x1, hx1), min(y1, hy1))
                    if piece[0] < piece[2] and piece[1] < piece[3]:
                        kept.setdefault(layer, set()).add(piece)
        if not in_obstruction:
            sys.exit(f"{args.detail}: no OBS section")

    # A kept shape that touches a pin on its layer is metal of the pin's own
    # net. It joins the pin, or the top's wire ending on the pin would break
    # the end-of-line keep-out against it.
    def touches(a, b):
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]

    extensions = {}
    for pin, rects in pin_rects.items():
        for layer, rect in rects:
            grown = [rect]
            changed = True
            while changed and kept.get(layer):
                changed = False
                for shape in list(kept[layer]):
                    if any(touches(shape, part) for part in grown):
                        kept[layer].discard(shape)
                        grown.append(shape)
                        extensions.setdefault((pin, layer), []).append(shape)
                        changed = True

    out = []
    opened = 0
    pin = None
    written = set()
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obstruction = True
        elif words and words[0] == "PIN":
            pin = words[1]
        elif words and words[0] == "LAYER":
            layer = words[1]
        if not in_obstruction and pin and words and words[0] == "RECT":
            out.append(line)
            key = (pin, layer)
            if key in extensions and key not in written:
                indent = line[:len(line) - len(line.lstrip())]
                out.extend(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
                           for x0, y0, x1, y1 in sorted(extensions[key]))
                written.add(key)
            continue
        if in_obstruction and words and words[0] == "RECT" and layer in holes:
            rect = tuple(float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            pieces = subtract(rect, holes[layer])
            if pieces != [rect]:
                opened += 1
            out.extend(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in pieces)
            if layer in kept:
                out.extend(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
                           for x0, y0, x1, y1 in sorted(kept.pop(layer)))
            continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    kept = {layer: shapes for layer, shapes in kept.items() if shapes}
    if kept:
        sys.exit(f"{args.lef}: no blockage on {' '.join(kept)} to keep real shapes beside")
    print(f"{args.lef}: {sum(len(rects) for rects in windows.values())} pin shapes, "
          f"{opened} blockages opened, {sum(len(shapes) for shapes in extensions.values())} "
          f"shapes joined to {len(extensions)} pins")


if __name__ == "__main__":
    main()
