#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized one, for a scripted ECO."""

import argparse
import gzip
import random
import re
import sys

import netlist

from netlist import BUFFER, INVERTER

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"(S?DFF?[HL]|SDF[HL])")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class PatchError(Exception):
    pass


def register_key(instance):
    """A register's name without the cell kind that synthesis appends."""
    return instance.lstrip("\\").split("$")[0]


def odb_name(name):
    return name.lstrip("\\")


def read_functions(paths):
    """Output functions of the kit's cells, {cell: {pin: expression}}, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text, mask):
    """A Liberty function as Python over bit-parallel integers."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise PatchError("cannot read the cell function %r" % text)
    expression = re.sub(r"\b1\b", str(mask), re.sub(r"\b0\b", "0", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile("(%s) & %d" % (expression, mask), text, "eval")
    return names, code


class Circuit:
    """One flat netlist with signatures on its nets."""

    def __init__(self, path, top, cells, library, held):
        modules = netlist.read_netlists([path])
        if top not in modules:
            raise PatchError("%s has no module %s" % (path, top))
        self.path = path
        self.module = modules[top]
        self.design = netlist.Design(self.module, modules, cells)
        self.library = library
        self.held = held
        self.registers = {}    # key -> instance
        self.clock_gates = {}  # instance -> instance
        self.macros = []
        for instance, master in self.design.masters.items():
            base = VT_SUFFIX.sub("", master)
            if FLOP.match(base):
                key = register_key(instance)
                if key in self.registers:
                    raise PatchError("%s: two registers named %s" % (path, key))
                self.registers[key] = instance
            elif CLOCK_GATE.match(base):
                self.clock_gates[odb_name(instance)] = instance
            elif not VT_SUFFIX.search(master):
                self.macros.append(instance)

    def kind(self, instance):
        master = self.design.masters[instance]
        base = VT_SUFFIX.sub("", master)
        if not VT_SUFFIX.search(master):
            return "macro"
        if FLOP.match(base):
            return "flop"
        if CLOCK_GATE.match(base):
            return "gate"
        if PHYSICAL.match(base):
            return "physical"
        return "logic"

    def evaluate(self, variable, mask):
        design = self.design
        value = {"1'b0": 0, "1'b1": mask}
        for bit in self.module.port_bits("input"):
            net = design.net(bit)
            port = bit.split("[")[0]
            value[net] = self.held[port] & mask if port in self.held else variable("port:" + bit)
        for instance, pins in design.pins.items():
            kind = self.kind(instance)
            if kind == "flop":
                state = variable("reg:" + register_key(instance))
                if "QN" in pins:
                    value[pins["QN"]] = ~state & mask
                if "Q" in pins:
                    value[pins["Q"]] = state
            elif kind == "macro":
                for pin, net in pins.items():
                    if net in design.drivers and design.drivers[net][0] == instance:
                        value[net] = variable("macro:%s/%s" % (odb_name(instance), pin))
            elif kind == "gate":
                value[pins["GCLK"]] = 0
        self.value = value
        self.mask = mask
        for net in list(design.drivers):
            self.signature(net)

    def cell_function(self, instance):
        master = netlist.model_name(self.design.masters[instance])
        if master not in self.library:
            raise PatchError("no Liberty function for %s (%s)" % (instance, self.design.masters[instance]))
        return self.library[master]

    def signature(self, net):
        value = self.value
        if net in value:
            return value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            driver = self.design.drivers.get(current)
            if driver is None:
                value[current] = 0
                stack.pop()
                continue
            instance, _ = driver
            if self.kind(instance) != "logic":
                raise PatchError("net %s is driven by %s with no value" % (current, instance))
            pins = self.design.pins[instance]
            missing = [pins[pin] for pin in self.input_pins(instance) if pins.get(pin, "1'b0") not in value]
            if missing:
                if len(stack) > 200000:
                    raise PatchError("combinational loop near %s" % current)
                stack.extend(missing)
                continue
            functions = self.cell_function(instance)
            inputs = {pin: value[pins.get(pin, "1'b0")] for pin in self.input_pins(instance)}
            for pin, (names, code) in functions.items():
                if pin in pins:
                    value[pins[pin]] = eval(code, {}, {name: inputs[name] for name in names})
            stack.pop()
        return value[net]

    def input_pins(self, instance):
        names = set()
        for _, (pins, _) in self.cell_function(instance).items():
            names.update(pins)
        return sorted(names)

    def points(self, scan_outputs):
        """Comparison points: next states, clock enables, macro inputs and outputs."""
        design = self.design
        result = {}
        for key, instance in self.registers.items():
            result["reg:" + key] = design.pins[instance].get("D")
        for name, instance in self.clock_gates.items():
            result["gate:" + name] = design.pins[instance].get("ENA")
        for instance in self.macros:
            for pin, net in design.pins[instance].items():
                if design.drivers.get(net, (None,))[0] != instance:
                    result["macro:%s/%s" % (odb_name(instance), pin)] = net
        for bit in self.module.port_bits("output"):
            if bit.split("[")[0] not in scan_outputs:
                result["out:" + bit] = design.net(bit)
        return result

    def live(self, replaced=None, extra=()):
        """Cells that reach a register, clock gate, macro or output, with the
        pins in replaced taken off their nets."""
        design = self.design
        replaced = replaced or {}
        seen, front = set(), []
        for instance, kind in ((name, self.kind(name)) for name in design.masters):
            if kind != "logic" or odb_name(instance).startswith("spare_"):
                seen.add(instance)
                front.append(instance)
        for bit in self.module.port_bits("output"):
            driver = design.drivers.get(design.net(bit))
            if driver and driver[0] not in seen:
                seen.add(driver[0])
                front.append(driver[0])
        for net in extra:
            driver = design.drivers.get(net)
            if driver and driver[0] not in seen:
                seen.add(driver[0])
                front.append(driver[0])
        while front:
            instance = front.pop()
            for pin, net in design.pins[instance].items():
                if design.drivers.get(net, (None,))[0] == instance or (instance, pin) in replaced:
                    continue
                driver = design.drivers.get(net)
                if driver and driver[0] not in seen:
                    seen.add(driver[0])
                    front.append(driver[0])
        return seen


def variables(seed, bits):
    """Free variables by name, the same in both netlists. A quarter of the
    patterns lean to 0 and a quarter to 1, so that wide compares and
    equalities also show both values somewhere."""
    quarter = bits // 4
    cache = {}

    def variable(name):
        if name not in cache:
            generator = random.Random("%d:%s" % (seed, name))
            uniform = generator.getrandbits(2 * quarter)
            low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
            cache[name] = uniform | (low << (2 * quarter)) | (high << (3 * quarter))
        return cache[name]
    return variable


class Patch:
    def __init__(self, base, new, tag, bits, sparse):
        self.base = base
        self.new = new
        self.tag = tag
        self.mask = (1 << bits) - 1
        self.sparse = sparse
        self.cells = []        # (name, master, {pin: net})
        self.nets = []
        self.flops = []        # (name, master, d net, qn net, clock root)
        self.connects = []     # (instance, pin, net)
        self.realized = {}
        self.base_used = set()
        self.flop_instances = set()
        self.counter = 0
        self.index = {}
        loads = base.design.loads
        for net, signature in base.value.items():
            if net.startswith("1'b") or net not in base.design.drivers and net not in base.design.ports:
                continue
            ones = bin(signature).count("1")
            if net not in base.design.ports and (ones < sparse or ones > bits - sparse):
                continue
            driver = base.design.drivers.get(net)
            if driver and odb_name(driver[0]).startswith("spare_"):
                continue
            self.index.setdefault(signature, []).append(net)
        for signature, nets in self.index.items():
            nets.sort(key=lambda net: (net not in base.design.ports, self.buffered(net), len(loads.get(net, [])), net))

    def buffered(self, net):
        driver = self.base.design.drivers.get(net)
        return bool(driver and BUFFER.match(self.base.design.masters[driver[0]]))

    def fresh(self, kind):
        self.counter += 1
        return "eco_%s_%s%d" % (self.tag, kind, self.counter)

    def new_net(self):
        name = self.fresh("n")
        self.nets.append(name)
        return name

    def realize(self, net):
        """A net of the patched netlist as a net of the patched layout."""
        if net in self.realized:
            return self.realized[net]
        new = self.new
        signature = new.value[net]
        if net in ("1'b0", "1'b1"):
            result = self.new_net()
            cell = self.fresh("g")
            master = "TIELOx1_ASAP7_75t_L" if net == "1'b0" else "TIEHIx1_ASAP7_75t_L"
            self.cells.append((cell, master, {"L" if net == "1'b0" else "H": result}))
            self.realized[net] = result
            return result
        match = self.index.get(signature)
        if match:
            self.base_used.add(match[0])
            self.realized[net] = odb_name(match[0])
            return self.realized[net]
        complement = self.index.get(~signature & self.mask)
        if complement:
            self.base_used.add(complement[0])
            result = self.new_net()
            self.cells.append((self.fresh("g"), "INVx2_ASAP7_75t_L", {"A": odb_name(complement[0]), "Y": result}))
            self.realized[net] = result
            return result
        driver = new.design.drivers.get(net)
        if driver is None:
            raise PatchError("net %s of the patched netlist has no driver and no match" % net)
        instance, pin = driver
        kind = new.kind(instance)
        if kind == "flop":
            key = register_key(instance)
            if key in self.base.registers:
                raise PatchError("register %s is in both netlists, but its output matches no base net" % key)
            self.add_flop(instance)
            return self.realized[net]
        if kind != "logic":
            raise PatchError("net %s comes from %s, which the patch can't copy" % (net, instance))
        pins = new.design.pins[instance]
        outputs = {name: bit for name, bit in pins.items() if new.design.drivers.get(bit, (None,))[0] == instance}
        for output, bit in outputs.items():
            self.realized[bit] = self.new_net()
        connections = {}
        for input_pin in new.input_pins(instance):
            connections[input_pin] = self.realize(pins.get(input_pin, "1'b0"))
        for output, bit in outputs.items():
            connections[output] = self.realized[bit]
        self.cells.append((self.fresh("g"), new.design.masters[instance], connections))
        return self.realized[net]

    def add_flop(self, instance):
        new = self.new
        pins = new.design.pins[instance]
        master = new.design.masters[instance]
        match = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", master)
        if not match or "QN" not in pins:
            raise PatchError("new register %s is a %s; only DFFHQN registers get a scan twin" % (instance, master))
        self.flop_instances.add(instance)
        output = self.new_net()
        self.realized[pins["QN"]] = output
        clock = self.clock_root(pins["CLK"])
        entry = [odb_name(instance), "SDFHx%s_ASAP7_75t_%s" % match.groups(), None, output, clock]
        self.flops.append(entry)
        entry[2] = self.realize(pins["D"])

    def clock_root(self, net):
        design = self.new.design
        for _ in range(1000):
            if net in design.ports:
                return net
            driver = design.drivers.get(net)
            if driver is None:
                raise PatchError("clock net %s is undriven" % net)
            instance, _ = driver
            master = design.masters[instance]
            if CLOCK_GATE.match(master):
                return odb_name(instance)
            if BUFFER.match(master):
                net = design.pins[instance]["A"]
                continue
            raise PatchError("clock of %s passes %s" % (net, instance))
        raise PatchError("clock loop at %s" % net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models for the pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="RVT Liberty files for the functions")
    parser.add_argument("--tag", default="eco")
    parser.add_argument("--bits", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sparse", type=int, default=16,
                        help="nets with fewer ones or zeros in their signature are not matched")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], metavar="PORT=VALUE")
    parser.add_argument("--clocks", nargs="*", default=["core_clk"])
    parser.add_argument("--scan-outputs", nargs="*", default=["scan_out"])
    parser.add_argument("--max-cells", type=int, default=300)
    parser.add_argument("--out", required=True, help="patch file, one Tcl list a line")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        summary = run(args)
    except (PatchError, ValueError, KeyError) as error:
        print("ECO PATCH FAIL: %s" % error)
        return 1
    print("\n".join(summary.splitlines()[:3]))
    return 0 if summary.startswith("ECO PATCH PASS") else 1


def run(args):
    if args.bits % 4 or args.bits < 64:
        raise PatchError("--bits must be a multiple of 4, at least 64")
    mask = (1 << args.bits) - 1
    held = {pair.split("=")[0]: (mask if int(pair.split("=")[1]) else 0) for pair in args.hold}
    held.update({clock: 0 for clock in args.clocks})
    cells = netlist.read_cell_pins(args.cells)
    library = {cell: {pin: compile_function(text, mask) for pin, text in pins.items()}
               for cell, pins in read_functions(args.liberty).items()
               if cell.endswith("_ASAP7_75t_R") and not FLOP.match(cell) and not CLOCK_GATE.match(cell)}

    base = Circuit(args.base, args.top, cells, library, held)
    new = Circuit(args.new, args.top, cells, library, held)
    variable = variables(args.seed, args.bits)
    base.evaluate(variable, mask)
    new.evaluate(variable, mask)

    missing = sorted(set(base.registers) - set(new.registers))
    if missing:
        raise PatchError("%d registers of the layout are missing from the patched netlist: %s"
                         % (len(missing), ", ".join(missing[:8])))
    base_points = base.points(args.scan_outputs)
    new_points = new.points(args.scan_outputs)
    unknown = sorted(key for key in new_points if key not in base_points and not key.startswith("reg:"))
    if unknown:
        raise PatchError("points of the patched netlist with no place in the layout: %s" % ", ".join(unknown[:8]))
    lost = sorted(key for key in base_points if key not in new_points)
    if lost:
        raise PatchError("points of the layout missing from the patched netlist: %s" % ", ".join(lost[:8]))

    def signature(circuit, net):
        return circuit.value.get(net, 0) if net is not None else 0

    changed = sorted(key for key, net in new_points.items()
                     if key in base_points and signature(new, net) != signature(base, base_points[key]))
    added = sorted(set(new.registers) - set(base.registers))

    patch = Patch(base, new, args.tag, args.bits, args.sparse)
    for key in added:
        if new.registers[key] not in patch.flop_instances:
            patch.add_flop(new.registers[key])
    replaced = {}
    for key in changed:
        net = patch.realize(new_points[key])
        kind, name = key.split(":", 1)
        if kind == "reg":
            instance, pin = base.registers[name], "D"
        elif kind == "gate":
            instance, pin = base.clock_gates[name], "ENA"
        elif kind == "macro":
            instance, pin = "\\" + name.split("/")[0], name.split("/")[1]
            if instance not in base.design.masters:
                instance = name.split("/")[0]
        else:
            raise PatchError("output %s changes; the patch reconnects only registers, gates and macros" % name)
        replaced[(instance, pin)] = net
        patch.connects.append((odb_name(instance), pin, net))

    live_before = base.live()
    live_after = base.live(replaced, extra=patch.base_used)
    dead = sorted(odb_name(instance) for instance in live_before - live_after if base.kind(instance) == "logic")

    added_cells = len(patch.cells) + len(patch.flops)
    with open(args.out, "w") as file:
        file.write("# written by scripts/eco_patch.py from %s and %s\n" % (args.base, args.new))
        for net in patch.nets:
            file.write("%s\n" % tcl_list(["net", net]))
        for entry in patch.flops:
            file.write("%s\n" % tcl_list(["flop"] + entry))
        for name, master, pins in patch.cells:
            file.write("%s\n" % tcl_list(["cell", name, master, tcl_list(sum(pins.items(), ()))]))
        for instance, pin, net in patch.connects:
            file.write("%s\n" % tcl_list(["connect", instance, pin, net]))
        for instance in dead:
            file.write("%s\n" % tcl_list(["remove", instance]))
        for key in changed:
            if key.startswith("reg:"):
                file.write("%s\n" % tcl_list(["endpoint", odb_name(base.registers[key[4:]])]))
        for entry in patch.flops:
            file.write("%s\n" % tcl_list(["endpoint", entry[0]]))

    lines = []
    verdict = "PASS" if added_cells <= args.max_cells else "FAIL"
    lines.append("ECO PATCH %s: %d points changed, %d new registers, %d cells added, %d removed"
                 % (verdict, len(changed), len(patch.flops), added_cells, len(dead)))
    if verdict == "FAIL":
        lines.append("more than %d cells added" % args.max_cells)
    lines.append("signatures: %d bits, seed %d; %d base nets indexed" % (args.bits, args.seed, len(patch.index)))
    masters = {}
    for _, master, _ in patch.cells:
        masters[master] = masters.get(master, 0) + 1
    lines.append("added cells: " + ", ".join("%s %d" % item for item in sorted(masters.items())))
    for key in changed:
        lines.append("changed %s" % key)
    for entry in patch.flops:
        lines.append("new register %s (%s), clock %s" % (entry[0], entry[1], entry[4]))
    for instance in dead:
        lines.append("removed %s" % instance)
    summary = "\n".join(lines)
    with open(args.summary, "w") as file:
        file.write(summary + "\n")
    return summary


def tcl_list(words):
    out = []
    for word in words:
        word = str(word)
        if word == "" or re.search(r"[\s{}\[\]$\\\";]", word):
            out.append("{%s}" % word)
        else:
            out.append(word)
    return " ".join(out)


if __name__ == "__main__":
    sys.exit(main())
