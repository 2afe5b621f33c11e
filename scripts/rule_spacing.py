#!/usr/bin/env python3
"""Count other nets' wires within the non-default spacing of a rule net, in an ECO layout against its base."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "SHIELDNET", "ORIGINAL",
               "PATTERN", "ESTCAP", "XTALK", "FREQUENCY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
BIN = 2000
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


class Unreadable(Exception):
    pass


# Technology LEF

def read_lef(path):
    layers = {}
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if name is None:
                if len(words) == 2 and words[0] == "LAYER":
                    name, body = words[1], []
                continue
            if words[:2] == ["END", name]:
                layers[name] = layer_rules("".join(body))
                name = None
                continue
            body.append(line)
    if name is not None:
        raise Unreadable(f"{path}: LAYER {name} has no END")
    if not layers:
        raise Unreadable(f"{path}: no LAYER")
    return layers


def layer_rules(text):
    rules = {}
    statement = []
    for token in LEF_TOKEN.findall(text):
        if token.startswith("#"):
            continue
        if token != ";":
            statement.append(token)
            continue
        if len(statement) == 2 and statement[0] in ("TYPE", "DIRECTION", "WIDTH", "SPACING"):
            rules.setdefault(statement[0], statement[1])
        statement = []
    return rules


# DEF statements

class Cursor:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.pos = 0

    def peek(self):
        return self.tokens[self.pos][0] if self.pos < len(self.tokens) else None

    def next(self):
        if self.pos >= len(self.tokens):
            self.fail("statement ends early")
        self.pos += 1
        return self.tokens[self.pos - 1][0]

    def expect(self, word):
        if self.next() != word:
            self.pos -= 1
            self.fail(f"expected {word}")

    def number(self):
        word = self.next()
        try:
            return int(word)
        except ValueError:
            self.pos -= 1
            self.fail("expected a number")

    def fail(self, message):
        index = min(self.pos, len(self.tokens) - 1)
        word, line = self.tokens[index]
        raise Unreadable(f"{self.path}:{line}: {message} at '{word}'")


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.rules = {}
        self.rule_nets = {}
        self.shapes = []
        self.vias = 0
        self.declared = {}
        self.counted = defaultdict(int)


def read_def(path, lef):
    layout = Layout()
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) != 5 or not words[3].isdigit():
                        raise Unreadable(f"{path}:{number}: cannot read the UNITS line")
                    layout.units = int(words[3])
                elif words[0] in ("NONDEFAULTRULES", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: cannot read the {words[0]} header")
                    if words[0] == "NETS" and layout.units is None:
                        raise Unreadable(f"{path}:{number}: NETS before UNITS DISTANCE MICRONS")
                    section = words[0]
                    layout.declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "SPECIALNETS":
                if words[0] == "-":
                    layout.counted[section] += 1
                continue
            for word in words:
                statement.append((word, number))
                if word == ";":
                    cursor = Cursor(path, statement)
                    if section == "NETS":
                        read_net(cursor, layout, lef)
                    else:
                        read_rule(cursor, layout)
                    layout.counted[section] += 1
                    statement = []
    if section is not None:
        raise Unreadable(f"{path}: {section} has no END")
    for name in ("NETS", "SPECIALNETS"):
        if name not in layout.declared:
            raise Unreadable(f"{path}: no {name} section")
    for name, count in layout.declared.items():
        if layout.counted[name] != count:
            raise Unreadable(f"{path}: {name} declares {count} and holds {layout.counted[name]}")
    if not layout.rule_nets:
        raise Unreadable(f"{path}: no net carries a NONDEFAULTRULE")
    return layout


def read_rule(cursor, layout):
    cursor.expect("-")
    name = cursor.next()
    layers = {}
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.next()
        if keyword == "HARDSPACING":
            continue
        if keyword in ("VIA", "VIARULE"):
            cursor.next()
            continue
        if keyword == "MINCUTS":
            cursor.next()
            cursor.number()
            continue
        if keyword != "LAYER":
            cursor.pos -= 1
            cursor.fail("cannot read this rule option")
        layer = cursor.next()
        values = {}
        while cursor.peek() in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
            word = cursor.next()
            values[word] = cursor.number()
        if "WIDTH" not in values or "SPACING" not in values:
            cursor.fail(f"rule {name} gives {layer} no WIDTH or SPACING")
        layers[layer] = values
    layout.rules[name] = layers


# Nets and their wires

def read_net(cursor, layout, lef):
    cursor.expect("-")
    net = cursor.next()
    while cursor.peek() in ("(", "MUSTJOIN"):
        if cursor.next() == "MUSTJOIN":
            cursor.expect("(")
        while cursor.next() != ")":
            pass
    rule = None
    paths = []
    while cursor.peek() != ";":
        cursor.expect("+")
        keyword = cursor.next()
        if keyword in NET_OPTIONS:
            value = cursor.next()
            if keyword == "NONDEFAULTRULE":
                rule = value
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword in WIRING:
            paths.append(read_path(cursor))
            while cursor.peek() == "NEW":
                cursor.next()
                paths.append(read_path(cursor))
        else:
            cursor.pos -= 1
            cursor.fail("cannot read this net option")
    if rule is not None:
        if rule not in layout.rules:
            cursor.fail(f"net {net} names rule {rule}, which NONDEFAULTRULES lacks")
        layout.rule_nets[net] = rule
    for layer, taper, wires, patches, vias in paths:
        layout.vias += vias
        plain = plain_value(lef, layer, "WIDTH", layout.units, cursor)
        if taper == "":
            applied = None
        elif taper is not None:
            applied = rule_layer(layout, taper, layer, cursor)
        elif rule is not None:
            applied = rule_layer(layout, rule, layer, cursor)
        else:
            applied = None
        width = applied["WIDTH"] if applied else plain
        extension = applied.get("WIREEXT") if applied else None
        if extension is None:
            extension = width / 2

        # A rule net's TAPER wires and patches are its pin access at the plain
        # rule, so the shapes beside them are counted apart from the rule wires.
        kind = spacing = None
        if rule is not None:
            kind = "rule" if taper is None else "taper"
            spacing = rule_layer(layout, rule, layer, cursor)["SPACING"]
        for start, end in wires:
            key = (net, layer, tuple(sorted((start[:2], end[:2]))))
            rect, along_x = wire_rect(start, end, width, extension, lef[layer])
            layout.shapes.append((key, rect, along_x, spacing, kind))
        for rect in patches:
            layout.shapes.append(((net, layer, ("RECT",) + rect), rect, None, spacing,
                                  "taper" if kind else None))


def plain_value(lef, layer, name, units, cursor=None):
    value = lef.get(layer, {}).get(name)
    if value is None:
        if cursor is None:
            return None
        cursor.fail(f"the LEF gives layer {layer} no {name}")
    try:
        return round(float(value) * units)
    except ValueError:
        raise Unreadable(f"the LEF gives layer {layer} {name} {value}")


def rule_layer(layout, rule, layer, cursor):
    if rule not in layout.rules:
        cursor.fail(f"rule {rule} is not in NONDEFAULTRULES")
    if layer not in layout.rules[rule]:
        cursor.fail(f"rule {rule} has no layer {layer}")
    return layout.rules[rule][layer]


def read_path(cursor):
    layer = cursor.next()
    taper = None
    if cursor.peek() == "TAPER":
        cursor.next()
        taper = ""
    elif cursor.peek() == "TAPERRULE":
        cursor.next()
        taper = cursor.next()
    if cursor.peek() == "STYLE":
        cursor.fail("wire styles are not read")
    wires, patches, vias = [], [], 0
    previous = None
    closed = False
    while cursor.peek() not in ("NEW", "+", ";"):
        word = cursor.peek()
        if word == "MASK":
            cursor.next()
            cursor.next()
        elif word == "(":
            if closed:
                cursor.fail("a wire continues past a via or patch")
            point = read_point(cursor, previous)
            if previous is not None:
                if previous[0] != point[0] and previous[1] != point[1]:
                    cursor.fail("diagonal wire")
                wires.append((previous, point))
            previous = point
        elif word == "VIRTUAL":
            cursor.next()
            previous = read_point(cursor, previous)
        elif word == "RECT":
            cursor.next()
            if previous is None:
                cursor.fail("patch without a point")
            cursor.expect("(")
            offsets = [cursor.number() for _ in range(4)]
            cursor.expect(")")
            x, y = previous[:2]
            patches.append((x + min(offsets[0], offsets[2]), y + min(offsets[1], offsets[3]),
                            x + max(offsets[0], offsets[2]), y + max(offsets[1], offsets[3])))
            closed = True
        else:
            if previous is None:
                cursor.fail("via without a point")
            cursor.next()
            if cursor.peek() in ORIENTS:
                cursor.next()
            vias += 1
            closed = True
    if previous is None:
        cursor.fail(f"path on {layer} has no point")
    return layer, taper, wires, patches, vias


def read_point(cursor, previous):
    cursor.expect("(")
    values = []
    for index in range(2):
        if cursor.peek() == "*":
            if previous is None:
                cursor.fail("'*' in a first point")
            cursor.next()
            values.append(previous[index])
        else:
            values.append(cursor.number())
    extension = None
    if cursor.peek() != ")":
        extension = cursor.number()
    cursor.expect(")")
    return values[0], values[1], extension


def wire_rect(start, end, width, extension, layer_rules):
    if start[1] == end[1] and start[0] != end[0]:
        along_x = True
    elif start[0] == end[0] and start[1] != end[1]:
        along_x = False
    else:
        along_x = layer_rules.get("DIRECTION") == "HORIZONTAL"
    low, high = sorted((start, end), key=lambda point: point[:2])
    low_ext = extension if low[2] is None else low[2]
    high_ext = extension if high[2] is None else high[2]
    half = width / 2
    if along_x:
        return (low[0] - low_ext, low[1] - half, high[0] + high_ext, high[1] + half), True
    return (low[0] - half, low[1] - low_ext, high[0] + half, high[1] + high_ext), False


# Shapes beside rule wires

def bins(rect):
    for bx in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
        for by in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
            yield bx, by


def near_shapes(layout, kind):
    grid = defaultdict(list)
    layers = set()
    for key, rect, along_x, spacing, shape_kind in layout.shapes:
        if shape_kind != kind:
            continue
        layers.add(key[1])
        reach = (rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing)
        for cell in bins(reach):
            grid[(key[1],) + cell].append((key[0], rect, along_x, spacing))

    found = defaultdict(dict)
    for key, rect, _, _, _ in layout.shapes:
        net, layer = key[0], key[1]
        if layer not in layers:
            continue
        for cell in bins(rect):
            for rule_net, wire, along_x, spacing in grid.get((layer,) + cell, ()):
                if rule_net == net:
                    continue
                gap = closest(wire, along_x, rect)
                if gap is not None and gap < spacing:
                    best = found[layer].get(key)
                    if best is None or gap < best[1]:
                        found[layer][key] = (rule_net, gap, spacing)
    return layers, found


def closest(wire, along_x, rect):
    """Gap across the wire where the two run side by side, else None."""
    gaps = []
    if along_x in (True, None):
        if min(wire[2], rect[2]) > max(wire[0], rect[0]):
            gaps.append(max(rect[1] - wire[3], wire[1] - rect[3]))
    if along_x in (False, None):
        if min(wire[3], rect[3]) > max(wire[1], rect[1]):
            gaps.append(max(rect[0] - wire[2], wire[0] - rect[2]))
    return min(gaps) if gaps else None


# Report

def describe(key):
    net, layer, where = key
    if where[0] == "RECT":
        place = "patch ({} {}) ({} {})".format(*where[1:])
    else:
        place = "wire ({} {}) ({} {})".format(*where[0], *where[1])
    return f"{net} {layer} {place}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="base final DEF")
    parser.add_argument("eco", help="ECO final DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--list", action="store_true", help="print each new shape")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        base = read_def(args.base, lef)
        eco = read_def(args.eco, lef)
    except (OSError, Unreadable, ValueError) as error:
        print(f"RULE SPACING FAIL: {error}")
        return 1
    if base.design != eco.design:
        print(f"RULE SPACING FAIL: the base is {base.design} and the ECO is {eco.design}")
        return 1

    found = {}
    layers = set()
    for kind in ("rule", "taper"):
        for name, layout in (("base", base), ("eco", eco)):
            kind_layers, found[kind, name] = near_shapes(layout, kind)
            layers |= kind_layers
    layers = sorted(layers, key=lambda name: (len(name), name))
    rules = sorted(set(base.rule_nets.values()) | set(eco.rule_nets.values()))
    pieces = {name: sum(1 for shape in layout.shapes if shape[4] == "taper")
              for name, layout in (("base", base), ("eco", eco))}

    print(f"rule spacing of {eco.design}: rule {', '.join(rules)} on {len(base.rule_nets)} nets "
          f"in the base and {len(eco.rule_nets)} in the ECO")
    print("counted: wires and patches of other nets that run beside a rule net's wire "
          "closer than the rule's spacing")
    print(f"left out: vias (base {base.vias}, ECO {eco.vias}) and "
          f"special nets (base {base.counted['SPECIALNETS']}, ECO {eco.counted['SPECIALNETS']})")
    print(f"pin access: the TAPER wires and patches of rule nets take the plain rule and are "
          f"counted apart (base {pieces['base']}, ECO {pieces['eco']} pieces)")
    print(f"{'':<6} {'rule':>6} {'plain':>6} {'beside rule wires':>20} {'beside pin access':>20}")
    print(f"{'layer':<6} {'w/s':>6} {'w/s':>6} {'base':>6} {'ECO':>6} {'new':>6} "
          f"{'base':>6} {'ECO':>6} {'new':>6}")

    summary = []
    total = 0
    listing = []
    for layer in layers:
        rule = eco.rules[rules[0]].get(layer) if len(rules) == 1 else None
        ruled = f"{rule['WIDTH']}/{rule['SPACING']}" if rule else "-"
        plain = "{}/{}".format(plain_value(lef, layer, "WIDTH", eco.units),
                               plain_value(lef, layer, "SPACING", eco.units))
        columns = []
        for kind in ("rule", "taper"):
            before = found[kind, "base"][layer]
            after = found[kind, "eco"][layer]
            new = sorted(set(after) - set(before))
            columns += [len(before), len(after), len(new)]
            if kind == "rule":
                total += len(new)
                summary.append(f"{layer} {len(new)}")
                listing += [(key, after[key]) for key in new]
        print(f"{layer:<6} {ruled:>6} {plain:>6} " + " ".join(f"{count:>6}" for count in columns))

    if args.list:
        for key, (rule_net, gap, spacing) in listing:
            print(f"new: {describe(key)}, {gap:g} from {rule_net}, under its spacing of {spacing}")
    print(f"RULE SPACING: {total} new shapes within the rule spacing of a rule net ({', '.join(summary)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
