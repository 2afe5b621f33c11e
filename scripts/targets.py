#!/usr/bin/env python3
"""Targets of CSCH that the sign-off command does not measure, on the final layouts and sign-off runs."""

import argparse
import csv
import fnmatch
import io
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402
import check_floorplan  # noqa: E402
import check_floorplan_top  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
MACRO_LEFS = [os.path.join(KIT, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_256x32")]

SLICE, GRANT, TOP = "csch_slice", "csch_grant", "csch_top"
PARTITIONS = (SLICE, GRANT)
LEVELS = (SLICE, GRANT, TOP)
NORTH_STAGE = "u_thru_north."
SOUTH_STAGE = "u_thru_south."
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
SCAN_TWIN = re.compile(r"^DFF([HL])QN?x(\d+)_(ASAP7_75t_\w+)$")


class Unmeasured(Exception):
    """An input that is missing, empty or not understood."""


def here(*parts):
    return os.path.join(ROOT, *parts)


def existing(path):
    if not path or not os.path.exists(path):
        raise Unmeasured(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise Unmeasured(f"{path} is empty")
    return path


# Results

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def figure(self, target, ok, figure, limit, details=()):
        print(f"{'PASS' if ok else 'FAIL'} {target}: {figure} vs {limit}")
        for line in details:
            print(f"  {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def unmeasured(self, target, reason):
        print(f"FAIL {target}: not measured, {reason}")
        self.failed += 1

    @staticmethod
    def note(text):
        print(f"  {text}")


# Limits

def merge(base, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        else:
            base[key] = value
    return base


def read_limits(overlays):
    limits = {}
    for path in [here("scripts", "targets.toml")] + overlays:
        with open(existing(path), "rb") as handle:
            merge(limits, tomllib.load(handle))
    return limits


# LEF

class Lef:
    """Cells with sizes, classes and pins, routing layers in order, and via layers."""

    def __init__(self, paths):
        self.cells = {}
        self.layers = {}
        self.vias = {}
        for path in paths:
            check_floorplan.read_lef(existing(path), self.cells, self.layers)
            self.read_vias(path)

    def read_vias(self, path):
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and words[-1] != ";":
                    via = words[1]
                    self.vias[via] = set()
                elif via and words[0] == "LAYER" and len(words) >= 2:
                    self.vias[via].add(words[1])
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None

    def size(self, master):
        cell = self.cells.get(master)
        if not cell or not cell["size"]:
            raise Unmeasured(f"no LEF gives the size of {master}")
        return cell["size"]

    def is_block(self, master):
        self.size(master)
        return self.cells[master]["class"].startswith("BLOCK")

    def output(self, master, pin):
        cell = self.cells.get(master)
        return bool(cell) and cell["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def index(self, layer):
        if layer not in self.layers:
            raise Unmeasured(f"{layer} is not a routing layer of the technology LEF")
        return self.layers[layer]["index"]


# DEF

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def turn(orient, x, y):
    """A point of a pin shape, relative to its placement, in the placed orientation."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class Def:
    """Header, components, pins and nets of a DEF, in database units. With a
    route filter (a function that is given the layout once its components are
    read, and returns a test for routed shapes), each net also keeps the
    wires, vias and patches that pass the test."""

    def __init__(self, path, route_filter=None, known_vias=None):
        self.path = existing(path)
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.uses = {}
        self.routes = {} if route_filter else None
        self.routed = 0
        self.unrouted = set()
        self.vias = {}
        self.known_vias = known_vias or {}
        self.sections = set()
        self.keep = None
        self.route_filter = route_filter
        self.read()

    def um(self, value):
        return value / self.dbu

    def read(self):
        section = None
        words = []
        start = 0
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    match = re.match(r"^(VIAS|COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS|"
                                     r"NONDEFAULTRULES|FILLS|PINPROPERTIES|SCANCHAINS|PROPERTYDEFINITIONS|"
                                     r"STYLES|SLOTS)\b", stripped)
                    if match:
                        section = match.group(1)
                        self.sections.add(section)
                        if section == "NETS" and self.route_filter:
                            self.keep = self.route_filter(self)
                        continue
                    self.header(stripped, number)
                    continue
                if stripped.startswith("END " + section):
                    if words:
                        raise Unmeasured(f"{self.path}:{start}: statement without ';' before END {section}")
                    section = None
                    continue
                if section not in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                    continue
                if not words:
                    start = number
                for word in line.replace(";", " ; ").split():
                    if word == ";":
                        self.statement(section, words, start)
                        words = []
                    else:
                        words.append(word)
        if section is not None:
            raise Unmeasured(f"{self.path}: section {section} has no END")
        if self.dbu is None or self.die is None:
            raise Unmeasured(f"{self.path} has no UNITS or DIEAREA")

    def header(self, line, number):
        words = line.replace(";", " ; ").split()
        key = words[0]
        try:
            if key == "UNITS":
                self.dbu = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                if len(xs) < 2 or len(xs) != len(ys):
                    raise ValueError
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                x, y, count_x, count_y, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
                self.rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
            elif key not in ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                             "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "END"):
                raise ValueError
        except (ValueError, IndexError):
            raise Unmeasured(f"{self.path}:{number}: can't read '{line[:60]}'")

    def statement(self, section, words, start):
        if not words:
            return
        if words[0] != "-" or len(words) < 2:
            raise Unmeasured(f"{self.path}:{start}: can't read a {section} statement")
        try:
            {"VIAS": self.via, "COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net}[section](words)
        except (ValueError, IndexError, KeyError) as error:
            raise Unmeasured(f"{self.path}:{start}: can't read the {section} statement of {words[1]} ({error})")

    def via(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT" and index + 1 < len(words):
                layers.add(words[index + 1])
        self.vias[words[1]] = layers

    def component(self, words):
        name, master = words[1], words[2]
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if placed:
            index = placed[0]
            if words[index + 1] != "(" or words[index + 5] not in ORIENTS:
                raise ValueError("placement")
            self.components[name] = (master, words[index], int(words[index + 2]), int(words[index + 3]),
                                     words[index + 5])
        else:
            self.components[name] = (master, None, None, None, None)

    def pin(self, words):
        name = words[1]
        info = {"net": None, "use": "SIGNAL", "direction": None, "shapes": []}
        ports = []
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" or port is None and word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "at": None, "orient": "N"}
                ports.append(port)
                if word == "PORT":
                    index += 1
                    continue
            if word == "NET":
                info["net"] = words[index + 1]
            elif word == "USE":
                info["use"] = words[index + 1]
            elif word == "DIRECTION":
                info["direction"] = words[index + 1]
            elif word in ("LAYER", "POLYGON"):
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                if len(points) < 2:
                    raise ValueError("pin shape")
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 5] not in ORIENTS:
                    raise ValueError("pin placement")
                port["at"] = (int(words[index + 2]), int(words[index + 3]))
                port["orient"] = words[index + 5]
                index += 6
                continue
            index += 1
        for port in ports:
            if port["at"] is None:
                info["shapes"].append((None, None))
                continue
            px, py = port["at"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                a = turn(port["orient"], x1, y1)
                b = turn(port["orient"], x2, y2)
                info["shapes"].append((layer, box(px + a[0], py + a[1], px + b[0], py + b[1])))
        self.pins[name] = info

    def net(self, words):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            members.append((words[index + 1], words[index + 2]))
            index = close + 1
        self.nets[name] = members
        if self.routes is None:
            return
        shapes = []
        while index < len(words):
            word = words[index]
            if word == "USE":
                self.uses[name] = words[index + 1]
                index += 2
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                index = self.route(words, index + 1, shapes)
            elif word == "SHIELD":
                index = self.route(words, index + 2, shapes)
            else:
                index += 1
        if shapes:
            self.routed += 1
        else:
            self.unrouted.add(name)
        self.routes[name] = [shape for shape in shapes if self.keep is None or self.keep(shape)]

    def route(self, words, index, shapes):
        """One routing statement from its layer: wires ('wire', layer, x1, y1,
        x2, y2), vias ('via', name, x, y) and patches ('rect', layer, box)."""
        layer = words[index]
        index += 1
        while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if words[index] == "TAPER" else 2
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                if last is not None:
                    shapes.append(("wire", layer, last[0], last[1], x, y))
                last = (x, y)
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if last is None:
                    raise ValueError("a patch without a point")
                dx1, dy1, dx2, dy2 = (int(w) for w in words[index + 2:index + 6])
                shapes.append(("rect", layer, box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif word == "VIRTUAL":
                last = (int(words[index + 2]), int(words[index + 3]))
                index += 5
            else:
                if last is None:
                    raise ValueError(f"via {word} without a point")
                shapes.append(("via", word, last[0], last[1]))
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    index += 1
                layer = self.other_layer(word, layer)
        return index

    def other_layer(self, via, layer):
        metals = [name for name in self.via_layers(via) if re.fullmatch(r"M\d+|Pad", name)]
        others = [name for name in metals if name != layer]
        return others[0] if len(others) == 1 else layer

    def via_layers(self, via):
        return self.vias.get(via) or self.known_vias.get(via) or set()


def component_box(layout, lef, name):
    """Placed outline of a component in database units, by its LEF size and orientation."""
    master, status, x, y, orient = layout.components[name]
    if status is None:
        raise Unmeasured(f"{name} is not placed")
    width, height = lef.size(master)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * layout.dbu), y + round(height * layout.dbu))


# Loaders, each file read once per run

CACHE = {}


def load(kind, path, *extra):
    key = (kind, path) + extra
    if key not in CACHE:
        CACHE[key] = {"def": lambda: Def(path), "lef": lambda: Lef(list(path)),
                      "settings": lambda: check_floorplan.read_settings(list(path))}[kind]()
    return CACHE[key]


def kit_lef():
    return load("lef", tuple([TECH_LEF] + CELL_LEFS + MACRO_LEFS))


def flow_settings(level):
    if level == TOP:
        paths = (here("flow", TOP, "config.mk"),)
    else:
        paths = (here("flow", "partition.mk"), here("flow", level, "config.mk"))
    for path in paths:
        existing(path)
    settings = dict(load("settings", paths))
    settings.setdefault("PLATFORM_DIR", KIT)
    return lambda name: check_floorplan.expand(settings.get(name, ""), settings)


def standard_cells(masters):
    """Standard cells as the count script counts them: no tap, filler or decap cells, no macros."""
    figures = cell_count.summary(masters, {})
    return figures["cells"], figures["slvt"]


def level_masters(path):
    if path.endswith(".def"):
        masters = [component[0] for component in load("def", path).components.values()]
    else:
        masters = [cell for cell, _ in netlist_instances(path)]
    if not masters:
        raise Unmeasured(f"{path} has no cells")
    return masters


def netlist_instances(path):
    """(cell, instance) of every instance in a flat structural netlist."""
    instances = []
    with open(existing(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    if not re.search(r"\bmodule\b", text):
        raise Unmeasured(f"{path} has no module")
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            instances.append((match[1], match[2].lstrip("\\")))
    return instances


# 1. SLVT share

def check_slvt(options, limits, report):
    limit = limits["slvt"]["max_percent"]
    copies = limits["levels"]["copies"]
    total = slvt_total = 0
    complete = True
    for level in LEVELS:
        path = options.defs[level]
        try:
            cells, slvt = standard_cells(level_masters(path))
        except Unmeasured as error:
            report.unmeasured(f"slvt {level}", error)
            complete = False
            continue
        share = 100.0 * slvt / cells
        report.figure(f"slvt {level}", share <= limit, f"{share:.1f}% ({slvt:,} of {cells:,} cells)",
                      f"at most {limit}%")
        total += copies[level] * cells
        slvt_total += copies[level] * slvt
    if not complete:
        report.unmeasured("slvt all copies", "not every level was measured")
        return
    share = 100.0 * slvt_total / total
    report.figure("slvt all copies", share <= limit,
                  f"{share:.1f}% ({slvt_total:,} of {total:,} cells, "
                  + " + ".join(f"{copies[level]} x {level}" for level in LEVELS) + ")",
                  f"at most {limit}%")


# 2. Utilization

def check_utilization(options, limits, report):
    tolerance = limits["utilization"]["tolerance_points"]
    for level in PARTITIONS:
        target = limits["utilization"]["target_percent"][level]
        try:
            figure = utilization(level, options.netlists[level], options.defs[level])
        except Unmeasured as error:
            report.unmeasured(f"utilization {level}", error)
            continue
        percent, cell_area, width, height, macro_area = figure
        report.figure(f"utilization {level}", abs(percent - target) <= tolerance,
                      f"{percent:.2f}% ({cell_area:,.1f} um2 of cells with scan flops over a "
                      f"{width:.3f} x {height:.3f} um core less {macro_area:,.1f} um2 of macros)",
                      f"{target}% +- {tolerance} point")


def utilization(level, netlist, final):
    """Cell area of the netlist, flops at the size of their scan twins as the
    floorplan sizes the core, over the final core less the macros."""
    lef = kit_lef()
    setting = flow_settings(level)
    exclude = setting("SCAN_EXCLUDE")
    if netlist.endswith(".def"):
        instances = [(component[0], name) for name, component in load("def", netlist).components.items()]
    else:
        instances = netlist_instances(netlist)
    if not instances:
        raise Unmeasured(f"{netlist} has no cells")
    cell_area = 0.0
    for master, name in instances:
        if lef.is_block(master) or cell_count.PHYSICAL.match(master):
            continue
        twin = SCAN_TWIN.match(master)
        if twin and not (exclude and re.search(exclude, name)):
            master = "SDF{}x{}_{}".format(*twin.groups())
        width, height = lef.size(master)
        cell_area += width * height

    layout = load("def", final)
    die = tuple(layout.um(value) for value in layout.die)
    width, height = die[2] - die[0], die[3] - die[1]
    macro_area = 0.0
    for name, (master, *_rest) in layout.components.items():
        if lef.is_block(master):
            macro_width, macro_height = lef.size(master)
            macro_area += macro_width * macro_height
    if macro_area <= 0:
        raise Unmeasured(f"{final} has no macros")
    free = width * height - macro_area
    if free <= 0:
        raise Unmeasured(f"the macros of {final} fill its core")
    return 100.0 * cell_area / free, cell_area, width, height, macro_area


# 3 and 4. Channels and aspect ratio, by the top's floorplan check

def floorplan_top(options, limits):
    key = ("floorplan_top", options.defs[TOP], tuple(options.views[p] for p in PARTITIONS))
    if key not in CACHE:
        check_floorplan_top.CHANNEL_MAX_UM = float(limits["channels"]["max_um"])
        check_floorplan_top.ASPECT = float(limits["aspect"]["ratio"])
        check_floorplan_top.ASPECT_TOLERANCE = float(limits["aspect"]["tolerance"])
        layout = check_floorplan_top.Layout()
        try:
            check_floorplan_top.read_lefs(layout, [existing(options.views[p]) for p in PARTITIONS] + CELL_LEFS)
            check_floorplan_top.read_def(layout, existing(options.defs[TOP]))
        except (OSError, ValueError, IndexError) as error:
            raise Unmeasured(str(error))
        CACHE[key] = {name: (failures, detail) for name, failures, detail in check_floorplan_top.check(layout, None)}
    return CACHE[key]


def check_channels(options, limits, report):
    limit = limits["channels"]["max_um"]
    try:
        results = floorplan_top(options, limits)
    except Unmeasured as error:
        report.unmeasured("channels", error)
        return
    if "channels" not in results:
        report.unmeasured("channels", "the partition row is not as planned: "
                          + "; ".join(results.get("partition row", ([], ""))[0]))
        return
    failures, detail = results["channels"]
    report.figure("channels", not failures, detail + ", wires only", f"at most {limit} um each", failures)


def check_aspect(options, limits, report):
    ratio, tolerance = limits["aspect"]["ratio"], limits["aspect"]["tolerance"]
    try:
        results = floorplan_top(options, limits)
    except Unmeasured as error:
        report.unmeasured("aspect", error)
        return
    if "aspect ratio" not in results:
        report.unmeasured("aspect", "the top's floorplan check stopped at the partition row: "
                          + "; ".join(results.get("partition row", ([], ""))[0]))
        return
    failures, detail = results["aspect ratio"]
    report.figure("aspect", not failures, detail,
                  f"{ratio - tolerance:.2f} to {ratio + tolerance:.2f}")


# 5. Pin sides and layers

def pin_edge(layout, shape):
    """The die edge that a pin shape touches: west, east, south, north, a corner or inside."""
    x1, y1, x2, y2 = shape
    left, bottom, right, top = layout.die
    edges = [edge for edge, on in (("west", x1 <= left), ("east", x2 >= right),
                                   ("south", y1 <= bottom), ("north", y2 >= top)) if on]
    return edges[0] if len(edges) == 1 else "corner" if edges else "inside"


def check_pins(options, limits, report):
    for level in LEVELS:
        try:
            measure_pins(level, options, limits, report)
        except Unmeasured as error:
            report.unmeasured(f"pins {level}", error)


def measure_pins(level, options, limits, report):
    layout = load("def", options.defs[level])
    if "PINS" not in layout.sections:
        raise Unmeasured(f"{options.defs[level]} has no PINS section")
    setting = flow_settings(level)
    horizontal, vertical = setting("IO_PLACER_H").split(), setting("IO_PLACER_V").split()
    if not horizontal or not vertical:
        raise Unmeasured(f"the flow settings of {level} give no IO_PLACER_H or IO_PLACER_V")
    bus_layer = limits["bus"]["layer"]

    def expected(name):
        if level != TOP:
            edge = limits["pins"]["partition_edge"]
        else:
            edge = next((edge for edge, patterns in limits["pins"]["top_edges"].items()
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if level == TOP and re.match(r"thru_(in|out)\b", name):
            return edge, [bus_layer]
        return edge, horizontal if edge in ("west", "east") else vertical

    wrong_edge, wrong_layer = [], []
    counts = {}
    signals = 0
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        edge, layers = expected(name)
        if edge is None:
            wrong_edge.append(f"{name} is not in the interface's port table")
            continue
        if not pin["shapes"] or any(shape is None for _, shape in pin["shapes"]):
            wrong_edge.append(f"{name} is not placed")
            continue
        edges = {pin_edge(layout, shape) for _, shape in pin["shapes"]}
        if edges != {edge}:
            wrong_edge.append(f"{name} on the {'/'.join(sorted(edges))} edge, not the {edge}")
        else:
            counts[edge] = counts.get(edge, 0) + 1
        off = sorted({layer for layer, _ in pin["shapes"] if layer not in layers})
        if off:
            wrong_layer.append(f"{name} on {'/'.join(off)}, not {'/'.join(layers)}")
    if signals == 0:
        raise Unmeasured(f"{options.defs[level]} has no signal pins")
    spread = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    if level == TOP:
        edges, layers = "the edges of the interface", \
            f"{'/'.join(horizontal)} west and east, {'/'.join(vertical)} south, {bus_layer} for the bus"
    else:
        edges, layers = f"the {limits['pins']['partition_edge']} edge", '/'.join(vertical)
    report.figure(f"pins {level} edges", not wrong_edge,
                  f"{len(wrong_edge)} of {signals} signal pins off their edge ({spread})", f"none off {edges}",
                  shorten(wrong_edge))
    report.figure(f"pins {level} layers", not wrong_layer,
                  f"{len(wrong_layer)} of {signals} signal pins off their layers", f"none off {layers}",
                  shorten(wrong_layer))


def shorten(lines, count=8):
    return lines[:count] + ([f"and {len(lines) - count} more"] if len(lines) > count else [])


# 6. Bus layer over the partitions

def partition_footprints(layout, lef):
    return {name: component_box(layout, lef, name) for name, component in layout.components.items()
            if component[0] in PARTITIONS}


def extent(shape):
    if shape[0] == "via":
        return (shape[2], shape[3], shape[2], shape[3])
    if shape[0] == "rect":
        return shape[2]
    return box(*shape[2:6])


def inside(shape, area):
    """Whether a routed shape (a wire by its centre line) reaches into the open interior of an area."""
    x1, y1, x2, y2 = extent(shape)
    return x1 < area[2] and x2 > area[0] and y1 < area[3] and y2 > area[1]


def clip(shape, area):
    x1, y1, x2, y2 = extent(shape)
    return (max(x1, area[0]), max(y1, area[1]), min(x2, area[2]), min(y2, area[3]))


def bus_nets(layout, lef):
    """Nets of the bus in three groups: thru_in to the north stage, north to
    south stage, south stage to thru_out. Each is walked back from its end
    through buffers and inverters (pin A to Y) to the register or port that
    drives it. Returns the groups as lists of chains, and the ends that did
    not lead back to their start."""
    drivers = {}
    connections = {}
    for net, members in layout.nets.items():
        for component, pin in members:
            connections.setdefault(component, {})[pin] = net
            if component == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif lef.output(layout.components[component][0], pin):
                drivers[net] = (component, pin)

    def master(component):
        return layout.components[component][0]

    def walk(net, start):
        chain = []
        while net is not None and net not in chain:
            chain.append(net)
            driver = drivers.get(net)
            if driver is None:
                return None
            component, pin = driver
            if start(component, pin):
                return chain
            if component == "PIN" or not PASS_CELL.match(master(component)):
                return None
            net = connections[component].get("A")
        return None

    def flops(prefix):
        return sorted(name for name, component in layout.components.items()
                      if name.startswith(prefix) and FLOP_CELL.match(component[0]))

    def from_port(component, pin):
        return component == "PIN" and pin.startswith("thru_in")

    def from_north(component, pin):
        return component.startswith(NORTH_STAGE) and FLOP_CELL.match(master(component))

    def from_south(component, pin):
        return component.startswith(SOUTH_STAGE) and FLOP_CELL.match(master(component))

    ends = {
        "input": [(flop, connections.get(flop, {}).get("D"), from_port) for flop in flops(NORTH_STAGE)],
        "middle": [(flop, connections.get(flop, {}).get("D"), from_north) for flop in flops(SOUTH_STAGE)],
        "output": [(pin, connections.get("PIN", {}).get(pin), from_south)
                   for pin in sorted(layout.pins) if pin.startswith("thru_out")],
    }
    groups, lost = {}, []
    for group, items in ends.items():
        groups[group] = []
        for end, net, start in items:
            chain = walk(net, start)
            if chain is None:
                lost.append(f"{group}: {end} does not lead back through buffers to its start")
            else:
                groups[group].append(chain)
    return groups, lost


def check_bus(options, limits, report):
    try:
        measure_bus(options, limits, report)
    except Unmeasured as error:
        report.unmeasured("bus", error)


def measure_bus(options, limits, report):
    layer = limits["bus"]["layer"]
    access = limits["bus"]["pin_access_um"]
    lef = load("lef", tuple([TECH_LEF] + CELL_LEFS + [existing(options.views[p]) for p in PARTITIONS]))
    bus_index = lef.index(layer)
    footprints = {}

    def keep(layout):
        footprints.update(partition_footprints(layout, lef))
        if not footprints:
            raise Unmeasured(f"{options.defs[TOP]} places no partition")
        return lambda shape: any(inside(shape, area) for area in footprints.values())

    path = options.defs[TOP]
    key = ("def", path, "routes")
    if key not in CACHE:
        CACHE[key] = Def(path, route_filter=keep, known_vias=lef.vias)
    layout = CACHE[key]
    if not footprints:
        footprints.update(partition_footprints(layout, lef))
    if layout.routed == 0:
        raise Unmeasured(f"{path} has no routed nets")

    width = sum(1 for pin in layout.pins if pin.startswith("thru_in"))
    groups, lost = bus_nets(layout, lef)
    counts = {group: len(chains) for group, chains in groups.items()}
    found = f"{width} bus bits, chains found: " + ", ".join(f"{group} {count}" for group, count in counts.items())
    report.figure("bus nets", width > 0 and not lost and all(count == width for count in counts.values()),
                  found, f"{width} chains in each group", shorten(lost))
    members = {net for chains in groups.values() for chain in chains for net in chain}
    report.note(f"{len(members)} bus nets; walked back from each north and south register's D and each thru_out "
                "port through buffers and inverters to its register or port")

    def metal(name):
        return name in lef.layers

    bad, over = [], {}
    unrouted = sorted(members & layout.unrouted)
    for net in sorted(members):
        for shape in layout.routes.get(net, []):
            for name, area in footprints.items():
                if not inside(shape, area):
                    continue
                if shape[0] == "via":
                    bad.append(f"{net}: via {shape[1]} at ({layout.um(shape[2]):.3f}, {layout.um(shape[3]):.3f}) "
                               f"over {name}")
                elif shape[1] != layer:
                    x1, y1, x2, y2 = clip(shape, area)
                    bad.append(f"{net}: {shape[1]} {shape[0]} at ({layout.um(x1):.3f}, {layout.um(y1):.3f}) "
                               f"over {name}")
                else:
                    over[name] = over.get(name, 0) + 1
    spread = ", ".join(f"{count} over {name}" for name, count in sorted(over.items())) or "none"
    problems = bad + [f"{net} is not routed" for net in unrouted]
    if not over:
        problems.append(f"no bus wire on {layer} crosses a partition")
    report.figure("bus over partitions", not problems,
                  f"{len(bad)} bus wires or vias off {layer} over a partition ({layer} segments: {spread})",
                  f"none off {layer}", shorten(problems))

    # Other signal nets: anything below the bus layer over a partition that is not the access to its own pin
    pins = partition_pins(layout, lef, access)
    below = []
    for net, shapes in layout.routes.items():
        if net in members or not shapes or layout.uses.get(net) in ("POWER", "GROUND"):
            continue
        attached = set(layout.nets.get(net, []))
        for shape in shapes:
            if shape[0] == "via":
                layers = [name for name in layout.via_layers(shape[1]) if metal(name)]
                if not layers:
                    raise Unmeasured(f"the layers of via {shape[1]} are unknown")
            else:
                layers = [shape[1]]
            if min(lef.index(name) for name in layers) >= bus_index:
                continue
            for name, area in footprints.items():
                if not inside(shape, area):
                    continue
                part = clip(shape, area)
                if any(within(part, rect) for instance, pin in attached if instance == name
                       for rect in pins.get((instance, pin), [])):
                    continue
                x1, y1 = layout.um(part[0]), layout.um(part[1])
                below.append(f"{net}: {shape[0]} on {'/'.join(sorted(layers))} at ({x1:.3f}, {y1:.3f}) over {name}")
    report.figure("signal wires over partitions", not below,
                  f"{len(below)} wires or vias of other nets below {layer} over a partition, pin access aside",
                  "none", shorten(below))


def within(part, rect):
    return rect[0] <= part[0] and rect[1] <= part[1] and part[2] <= rect[2] and part[3] <= rect[3]


def partition_pins(layout, lef, access):
    """Signal pin shapes of each placed partition, grown by the access allowance, in database units."""
    grow = round(access * layout.dbu)
    shapes = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if master not in PARTITIONS:
            continue
        width, height = lef.size(master)
        if orient not in ("N", "S", "FN", "FS"):
            raise Unmeasured(f"{name} is turned ({orient})")
        for pin, info in lef.cells[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            for x1, y1, x2, y2 in info["rects"]:
                corners = []
                for px, py in ((x1, y1), (x2, y2)):
                    px, py = check_floorplan.pin_point(orient, (width, height), (px, py))
                    corners.append((x + round(px * layout.dbu), y + round(py * layout.dbu)))
                left, bottom, right, top = box(*corners[0], *corners[1])
                shapes.setdefault((name, pin), []).append((left - grow, bottom - grow, right + grow, top + grow))
    return shapes


# 7. Static IR drop, top and partition together

def read_voltages(path):
    """Rows of a voltage file as (instance, voltage)."""
    rows = []
    with open(existing(path), newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if not header or "Instance" not in header or "Voltage" not in header:
        raise Unmeasured(f"{path} has no Instance and Voltage columns")
    instance, voltage = header.index("Instance"), header.index("Voltage")
    for number, row in enumerate(reader, 2):
        try:
            rows.append((row[instance], float(row[voltage])))
        except (IndexError, ValueError):
            raise Unmeasured(f"{path}:{number}: can't read '{','.join(row)[:60]}'")
    if not rows:
        raise Unmeasured(f"{path} has no rows")
    return rows


def supply_volts(directory):
    """The supply that sign-off's analysis used, from its VDD log, checked against report.json."""
    log = os.path.join(directory, "ir", "VDD.log")
    with open(existing(log)) as handle:
        match = re.search(r"Supply voltage\s*:\s*([-+\d.eE]+)\s*V", handle.read())
    if not match or float(match.group(1)) <= 0:
        raise Unmeasured(f"{log} gives no supply voltage")
    volts = float(match.group(1))
    figures = read_report(directory).get("figures", {})
    if figures.get("ir_drop_pct") and figures.get("ir_drop_mv") is not None:
        from_report = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 / 1000
        if abs(from_report - volts) > 0.01 * volts:
            raise Unmeasured(f"{log} gives {volts} V, report.json's drop figures {from_report:.3f} V")
    return volts


def read_report(directory):
    path = os.path.join(directory, "report.json")
    try:
        with open(existing(path)) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise Unmeasured(f"{path} is not JSON ({error})")


def worst_drop(rail, rows, volts):
    voltages = [voltage for _, voltage in rows]
    return volts - min(voltages) if rail != "VSS" else max(voltages)


def check_ir(options, limits, report):
    limit = limits["ir"]["max_percent"]
    instances = limits["levels"]["instances"]
    try:
        supplies = {level: supply_volts(options.signoffs[level]) for level in LEVELS}
    except Unmeasured as error:
        report.unmeasured("ir", error)
        return
    if max(supplies.values()) - min(supplies.values()) > 0.001:
        report.unmeasured("ir", "the levels were analysed at different supplies: "
                          + ", ".join(f"{level} {volts} V" for level, volts in supplies.items()))
        return
    volts = supplies[TOP]
    report.note(f"supply {volts * 1000:.0f} mV, as the sign-off analysis used it")
    for rail in limits["ir"]["rails"]:
        try:
            top_rows = read_voltages(os.path.join(options.signoffs[TOP], "ir", f"{rail}.voltage.csv"))
            own = {level: worst_drop(rail, read_voltages(os.path.join(options.signoffs[level], "ir",
                                                                      f"{rail}.voltage.csv")), volts)
                   for level in PARTITIONS}
        except Unmeasured as error:
            report.unmeasured(f"ir {rail}", error)
            continue
        top_worst = worst_drop(rail, top_rows, volts)
        sums = []
        for instance, level in sorted(instances.items()):
            at = [row for row in top_rows if row[0] == instance]
            top_drop = worst_drop(rail, at, volts) if at else top_worst
            where = f"at {instance}" if at else "worst anywhere, no row for the instance"
            sums.append((top_drop + own[level], instance, level, top_drop, where))
            report.note(f"{rail} {instance}: top {top_drop * 1000:.3f} mV ({where}) + {level} "
                        f"{own[level] * 1000:.3f} mV = {(top_drop + own[level]) * 1000:.3f} mV")
        total, instance, level, top_drop, where = max(sums)
        percent = 100.0 * total / volts
        report.figure(f"ir {rail}", percent <= limit,
                      f"{percent:.3f}% ({total * 1000:.3f} mV at {instance}: top {top_drop * 1000:.3f} mV "
                      f"+ {level} {own[level] * 1000:.3f} mV, of {volts * 1000:.0f} mV)",
                      f"at most {limit}%")


# 8. Macro power

def check_macro_power(options, limits, report):
    for level in PARTITIONS:
        try:
            measure_macro_power(level, options, limits, report)
        except Unmeasured as error:
            report.unmeasured(f"macro power {level}", error)


def measure_macro_power(level, options, limits, report):
    minimum = limits["macro_power"]["min_mw"]
    expected = limits["macro_power"]["count"][level]
    directory = options.signoffs[level]
    with open(existing(options.signoff_limits[level]), "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    path = os.path.join(directory, "power", "instances.tsv")
    with open(existing(path), newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader, None)
    if not header or not {"instance", "cell", "total_w"} <= set(header):
        raise Unmeasured(f"{path} has no instance, cell and total_w columns")
    macros = []
    for number, row in enumerate(reader, 2):
        try:
            record = dict(zip(header, row, strict=True))
            watts = float(record["total_w"])
        except (ValueError, TypeError):
            raise Unmeasured(f"{path}:{number}: can't read '{' '.join(row)[:60]}'")
        if record["cell"] in minimum:
            macros.append((record["instance"], record["cell"], watts * 1000 + added.get(record["cell"], 0.0)))

    counts = {cell: sum(1 for _, c, _ in macros if c == cell) for cell in minimum}
    found = {cell: count for cell, count in counts.items() if count}
    if found != expected:
        raise Unmeasured(f"{path} lists macros {found}, the plan {expected}")

    reported = read_report(directory).get("figures", {}).get("macro_power_mw")
    if reported is None:
        raise Unmeasured(f"{directory}/report.json has no macro_power_mw")
    summed = sum(mw for _, _, mw in macros)
    agreement = limits["macro_power"]["agreement_percent"]
    if abs(summed - reported) > agreement / 100 * reported:
        raise Unmeasured(f"the macros add up to {summed:.3f} mW with their adders, report.json says "
                         f"{reported:.3f} mW")
    report.note(f"{level}: {len(macros)} macros, {summed:.3f} mW with the adders {added}, "
                f"report.json {reported:.3f} mW")
    for cell in sorted(found):
        powers = sorted((mw, instance) for instance, c, mw in macros if c == cell)
        low = [f"{instance} {mw:.3f} mW" for mw, instance in powers if mw < minimum[cell]]
        report.figure(f"macro power {level} {cell}", not low,
                      f"lowest {powers[0][0]:.3f} mW ({powers[0][1]}), {len(powers)} macros",
                      f"at least {minimum[cell]} mW each", shorten(low))


# 9. Placed cells of all levels

def check_cells(options, limits, report):
    estimate = limits["cells"]["estimate"]
    tolerance = limits["cells"]["tolerance_percent"]
    copies = limits["levels"]["copies"]
    total = 0
    parts = []
    for level in LEVELS:
        try:
            cells, _ = standard_cells(level_masters(options.defs[level]))
        except Unmeasured as error:
            report.unmeasured("cells", error)
            return
        total += copies[level] * cells
        parts.append(f"{copies[level]} x {cells:,} {level}")
    low, high = estimate * (1 - tolerance / 100), estimate * (1 + tolerance / 100)
    report.figure("cells", low <= total <= high,
                  f"{total:,} placed cells ({' + '.join(parts)}; tap, filler and decap cells and macros aside)",
                  f"{estimate:,} +- {tolerance}% ({low:,.0f} to {high:,.0f})")


# 10. ECO limits, on the ECO revision against the frozen base

def check_eco(options, limits, report):
    for level in PARTITIONS:
        try:
            measure_eco(level, options, limits, report)
        except Unmeasured as error:
            report.unmeasured(f"eco {level}", error)


def macro_places(path):
    """Macro instances of a DEF with their master, place and orientation."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(existing(path)) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                name, master, _, x, y, orientation = found.groups()
                places[name] = (master, int(x), int(y), orientation)
    if not places:
        raise Unmeasured(f"{path} has no macros")
    return places


def measure_eco(level, options, limits, report):
    eco = limits["eco"]
    directory = options.signoffs[level]
    figures = read_report(directory).get("figures", {})
    missing = [name for name in ("cells_added", "cells_resized", "cells_moved") if name not in figures]
    if missing:
        raise Unmeasured(f"{directory}/report.json has no {', '.join(missing)}")
    added, resized, moved = (int(figures[name]) for name in ("cells_added", "cells_resized", "cells_moved"))
    report.figure(f"eco {level} cells", added + resized <= eco["max_changed"],
                  f"{added} added + {resized} resized = {added + resized}", f"at most {eco['max_changed']}")

    base_cells, _ = standard_cells(level_masters(options.base_defs[level]))
    allowed = eco["max_moved_percent"] / 100 * base_cells
    report.figure(f"eco {level} moved", moved <= allowed,
                  f"{moved} cells moved of {base_cells:,} placed",
                  f"at most {eco['max_moved_percent']}% ({allowed:.0f})")

    base, changed = macro_places(options.base_defs[level]), macro_places(options.defs[level])
    differ = sorted(name for name in set(base) | set(changed) if base.get(name) != changed.get(name))
    report.figure(f"eco {level} macros", not differ,
                  f"{len(differ)} of {len(base)} macros moved, added or removed", "none", shorten(differ))


# Runs

CHECKS = {
    "slvt": check_slvt,
    "utilization": check_utilization,
    "channels": check_channels,
    "aspect": check_aspect,
    "pins": check_pins,
    "bus": check_bus,
    "ir": check_ir,
    "macro-power": check_macro_power,
    "cells": check_cells,
    "eco": check_eco,
}

# Checks of the ECO revision alone
ECO_CHECKS = ("eco",)


def run(name, options, limits):
    report = Report()
    try:
        CHECKS[name](options, limits, report)
    except Unmeasured as error:
        report.unmeasured(name, error)
    except Exception as error:  # a check that crashes has not passed
        report.unmeasured(name, f"{type(error).__name__}: {error}")
    if report.passed + report.failed == 0:
        report.unmeasured(name, "nothing was measured")
    return report


def run_saved(name, options, limits):
    """Runs a check, and with --out keeps its report in OUT/NAME.txt."""
    output = io.StringIO()
    with redirect_stdout(output):
        report = run(name, options, limits)
    print(output.getvalue(), end="")
    if options.out:
        os.makedirs(options.out, exist_ok=True)
        with open(os.path.join(options.out, f"{name}.txt"), "w") as handle:
            handle.write(output.getvalue())
    return report


def run_all(options, limits):
    names = [name for name in CHECKS if options.revision == "eco" or name not in ECO_CHECKS]
    failed = [name for name in names if run_saved(name, options, limits).failed]
    summary = f"target checks of the {options.revision} revision: {len(names) - len(failed)} of {len(names)} passed" + \
        (f", failed: {' '.join(failed)}" if failed else "")
    print(summary)
    if options.out:
        with open(os.path.join(options.out, "summary.txt"), "w") as handle:
            handle.write(summary + "\n")
    return 1 if failed else 0


def selftest(options):
    """Runs every case of the fixtures' case list and holds each to its expected outcome."""
    fixtures = here("scripts", "tests", "targets")
    scratch = options.out or here("build", "targets", "selftest")
    os.makedirs(scratch, exist_ok=True)
    open(os.path.join(scratch, "empty.def"), "w").close()
    wrong = []
    cases = 0
    with open(existing(os.path.join(fixtures, "cases.txt"))) as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    for line in lines:
        words = shlex.split(line.replace("{fixtures}", fixtures).replace("{scratch}", scratch))
        expect, check, fragment, arguments = words[0], words[1], words[2], words[3:]
        result = subprocess.run([sys.executable, os.path.abspath(__file__), check] + arguments,
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        fails = [text for text in output.splitlines() if text.startswith("FAIL ")]
        if expect == "fail":
            ok = result.returncode == 1 and any(fragment in text for text in fails)
        else:
            ok = result.returncode == 0 and not fails and "PASS " in output
        cases += 1
        print(f"{'ok   ' if ok else 'WRONG'} {expect} {check}: {fragment}")
        if not ok:
            wrong.append(line.strip())
            for text in output.splitlines()[-12:]:
                print(f"      {text}")
    print(f"self-test: {cases - len(wrong)} of {cases} cases as expected")
    checked = {shlex.split(line)[1] for line in lines if line.split()[0] == "fail"}
    missing = sorted(set(CHECKS) - checked)
    if missing:
        print(f"WRONG no failing case for {', '.join(missing)}")
    return 1 if wrong or missing else 0


def level_paths(values, default):
    paths = {level: default(level) for level in LEVELS}
    for value in values:
        level, _, path = value.partition("=")
        if level not in paths or not path:
            raise SystemExit(f"targets: expected LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}, got {value}")
        paths[level] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=list(CHECKS) + ["all", "selftest"])
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="final DEF of a level (default build/LEVEL/final.def)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="synthesized netlist of a partition (default build/LEVEL/synth.v)")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off output of a level (default build/signoff/LEVEL)")
    parser.add_argument("--signoff-limits", action="append", default=[], metavar="LEVEL=TOML",
                        help="sign-off limits of a level (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--view", action="append", default=[], metavar="LEVEL=LEF",
                        help="abstract of a partition (default build/csch_top/views/LEVEL.lef)")
    parser.add_argument("--base-def", action="append", default=[], metavar="LEVEL=DEF",
                        help="final DEF of a level's frozen base, for the ECO checks (default build/LEVEL/final.def)")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco adds the ECO limits to all; give the ECO revision's --def and --signoff")
    parser.add_argument("--limits", action="append", default=[], help="TOML laid over scripts/targets.toml")
    parser.add_argument("--out", help="folder for the reports, or for the self-test's scratch files")
    options = parser.parse_args()

    if options.check == "selftest":
        return selftest(options)
    options.defs = level_paths(options.defs, lambda level: here("build", level, "final.def"))
    options.base_defs = level_paths(options.base_def, lambda level: here("build", level, "final.def"))
    options.netlists = level_paths(options.netlist, lambda level: here("build", level, "synth.v"))
    options.signoffs = level_paths(options.signoff, lambda level: here("build", "signoff", level))
    options.signoff_limits = level_paths(options.signoff_limits,
                                         lambda level: here("signoff", f"{level}.limits.toml"))
    options.views = level_paths(options.view, lambda level: here("build", TOP, "views", f"{level}.lef"))
    try:
        limits = read_limits(options.limits)
    except (Unmeasured, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {options.check}: not measured, limits: {error}")
        return 1
    if options.check == "all":
        return run_all(options, limits)
    return 1 if run_saved(options.check, options, limits).failed else 0


if __name__ == "__main__":
    sys.exit(main())
