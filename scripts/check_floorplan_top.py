#!/usr/bin/env python3
"""Floorplan rules of the CSCH top level, checked on a placed DEF."""

import argparse
import re
import sys
from collections import defaultdict

SLICE = "csch_slice"
GRANT = "csch_grant"
ROW_ORDER = ["u_slice0", "u_slice1", "u_grant", "u_slice2", "u_slice3"]
CHANNEL_MAX_UM = 12.0
STRIP_MIN_UM = 14.0
ASPECT = 1.7
ASPECT_TOLERANCE = 0.05
BUS_LAYER = "M7"
EDGE_UM = 1.5


class Layout:
    """What the checks need from the LEF views and the DEF."""

    def __init__(self):
        self.sizes = {}
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = defaultdict(list)


def read_lefs(layout, paths):
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    layout.sizes[macro] = (float(words[1]), float(words[3]))
    for name in (SLICE, GRANT):
        if name not in layout.sizes:
            raise ValueError(f"no LEF gives the size of {name}")


def statements(text):
    """DEF statements of a section, each as a list of words up to its ';'."""
    words = []
    for word in text.split():
        if word == ";":
            if words:
                yield words
            words = []
        else:
            words.append(word)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def points(words):
    """Numbers in ( x y ) pairs, in order."""
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words) and words[index + 1] not in ("*",):
            try:
                found.append((int(words[index + 1]), int(words[index + 2])))
            except ValueError:
                pass
    return found


def read_def(layout, path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    layout.dbu = int(units.group(1))
    layout.die = tuple(int(value) / layout.dbu for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout.rows.append((x / layout.dbu, y / layout.dbu,
                            (x + count_x * step_x) / layout.dbu, count_y, step_y))
    if not layout.rows:
        raise ValueError(f"{path} has no rows")

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-" or len(words) < 3:
            continue
        name, master = words[1], words[2]
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not placed:
            layout.components[name] = (master, None, None, None)
            continue
        index = placed[0]
        x, y = int(words[index + 2]), int(words[index + 3])
        layout.components[name] = (master, words[index], (x / layout.dbu, y / layout.dbu),
                                   words[index + 5])
    if not layout.components:
        raise ValueError(f"{path} has no components")

    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        location = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                location = (int(words[index + 2]) / layout.dbu, int(words[index + 3]) / layout.dbu)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layout.pins[name] = (layer, location, use)

    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in words and "SOFT" not in words and "PARTIAL" not in words:
            corners = points(words)
            if len(corners) == 2:
                (x1, y1), (x2, y2) = corners
                layout.blockages.append(tuple(value / layout.dbu for value in (x1, y1, x2, y2)))

    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            layout.nets[words[1]].append((words[index + 1], words[index + 2]))
            index += 4


def partition_boxes(layout):
    boxes = {}
    for name, (master, status, location, orient) in layout.components.items():
        if master in (SLICE, GRANT):
            width, height = layout.sizes[master]
            x, y = location if location else (None, None)
            boxes[name] = (master, status, orient, (x, y, x + width, y + height) if location else None)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(layout, guides):
    results = []

    def record(name, failures, detail):
        results.append((name, failures, detail))

    # Partitions: one row west to east, fixed, unturned, on one baseline
    boxes = partition_boxes(layout)
    failures = []
    if sorted(boxes) != sorted(ROW_ORDER):
        failures.append(f"partitions are {sorted(boxes)}, not {ROW_ORDER}")
    for name, (master, status, orient, box) in boxes.items():
        if status != "FIXED" or box is None:
            failures.append(f"{name} is not fixed")
        elif orient != "N":
            failures.append(f"{name} is turned or mirrored ({orient})")
    placed = sorted((box[3][0], name) for name, box in boxes.items() if box[3])
    order = [name for _, name in placed]
    if order != [name for name in ROW_ORDER if name in order]:
        failures.append(f"west to east {order}")
    bottoms = {round(box[3][1], 3) for box in boxes.values() if box[3]}
    if len(bottoms) > 1:
        failures.append(f"partition bottoms differ: {sorted(bottoms)}")
    record("partition row", failures, " ".join(order))
    if failures or not placed:
        return results

    row = [boxes[name][3] for name in order]
    row_left, row_right = row[0][0], row[-1][2]
    row_bottom, row_top = min(box[1] for box in row), max(box[3] for box in row)

    # Channels: at most 12 um, under a hard placement blockage, no rows, no cells
    channels = [(left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
                for left, right in zip(row, row[1:])]
    failures = []
    widths = []
    for channel in channels:
        width = channel[2] - channel[0]
        widths.append(f"{width:.3f}")
        if width <= 0 or width > CHANNEL_MAX_UM:
            failures.append(f"channel at x {channel[0]:.3f} is {width:.3f} um wide")
        covered = any(block[0] <= channel[0] + 0.001 and block[2] >= channel[2] - 0.001 and
                      block[1] <= channel[1] + 0.001 and block[3] >= channel[3] - 0.001
                      for block in layout.blockages)
        if not covered:
            failures.append(f"channel at x {channel[0]:.3f} has no hard placement blockage")
        for row_left_x, row_y, row_right_x, _, _ in layout.rows:
            if overlaps((row_left_x, row_y, row_right_x, row_y + 0.001), channel):
                failures.append(f"channel at x {channel[0]:.3f} has a row at y {row_y:.3f}")
                break
        for name, (master, status, location, _) in layout.components.items():
            if master in (SLICE, GRANT) or location is None:
                continue
            width, height = layout.sizes.get(master, (0.0, 0.0))
            box = (location[0], location[1], location[0] + width, location[1] + height)
            if overlaps(box, channel):
                failures.append(f"{name} ({master}) lies in the channel at x {channel[0]:.3f}")
    record("channels", failures, "widths " + ", ".join(widths) + " um")

    # Strips beside the partitions: rows at least 14 um long, bands 14 um tall
    ys = sorted({row[1] for row in layout.rows})
    row_pitch = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0
    core = (min(row[0] for row in layout.rows), ys[0],
            max(row[2] for row in layout.rows), ys[-1] + row_pitch)
    strips = {
        "hub": row_bottom - core[1],
        "north": core[3] - row_top,
        "west end": row_left - core[0],
        "east end": core[2] - row_right,
    }
    failures = [f"{name} is {size:.3f} um" for name, size in strips.items() if size < STRIP_MIN_UM]
    short = [row for row in layout.rows if row[2] - row[0] < STRIP_MIN_UM]
    for row_left_x, row_y, row_right_x, _, _ in short[:5]:
        failures.append(f"row at {row_left_x:.3f} {row_y:.3f} is {row_right_x - row_left_x:.3f} um long")
    if len(short) > 5:
        failures.append(f"and {len(short) - 5} more short rows")
    record("strips", failures, ", ".join(f"{name} {size:.3f}" for name, size in strips.items()) + " um")

    # Pin sides
    die_left, die_bottom, die_right, die_top = layout.die

    def side(location):
        x, y = location
        distances = {"west": x - die_left, "east": die_right - x,
                     "south": y - die_bottom, "north": die_top - y}
        return min(distances, key=distances.get)

    def expected(name):
        if re.match(r"enq_", name):
            return "west"
        if re.match(r"occ[01]_", name):
            return "east"
        if re.match(r"thru_in\b|thru_in\[", name):
            return "north"
        return "south"

    failures = []
    counts = defaultdict(int)
    for name, (layer, location, use) in sorted(layout.pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            failures.append(f"{name} is not placed")
            continue
        actual = side(location)
        counts[actual] += 1
        if actual != expected(name):
            failures.append(f"{name} on the {actual} edge, not the {expected(name)}")
    record("pin sides", failures[:10] + ([f"and {len(failures) - 10} more"] if len(failures) > 10 else []),
           ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Bus: M7 pins, thru_in[i] above thru_out[i], bits in x order, over the row
    failures = []
    bus = {}
    for name, (layer, location, _) in layout.pins.items():
        match = re.fullmatch(r"(thru_in|thru_out)\[(\d+)\]", name)
        if match:
            bus.setdefault(int(match.group(2)), {})[match.group(1)] = (layer, location)
            if layer != BUS_LAYER:
                failures.append(f"{name} is on {layer}")
    xs = []
    for bit in sorted(bus):
        ends = bus[bit]
        if set(ends) != {"thru_in", "thru_out"} or None in (ends["thru_in"][1], ends["thru_out"][1]):
            failures.append(f"bus bit {bit} lacks a placed end")
            continue
        x_in, x_out = ends["thru_in"][1][0], ends["thru_out"][1][0]
        if abs(x_in - x_out) > 0.001:
            failures.append(f"bit {bit}: thru_in at x {x_in:.3f}, thru_out at x {x_out:.3f}")
        if not row_left <= x_in <= row_right:
            failures.append(f"bit {bit} at x {x_in:.3f} is not over the partition row")
        xs.append(x_in)
    if xs != sorted(xs):
        failures.append("bus bits are not in x order")
    if not bus:
        failures.append("no thru_in or thru_out pins")
    span = f"{len(xs)} bits from {min(xs):.3f} to {max(xs):.3f} um" if xs else "no bits"

    # Global routes of the bus between its register strips stay on M7
    if guides:
        middle = bus_middle_nets(layout)
        if not middle:
            failures.append("no nets from u_thru_north to u_thru_south")
        # The via drops at the strip edges take up to two routing cells
        # (1.14 um) inside the row.
        inner = (row_left, row_bottom + EDGE_UM, row_right, row_top - EDGE_UM)
        lower = 0
        for net, layer, box in guides:
            if net in middle and layer != BUS_LAYER and overlaps(box, inner):
                lower += 1
                if lower <= 5:
                    failures.append(f"{net} is routed on {layer} over the partition row")
        if lower > 5:
            failures.append(f"and {lower - 5} more guides below {BUS_LAYER}")
        span += f", {len(middle)} middle nets in the guides"
    record("bus layer", failures[:20], span)

    # Aspect ratio of the core
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    record("aspect ratio",
           [] if abs(aspect - ASPECT) <= ASPECT_TOLERANCE else [f"{aspect:.3f} is not {ASPECT} +- {ASPECT_TOLERANCE}"],
           f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {aspect:.3f}")
    return results


def bus_middle_nets(layout):
    """Nets of the bus from a second-stage register back to its first-stage
    register, through the buffers that repair put between them."""
    pins = defaultdict(dict)
    for net, members in layout.nets.items():
        for component, pin in members:
            pins[component][pin] = net
    middle = set()
    for component, nets in pins.items():
        if not component.startswith("u_thru_south.") or "D" not in nets:
            continue
        net = nets["D"]
        path = []
        while net not in path:
            path.append(net)
            drivers = [(member, pin) for member, pin in layout.nets[net] if pin in ("Y", "Q", "QN")]
            if not drivers:
                break
            driver, _ = drivers[0]
            if driver.startswith("u_thru_north."):
                middle.update(path)
                break
            if "A" not in pins[driver]:
                break
            net = pins[driver]["A"]
    return middle


def read_guides(path, dbu):
    guides = []
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5 and net:
                box = tuple(int(value) / dbu for value in words[:4])
                guides.append((net, words[4], box))
    if not guides:
        raise ValueError(f"{path} has no route guides")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of csch_top")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the sizes of the partitions and cells (repeat)")
    parser.add_argument("--guides", help="global route guides, to check the bus layer there too")
    options = parser.parse_args()

    layout = Layout()
    try:
        read_lefs(layout, options.lef)
        read_def(layout, options.def_file)
        guides = read_guides(options.guides, layout.dbu) if options.guides else None
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL reading the inputs: {error}")
        print("0 passed, 1 failed")
        return 2

    results = check(layout, guides)
    failed = 0
    for name, failures, detail in results:
        print(f"{'FAIL' if failures else 'PASS'} {name}: {detail}")
        for failure in failures:
            print(f"  {failure}")
        failed += bool(failures)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
