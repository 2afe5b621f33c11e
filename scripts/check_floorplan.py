#!/usr/bin/env python3
"""Holds a placed partition to its floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

VERTICAL_TURNS = {"E", "W", "FE", "FW"}


def read_settings(paths):
    """Reads 'export NAME = value' lines of the flow's make files."""
    settings = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*)$", line)
            if match and not line.lstrip().startswith("#"):
                name, value = match.groups()
                if name not in settings or "?=" not in line:
                    settings[name] = value.strip()
    return settings


def expand(value, settings):
    """Expands $(NAME) from the settings, or else from the environment."""
    def lookup(match):
        name = match.group(1)
        return expand(settings.get(name, os.environ.get(name, "")), settings)
    return re.sub(r"\$\((\w+)\)", lookup, value)


def read_lef(path, cells, layers):
    """Collects cell sizes, classes and pins, and routing layer directions."""
    cell = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = {"size": None, "class": "", "pins": {}}
            cells[words[1]] = cell
        elif words[0] == "LAYER" and cell is None and len(words) == 2:
            layer = words[1]
        elif cell is None and layer and words[0] == "TYPE" and words[1] == "ROUTING":
            layers[layer] = {"index": len(layers) + 1, "direction": None}
        elif cell is None and layer in layers and words[0] == "DIRECTION":
            layers[layer]["direction"] = words[1]
        elif cell is not None and words[0] == "SIZE":
            cell["size"] = (float(words[1]), float(words[3]))
        elif cell is not None and words[0] == "CLASS" and not cell["class"]:
            cell["class"] = " ".join(w for w in words[1:] if w != ";")
        elif cell is not None and words[0] == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            cell["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append(tuple(float(w) for w in words[1:5]))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and cell is not None and words[1] in cell["pins"]:
                pin = None
            elif cell is not None and cell is cells.get(words[1]):
                cell = None


class Def:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in box.groups())
        self.components = {}
        for entry in self.section(text, "COMPONENTS").split(";"):
            name = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not name:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            x, y, orient = (int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                            place.group(3)) if place else (None, None, None)
            self.components[name.group(1)] = (name.group(2), x, y, orient)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            info = {"layers": [], "rects": [], "use": "SIGNAL", "at": None, "orient": "N"}
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            if use:
                info["use"] = use.group(1)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                info["layers"].append(layer)
                info["rects"].append(tuple(int(v) / self.units for v in (x1, y1, x2, y2)))
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            if place:
                info["at"] = (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
                info["orient"] = place.group(3)
            self.pins.setdefault(name.group(1), info)
        self.blockages = []
        for entry in self.section(text, "BLOCKAGES").split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    self.blockages.append(tuple(int(v) / self.units for v in rect))
        self.nets = {}
        for entry in self.section(text, "NETS").split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        self.routing_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+|Pad)\b",
                                             self.section(text, "SPECIALNETS") + self.section(text, "NETS")))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


def pin_point(orient, size, point):
    width, height = size
    x, y = point
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[orient]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--placed", help="placed DEF (default build/LEVEL/placed.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default build/LEVEL/floorplan.def)")
    args = parser.parse_args()

    checks = Checks()
    try:
        run(args, checks)
    except Exception as error:  # a check that can't run fails
        checks.report("inputs", False, "%s: %s" % (type(error).__name__, error))
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 and checks.passed > 0 else 1


def run(args, checks):
    root = args.root
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    settings = read_settings([os.path.join(root, "flow", "partition.mk"),
                              os.path.join(root, "flow", args.level, "config.mk")])
    settings.setdefault("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    value = lambda name: expand(settings[name], settings)
    placed = Def(args.placed or os.path.join(root, "build", args.level, "placed.def"))
    floorplan = Def(args.floorplan or os.path.join(root, "build", args.level, "floorplan.def"))

    cells, layers = {}, {}
    platform = value("PLATFORM_DIR")
    read_lef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), cells, layers)
    tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    for vt in value("ASAP7_USE_VT").split():
        read_lef(os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tags[vt]), cells, layers)
    for lef in value("ADDITIONAL_LEFS").split():
        read_lef(lef, cells, layers)
    missing = {c[0] for c in placed.components.values()} - set(cells)
    if missing:
        raise ValueError("no LEF view of %s" % ", ".join(sorted(missing)[:5]))

    die = placed.die
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    halo = float(value("MACRO_HALO"))

    # utilization
    def utilization(design):
        area = macro_area = 0.0
        for master, _, _, _ in design.components.values():
            width, height = cells[master]["size"]
            if cells[master]["class"].startswith("BLOCK"):
                macro_area += width * height
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                area += width * height
        free = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1]) - macro_area
        return 100.0 * area / free
    target = float(value("TARGET_UTILIZATION"))
    start = utilization(floorplan)
    checks.report("utilization_floorplan", abs(start - target) <= 1.0,
                  "%.2f%% with scan flops, target %.0f%% within 1 point" % (start, target))
    density = 100.0 * float(value("PLACE_DENSITY"))
    end = utilization(placed)
    checks.report("utilization_placed", end <= density,
                  "%.2f%% after placement, at most the placement density %.0f%%" % (end, density))

    height = die[3] - die[1]
    checks.report("core_height", abs(height - float(value("CORE_HEIGHT"))) < 0.27,
                  "%.3f um for %s um" % (height, value("CORE_HEIGHT")))

    # macros
    macros = {name: c for name, c in placed.components.items() if cells[c[0]]["class"].startswith("BLOCK")}
    columns = value("MACRO_COLUMNS").split()
    heights = {}
    keepouts = []
    for side, master, orient in zip(columns[0::3], columns[1::3], columns[2::3]):
        expected = {"MY": "FN", "MX": "FS", "R0": "N", "R180": "S"}[orient]
        banks = {}
        for name, (m, x, y, o) in macros.items():
            if m == master:
                index = re.search(value("MACRO_INDEX"), name.replace("\\", ""))
                banks[int(index.group(1)) if index else name] = (name, x, y, o)
        checks.report("macros_%s" % side, sorted(banks) == list(range(len(banks))) and len(banks) >= 2,
                      "%d %s, banks %s" % (len(banks), master, sorted(banks, key=str)))
        size = cells[master]["size"]
        pins = [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for p in cells[master]["pins"].values()
                if p["use"] == "SIGNAL" for r in p["rects"]]
        for index, (name, x, y, o) in sorted(banks.items(), key=lambda item: str(item[0])):
            turned = o in VERTICAL_TURNS
            checks.report("orientation %s" % name, not turned and o == expected,
                          "%s, expected %s (%s)%s" % (o, expected, orient, ", turned by 90 degrees" if turned else ""))
            if turned:
                continue
            width, tall = size
            placed_pins = [pin_point(o, size, p) for p in pins]
            facing = "east" if sum(p[0] for p in placed_pins) / len(placed_pins) > width / 2 else "west"
            toward = "east" if x + width / 2 < (die[0] + die[2]) / 2 else "west"
            checks.report("pins_face_logic %s" % name, facing == toward,
                          "pins on the %s side, logic to the %s" % (facing, toward))
            flush = abs(x - die[0]) < 1e-3 if side == "west" else abs(x + width - die[2]) < 1e-3
            checks.report("flush %s" % name, flush, "%s edge at %.3f um" % (side, x if side == "west" else x + width))
            heights.setdefault(index, set()).add(round(y, 3))
            keepouts.append((name, (x - halo, y - halo, x + width + halo, y + tall + halo)))
    uneven = {b: sorted(h) for b, h in heights.items() if len(h) > 1}
    checks.report("bank_heights", not uneven, "bank b at one height in every column" if not uneven else str(uneven))

    # keep-outs and channels
    keepouts += [("blockage", b) for b in placed.blockages]
    intruders = []
    outside = []
    for name, (master, x, y, o) in placed.components.items():
        if name in macros:
            continue
        if x is None:
            outside.append(name)
            continue
        width, tall = cells[master]["size"]
        if o in VERTICAL_TURNS:
            width, tall = tall, width
        box = (x, y, x + width, y + tall)
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            outside.append(name)
        for what, keepout in keepouts:
            if overlap(box, keepout):
                intruders.append("%s in %s" % (name, what))
                break
    checks.report("keepouts", not intruders,
                  "%d cells in macro halos, gaps or blockages %s" % (len(intruders), intruders[:3]))
    checks.report("inside_die", not outside, "%d cells unplaced or outside the die %s" % (len(outside), outside[:3]))

    # taps within the kit's reach in every row
    reach = float(value("TAP_REACH"))
    taps = {}
    for master, x, y, o in placed.components.values():
        if master.startswith("TAPCELL") and x is not None:
            taps.setdefault(round(y, 3), []).append(x + cells[master]["size"][0] / 2)
    far = []
    for name, (master, x, y, o) in placed.components.items():
        if x is None or name in macros or master.startswith("TAPCELL"):
            continue
        centre = x + cells[master]["size"][0] / 2
        nearest = min((abs(centre - t) for t in taps.get(round(y, 3), [])), default=math.inf)
        if nearest > reach:
            far.append(name)
    checks.report("taps", not far, "%d cells farther than %.0f um from a tap in their row %s" % (len(far), reach, far[:3]))

    # pins
    max_layer = value("MAX_ROUTING_LAYER")
    allowed = value("IO_PLACER_V").split()
    bad_sides, bad_layers, bad_supply = [], [], []
    for name, pin in placed.pins.items():
        rects = []
        for rect in pin["rects"] if pin["at"] else []:
            ox, oy = pin["at"]
            rects.append((ox + rect[0], oy + rect[1], ox + rect[2], oy + rect[3]))
        if pin["use"] in ("POWER", "GROUND"):
            bad_supply += ["%s on %s" % (name, l) for l in pin["layers"] if l != "M6"]
            continue
        if not rects or any(abs(r[1] - die[1]) > 1e-3 for r in rects):
            bad_sides.append(name)
        for layer in pin["layers"]:
            if layer not in allowed or layers[layer]["direction"] != "VERTICAL" or \
                    layers[layer]["index"] > layers[max_layer]["index"]:
                bad_layers.append("%s on %s" % (name, layer))
    signals = [n for n, p in placed.pins.items() if p["use"] not in ("POWER", "GROUND")]
    checks.report("pin_sides", not bad_sides and signals,
                  "%d of %d signal pins off the south edge %s" % (len(bad_sides), len(signals), bad_sides[:3]))
    checks.report("pin_layers", not bad_layers,
                  "signal pins on vertical %s only %s" % ("/".join(allowed), bad_layers[:3]))
    checks.report("supply_pins", not bad_supply, "supply pins on M6 only %s" % bad_supply[:3])

    # routing layers
    top = layers[max_layer]["index"]
    above = sorted(l for l in placed.routing_layers if l not in layers or layers[l]["index"] > top)
    checks.report("routing_layers", max_layer == "M6" and not above,
                  "MAX_ROUTING_LAYER %s, wires above it: %s" % (max_layer, above or "none"))

    check_scan(placed, cells, value, checks)


def check_scan(design, cells, value, checks):
    connections = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            connections.setdefault(inst, {})[pin] = net
    sinks = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                master = design.components[inst][0]
                if cells[master]["pins"].get(pin, {}).get("direction") != "OUTPUT":
                    sinks.setdefault(net, []).append((inst, pin))
    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst != "PIN" and cells[design.components[inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    port_nets = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets.setdefault(net, []).append(pin)

    def master(inst):
        return design.components[inst][0]

    def next_in_chain(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found, front, seen = [], [net], set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("PIN", p) for p in port_nets.get(current, []) if p.startswith("scan_out")]
            for inst, pin in sinks.get(current, []):
                if pin == "SI" and master(inst).startswith("SDF"):
                    found.append((inst, pin))
                elif re.match(r"(BUF|HB|INV)", master(inst)) and pin == "A":
                    front.append(connections[inst].get("Y"))
        return [f for f in found if f[0] is not None]

    def domain(inst):
        net, inverted = connections[inst].get("CLK"), False
        while net and not port_nets.get(net):
            driver = drivers.get(net)
            if not driver:
                return ("undriven", inverted)
            cell = master(driver[0])
            if cell.startswith("ICG"):
                net = connections[driver[0]].get("CLK")
            elif re.match(r"(BUF|HB|CKINV|INV)", cell):
                inverted ^= cell.startswith(("INV", "CKINV"))
                net = connections[driver[0]].get("A")
            else:
                return (driver[0], inverted)
        falling = (master(inst)[3] == "L") != inverted
        return (port_nets[net][0] if net else "none", "fall" if falling else "rise")

    scan_flops = {n for n, c in design.components.items() if c[0].startswith("SDF")}
    exclude = value("SCAN_EXCLUDE")
    plain = [n for n, c in design.components.items()
             if c[0].startswith("DFF") and not (exclude and re.search(exclude, n))]
    checks.report("scan_swap", not plain and scan_flops,
                  "%d scan flops, %d plain flops outside SCAN_EXCLUDE %s" % (len(scan_flops), len(plain), plain[:3]))

    inputs = sorted((p for p in design.pins if re.match(r"scan_in\[\d+\]$", p)),
                    key=lambda p: int(re.search(r"\d+", p).group()))
    limit = int(value("SCAN_MAX_LENGTH"))
    on_chains = set()
    problems = []
    lengths = []
    for port in inputs:
        index = re.search(r"\d+", port).group()
        net = next((n for n, pins in port_nets.items() if port in pins), None)
        chain, domains = [], set()
        reached = next_in_chain(net) if net else []
        while len(reached) == 1 and reached[0][0] != "PIN" and reached[0][0] not in on_chains:
            flop = reached[0][0]
            chain.append(flop)
            on_chains.add(flop)
            domains.add(domain(flop))
            reached = next_in_chain(connections[flop].get("QN"))
        end = reached[0][1] if len(reached) == 1 and reached[0][0] == "PIN" else None
        lengths.append(len(chain))
        if end != "scan_out[%s]" % index:
            problems.append("%s ends at %s" % (port, end or "%d branches" % len(reached)))
        if len(chain) > limit:
            problems.append("%s has %d flops" % (port, len(chain)))
        if len(domains) != 1:
            problems.append("%s spans %s" % (port, sorted(domains)))
    loose = scan_flops - on_chains
    if len(inputs) != int(value("SCAN_CHAINS")):
        problems.insert(0, "%d scan inputs for SCAN_CHAINS %s" % (len(inputs), value("SCAN_CHAINS")))
    checks.report("scan_chains", inputs and not problems and not loose,
                  "%d chains of %s flops (at most %d), one clock domain each, %d flops off chains %s"
                  % (len(inputs), "%d to %d" % (min(lengths), max(lengths)) if lengths else "no",
                     limit, len(loose), problems[:3]))


if __name__ == "__main__":
    sys.exit(main())
