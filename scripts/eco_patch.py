#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized one, for a scripted ECO."""

import argparse
import copy
import gzip
import importlib.util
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


class Retry(Exception):
    def __init__(self, points):
        super().__init__("%d points" % len(points))
        self.points = points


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

    def topological(self, instances):
        """The given logic cells, each after the cells that drive it."""
        design = self.design
        order, state = [], {}
        for start in sorted(instances):
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance):
                    continue
                state[instance] = 1
                stack.append((instance, True))
                for pin in self.input_pins(instance):
                    driver = design.drivers.get(design.pins[instance].get(pin, "1'b0"))
                    if driver and driver[0] in instances and not state.get(driver[0]):
                        stack.append((driver[0], False))
        return order

    def fanin(self, nets):
        """Logic cells in the fan-in of nets, up to registers, gates, macros and ports."""
        design = self.design
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            driver = design.drivers.get(net)
            if not driver or driver[0] in seen or self.kind(driver[0]) != "logic":
                continue
            seen.add(driver[0])
            stack += [design.pins[driver[0]].get(pin, "1'b0") for pin in self.input_pins(driver[0])]
        return seen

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


BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def variables(seed, bits):
    """Free variables by name, the same in both netlists. The patterns come
    in ten blocks. Two are uniform, one leans to 0 and one to 1, bit by bit.
    In the others every bus takes a number: a small one, the negative of a
    small one, one number shared by all buses, a number near a shared one,
    or a power of two or one less, its own or shared. Compares, sums,
    carries and equalities of counters thus show both outcomes, which
    uniform bits would almost never give them."""
    block = bits // 10
    cache = {}
    numbers = {}
    shared = random.Random("%d:shared" % seed)
    common = [shared.getrandbits(16) for _ in range(block)]
    centres = [shared.getrandbits(12) for _ in range(block)]
    edges = [(1 << shared.randrange(1, 17)) - shared.randrange(0, 2) for _ in range(block)]

    def bus_numbers(bus):
        if bus not in numbers:
            generator = random.Random("%d:bus:%s" % (seed, bus))

            def length():
                return generator.randrange(1, 9)
            small = [generator.randrange(1 << length()) for _ in range(block)]
            negative = [-1 - generator.randrange(1 << length()) for _ in range(block)]
            near = [centre + generator.randrange(-4, 5) for centre in centres]
            edge = [(1 << generator.randrange(1, 17)) - generator.randrange(0, 2) for _ in range(block)]
            shared_edge = [value - generator.randrange(0, 2) for value in edges]
            numbers[bus] = (small, negative, common, near, edge, shared_edge)
        return numbers[bus]

    def variable(name):
        if name not in cache:
            generator = random.Random("%d:%s" % (seed, name))
            value = generator.getrandbits(2 * block)
            value |= (generator.getrandbits(block) & generator.getrandbits(block) & generator.getrandbits(block)) << (2 * block)
            value |= (generator.getrandbits(block) | generator.getrandbits(block) | generator.getrandbits(block)) << (3 * block)
            match = BUS_BIT.match(name)
            bus, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            for number, values in enumerate(bus_numbers(bus)):
                word = 0
                for pattern, number_value in enumerate(values):
                    if (number_value >> index) & 1:
                        word |= 1 << pattern
                value |= word << ((4 + number) * block)
            cache[name] = value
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
        self.strict = False
        self.strict_realized = set()
        self.made = {}
        self.base_used = set()
        self.flop_instances = set()
        self.counter = 0
        self.reindex(base)

    def exclude(self, instances):
        """Nets that these cells drive may change, so they are not matched
        until they are seen to keep their value."""
        nets = {net for instance in instances for net in self.base.design.pins[instance].values()
                if self.base.design.drivers.get(net, (None,))[0] == instance}
        self.index = {signature: kept for signature, kept in
                      ((signature, [net for net in nets_ if net not in nets]) for signature, nets_ in self.index.items())
                      if kept}

    def stable(self, net, value):
        """A net of the changed cones, with the value that it carries once patched."""
        ones = bin(value).count("1")
        bits = self.mask.bit_length()
        if self.sparse <= ones <= bits - self.sparse:
            self.dynamic[value] = [net]

    def reindex(self, circuit):
        """Nets of the layout by signature, as a circuit computes them."""
        self.base = circuit
        self.index = {}
        self.dynamic = {}
        bits = self.mask.bit_length()
        loads = circuit.design.loads
        for net, signature in circuit.value.items():
            if net.startswith("1'b") or net not in circuit.design.drivers and net not in circuit.design.ports:
                continue
            ones = bin(signature).count("1")
            if net not in circuit.design.ports and (ones < self.sparse or ones > bits - self.sparse):
                continue
            driver = circuit.design.drivers.get(net)
            if driver and odb_name(driver[0]).startswith("spare_"):
                continue
            self.index.setdefault(signature, []).append(net)
        for signature, nets in self.index.items():
            nets.sort(key=lambda net: (net not in circuit.design.ports, self.buffered(net), len(loads.get(net, [])), net))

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
        result = self.realize_once(net)
        if self.strict:
            self.strict_realized.add(net)
        return result

    def realize_once(self, net):
        if self.strict and net not in self.strict_realized:
            self.realized.pop(net, None)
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
        # In a strict copy only register, macro and port nets are matched,
        # whose signatures are free variables and can't agree by chance.
        driver = new.design.drivers.get(net)
        if self.strict and driver and new.kind(driver[0]) == "logic":
            match = complement = None
        else:
            match = self.index.get(signature) or self.dynamic.get(signature) or self.made.get(signature)
            inverse = ~signature & self.mask
            complement = self.index.get(inverse) or self.dynamic.get(inverse) or self.made.get(inverse)
        if match:
            self.base_used.add(match[0])
            self.realized[net] = match[0]
            return self.realized[net]
        if complement:
            self.base_used.add(complement[0])
            result = self.new_net()
            self.cells.append((self.fresh("g"), "INVx2_ASAP7_75t_L", {"A": complement[0], "Y": result}))
            self.realized[net] = result
            self.made[signature] = [result]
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
            self.made.setdefault(new.value[bit], [self.realized[bit]])
        self.cells.append((self.fresh("g"), new.design.masters[instance], connections))
        return self.realized[net]

    def inverter(self, net, signature):
        if signature in self.made:
            return self.made[signature][0]
        result = self.new_net()
        self.cells.append((self.fresh("g"), "INVx2_ASAP7_75t_L", {"A": net, "Y": result}))
        self.made[signature] = [result]
        return result

    def connect(self, instance, pin, net):
        self.connects = [entry for entry in self.connects if entry[:2] != (instance, pin)]
        self.connects.append((instance, pin, net))

    def patched(self, original, variable):
        """The layout's netlist with the patch applied, evaluated."""
        circuit = copy.copy(original)
        design = copy.copy(original.design)
        design.pins = dict(original.design.pins)
        design.masters = dict(original.design.masters)
        design.drivers = dict(original.design.drivers)
        circuit.design = design
        circuit.registers = dict(original.registers)
        for name, master, pins in self.cells:
            outputs = original.library[netlist.model_name(master)]
            design.masters[name] = master
            design.pins[name] = dict(pins)
            for pin, net in pins.items():
                if pin in outputs:
                    design.drivers[net] = (name, pin)
        gates = {odb_name(instance): instance for instance in original.design.masters}
        for name, master, d_net, qn_net, clock in self.flops:
            if clock in original.design.ports:
                clock_net = clock
            else:
                clock_net = original.design.pins[gates[clock]]["GCLK"]
            design.masters[name] = master
            design.pins[name] = {"D": d_net, "QN": qn_net, "CLK": clock_net, "SE": "scan_en", "SI": "scan_en"}
            design.drivers[qn_net] = (name, "QN")
            circuit.registers[register_key(name)] = name
        for instance, pin, net in self.connects:
            design.pins[instance] = dict(design.pins[instance])
            design.pins[instance][pin] = net
        design.loads = {}
        for instance, pins in design.pins.items():
            for pin, net in pins.items():
                if design.drivers.get(net) != (instance, pin):
                    design.loads.setdefault(net, []).append((instance, pin))
        circuit.evaluate(variable, self.mask)
        return circuit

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
        entry = [instance, "SDFHx%s_ASAP7_75t_%s" % match.groups(), None, output, clock]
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
    parser.add_argument("--bits", type=int, default=10240)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sparse", type=int, default=16,
                        help="nets with fewer ones or zeros in their signature are not matched")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], metavar="PORT=VALUE")
    parser.add_argument("--clocks", nargs="*", default=["core_clk"])
    parser.add_argument("--scan-outputs", nargs="*", default=["scan_out"])
    parser.add_argument("--max-cells", type=int, default=300)
    parser.add_argument("--strict-points", help="points, one a line, that a formal check found still differing; "
                        "their cones are copied whole")
    parser.add_argument("--prepatch", help="Python file whose prepatch(patch, base, new, mask) makes edits "
                        "written for the change, ahead of the search")
    parser.add_argument("--write-netlist", help="the patched layout's netlist, for the formal check")
    parser.add_argument("--no-close-matches", dest="close_matches", action="store_false",
                        help="rewire only base nets that equal a new net while the new registers are held")
    parser.add_argument("--no-rectify", dest="rectify", action="store_false",
                        help="copy every changed cone whole, without rewiring base nets")
    parser.add_argument("--out", required=True, help="patch file, one Tcl list a line")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    forced = set()
    if args.strict_points:
        for line in open(args.strict_points):
            name = line.strip()
            if name.endswith(":data"):
                forced.add("reg:" + register_key(name[:-5]))
            elif name:
                print("ECO PATCH FAIL: a differing point that is not a register's data: %s" % name)
                return 1
    try:
        for _ in range(4):
            try:
                summary = run(args, forced)
                break
            except Retry as retry:
                print("%d points differ on the second patterns, patched again: %s"
                      % (len(retry.points), ", ".join(retry.points[:8])))
                forced |= set(retry.points)
        else:
            raise PatchError("points still differ on the second patterns after four rounds")
    except (PatchError, ValueError, KeyError) as error:
        print("ECO PATCH FAIL: %s" % error)
        return 1
    print("\n".join(summary.splitlines()[:3]))
    return 0 if summary.startswith("ECO PATCH PASS") else 1


def run(args, forced):
    if args.bits % 10 or args.bits < 100:
        raise PatchError("--bits must be a multiple of 10, at least 100")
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

    missing = sorted(set(base.registers) - set(new.registers))
    if missing:
        raise PatchError("%d registers of the layout are missing from the patched netlist: %s"
                         % (len(missing), ", ".join(missing[:8])))
    added = sorted(set(new.registers) - set(base.registers))

    # The patched netlist once with its new registers held at 0, where it
    # mostly behaves as the base does, and once with all registers free
    def neutral(name):
        return 0 if name.startswith("reg:") and name[4:] in added else variable(name)
    new.evaluate(neutral, mask)
    held_values = new.value
    new.evaluate(variable, mask)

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
                     if key in base_points and (key in forced or signature(new, net) != signature(base, base_points[key])))

    patch = Patch(base, new, args.tag, args.bits, args.sparse)
    original = base
    if args.prepatch:
        # Edits written for this change go first; the rest of the patch is
        # found on the layout as they leave it.
        spec = importlib.util.spec_from_file_location("prepatch", args.prepatch)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        module.prepatch(patch, base, new, mask)
        base = patch.patched(original, variable)
        patch.reindex(base)
        base_points = base.points(args.scan_outputs)
        changed = sorted(key for key, net in new_points.items()
                         if key in base_points and key[4:] not in added and key not in forced
                         and signature(new, net) != signature(base, base_points[key]) or key in forced)
    if forced:
        patch.exclude(base.fanin([base_points[key] for key in forced]))

    # Rectification. The base logic of the changed cones is evaluated again
    # in order, on the values that the patched layout will carry. A base net
    # that stands for a net of the patched synthesis (equal to it while the
    # new registers are held, or else close to it in most patterns) and no
    # longer carries that net's function is driven anew by a copy of that
    # net's gate, for the loads inside the changed cones. Base gates after
    # it are kept wherever they then give the new function.
    region = set()
    stack = [new_points[key] for key in changed] if args.rectify else []
    while stack:
        net = stack.pop()
        if net in region or net is None:
            continue
        driver = new.design.drivers.get(net)
        if not driver or new.kind(driver[0]) != "logic":
            continue
        region.add(net)
        stack += [new.design.pins[driver[0]].get(pin, "1'b0") for pin in new.input_pins(driver[0])]

    bits = args.bits
    held_index = {}
    for net in sorted(region):
        held_index.setdefault(held_values.get(net, 0), (net, False))
        held_index.setdefault(~held_values.get(net, 0) & mask, (net, True))
    # Close nets are found through buckets keyed on a few sampled bits
    dense = [net for net in sorted(region)
             if args.sparse * 4 < bin(new.value[net]).count("1") < bits - args.sparse * 4]
    sampler = random.Random(args.seed)
    samples = [sampler.sample(range(bits), 20) for _ in range(12)]

    def keys(value):
        return [(table, tuple((value >> bit) & 1 for bit in sample)) for table, sample in enumerate(samples)]
    buckets = {}
    for net in dense:
        for inverted in (False, True):
            for key in keys(new.value[net] ^ (mask if inverted else 0)):
                buckets.setdefault(key, []).append((net, inverted))

    changed_cone = base.fanin([base_points[key] for key in changed])
    kept_cone = base.fanin([net for key, net in base_points.items() if key not in changed])
    zone = changed_cone - kept_cone
    point_pins = set()
    for key in changed:
        kind, name = key.split(":", 1)
        if kind == "reg":
            point_pins.add((base.registers[name], "D"))
        elif kind == "gate":
            point_pins.add((base.clock_gates[name], "ENA"))
    patch.exclude(zone)

    def corresponding(net):
        value = base.value.get(net, 0)
        if value in held_index:
            return held_index[value]
        ones = bin(value).count("1")
        if not args.close_matches or not args.sparse * 4 < ones < bits - args.sparse * 4:
            return None
        best, best_distance = None, bits // 16
        for candidate, inverted in {entry for key in keys(value) for entry in buckets.get(key, [])}:
            distance = bin(value ^ new.value[candidate] ^ (mask if inverted else 0)).count("1")
            if distance < best_distance or distance == best_distance and best and (candidate, inverted) < best:
                best, best_distance = (candidate, inverted), distance
        return best

    current = {}
    redriven = {}
    entries = 0
    for instance in base.topological(changed_cone):
        def read(net, instance=instance):
            if net in redriven and instance in zone:
                return redriven[net]
            return current.get(net, base.value.get(net, 0))
        pins = base.design.pins[instance]
        inputs = {pin: read(pins.get(pin, "1'b0")) for pin in base.input_pins(instance)}
        for pin, (names, code) in base.cell_function(instance).items():
            net = pins.get(pin)
            if net is None:
                continue
            value = eval(code, {}, {name: inputs[name] for name in names})
            current[net] = value
            if instance in zone:
                patch.stable(net, value)
            match = corresponding(net)
            if match is None:
                continue
            target, inverted = match
            wanted = new.value[target] ^ (mask if inverted else 0)
            if value == wanted:
                continue
            loads = [(load, load_pin) for load, load_pin in base.design.loads.get(net, [])
                     if load in zone or (load, load_pin) in point_pins]
            if not loads:
                continue
            result = patch.realize(target)
            if inverted:
                result = patch.inverter(result, wanted)
            for load, load_pin in loads:
                patch.connect(load, load_pin, result)
            patch.stable(result, wanted)
            redriven[net] = wanted
            entries += 1

    for key in added:
        if new.registers[key] not in patch.flop_instances:
            patch.add_flop(new.registers[key])

    rectified_cells = len(patch.cells) + len(patch.flops)

    # Points that still differ take a copy of their cone
    patched = patch.patched(base, variable)
    patch.reindex(patched)
    if forced:
        patch.exclude(base.fanin([base_points[key] for key in forced]))
    copied = []
    for key, net in sorted(new_points.items()):
        if key.startswith("reg:") and key[4:] in added:
            continue
        if key not in forced and signature(new, net) == signature(patched, patched.points(args.scan_outputs)[key]):
            continue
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
        patch.strict = key in forced
        patch.connect(instance, pin, patch.realize(net))
        patch.strict = False
        copied.append(key)

    # The patched layout's netlist must now agree with the patched
    # synthesis at every point
    patched = patch.patched(base, variable)
    final_points = patched.points(args.scan_outputs)
    wrong = sorted(key for key, net in new_points.items() if signature(new, net) != signature(patched, final_points.get(key)))
    if wrong:
        raise PatchError("the patched layout still differs at %d points: %s" % (len(wrong), ", ".join(wrong[:8])))

    # A second set of patterns checks the patch again. A point that differs
    # only there was matched by chance, and it is patched in another round.
    check = variables(args.seed + 1, args.bits)
    new.evaluate(check, mask)
    patched = patch.patched(base, check)
    final_points = patched.points(args.scan_outputs)
    wrong = sorted(key for key, net in new_points.items() if signature(new, net) != signature(patched, final_points.get(key)))
    if wrong:
        raise Retry(wrong)

    if args.write_netlist:
        write_netlist(patched, args.write_netlist)

    live_before = original.live()
    live_after = patched.live()
    dead = sorted(odb_name(instance) for instance in live_before - live_after if original.kind(instance) == "logic")

    added_cells = len(patch.cells) + len(patch.flops)
    with open(args.out, "w") as file:
        file.write("# written by scripts/eco_patch.py from %s and %s\n" % (args.base, args.new))
        for net in patch.nets:
            file.write("%s\n" % tcl_list(["net", net]))
        for name, master, d_net, qn_net, clock in patch.flops:
            file.write("%s\n" % tcl_list(["flop", odb_name(name), master, odb_name(d_net), odb_name(qn_net), clock]))
        for name, master, pins in patch.cells:
            pins = sum(((pin, odb_name(net)) for pin, net in pins.items()), ())
            file.write("%s\n" % tcl_list(["cell", name, master, tcl_list(pins)]))
        for instance, pin, net in patch.connects:
            file.write("%s\n" % tcl_list(["connect", odb_name(instance), pin, odb_name(net)]))
        for instance in dead:
            file.write("%s\n" % tcl_list(["remove", instance]))
        for key in changed:
            if key.startswith("reg:"):
                file.write("%s\n" % tcl_list(["endpoint", odb_name(base.registers[key[4:]])]))
        for entry in patch.flops:
            file.write("%s\n" % tcl_list(["endpoint", odb_name(entry[0])]))

    lines = []
    verdict = "PASS" if added_cells <= args.max_cells else "FAIL"
    lines.append("ECO PATCH %s: %d points changed, %d new registers, %d cells added, %d removed"
                 % (verdict, len(changed), len(patch.flops), added_cells, len(dead)))
    if verdict == "FAIL":
        lines.append("more than %d cells added" % args.max_cells)
    lines.append("signatures: %d bits, seed %d; %d nets indexed" % (args.bits, args.seed, len(patch.index)))
    lines.append("%d entry nets rewired in the base logic with %d cells, %d points given a copy of their cone, "
                 "%d pins reconnected" % (entries, rectified_cells, len(copied), len(patch.connects)))
    masters = {}
    for _, master, _ in patch.cells:
        masters[master] = masters.get(master, 0) + 1
    lines.append("added cells: " + ", ".join("%s %d" % item for item in sorted(masters.items())))
    for key in changed:
        lines.append("changed %s" % key)
    for entry in patch.flops:
        lines.append("new register %s (%s), clock %s" % (odb_name(entry[0]), entry[1], entry[4]))
    for instance in dead:
        lines.append("removed %s" % instance)
    summary = "\n".join(lines)
    with open(args.summary, "w") as file:
        file.write(summary + "\n")
    return summary


def write_netlist(circuit, path):
    """A circuit's netlist as flat structural Verilog, for the formal check of the patch."""
    module = circuit.module
    design = circuit.design
    lines = ["module %s(%s);" % (module.name, ", ".join(module.port_order))]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        lines.append("  %s %s%s;" % (direction, "[%d:%d] " % (msb, lsb) if msb is not None else "", netlist.net_text(name)))
    declared = set(module.ports)
    for name, (msb, lsb) in module.vectors.items():
        if name not in declared:
            lines.append("  wire [%d:%d] %s;" % (msb, lsb, netlist.net_text(name)))
            declared.add(name)
    nets = set()
    for pins in design.pins.values():
        nets.update(pins.values())
    for net in sorted(nets):
        if net.startswith("1'b") or net in declared or BUS_BIT.match(net) and BUS_BIT.match(net).group(1) in declared:
            continue
        lines.append("  wire %s;" % netlist.net_text(net))
    for left, right in module.aliases:
        lines.append("  assign {%s} = {%s};" % (", ".join(map(netlist.net_text, left)), ", ".join(map(netlist.net_text, right))))
    for instance, pins in design.pins.items():
        master = design.masters[instance]
        groups = {}
        for pin, net in pins.items():
            match = BUS_BIT.match(pin)
            if match and master not in circuit.library and netlist.model_name(master) not in circuit.library:
                groups.setdefault(match.group(1), []).append((int(match.group(2)), net))
            else:
                groups[pin] = net
        connections = []
        for pin, net in groups.items():
            if isinstance(net, list):
                net = "{%s}" % ", ".join(netlist.net_text(bit) for _, bit in sorted(net, reverse=True))
            else:
                net = netlist.net_text(net)
            connections.append(".%s(%s)" % (pin, net))
        lines.append("  %s %s (%s);" % (master, netlist.net_text(instance if instance.startswith("\\") or
                                                                    re.match(r"^[A-Za-z_][\w$]*$", instance) else "\\" + instance),
                                           ", ".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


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
