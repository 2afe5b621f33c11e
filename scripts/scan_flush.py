#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: traced from the netlist, and checked in a shift simulation."""

import argparse
import json
import re
import sys

import netlist

from netlist import BUFFER, CLOCK_GATE, INVERTER, SCAN_FLOP

PORT_INDEX = re.compile(r"(\w+)\[(\d+)\]$")

# Margin of shift cycles past the longest chain, so that every chain shows a
# long stretch of its own stream
MARGIN = 64


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.designs = {}
        self.chains = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = netlist.Design(self.modules[name], self.modules, self.cells)
        return self.designs[name]

    def follow(self, design, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters,
        with the inverters passed on the way."""
        found, front, seen = [], [(net, 0)], set()
        while front:
            net, inverters = front.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in design.ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", None, port, inverters))
            for instance, pin in design.loads.get(net, []):
                master = design.masters[instance]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("partition", instance, pin, inverters))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, pin, inverters))
                elif pin == "A" and BUFFER.match(master):
                    front.append((design.pins[instance].get("Y"), inverters))
                elif pin == "A" and INVERTER.match(master):
                    front.append((design.pins[instance].get("Y"), inverters + 1))
        return found

    def root(self, design, net):
        """The port or cell behind a net's buffers, inverters and clock gates, and the inversion."""
        inverted = False
        for _ in range(10000):
            if net in design.ports:
                return net, inverted
            driver = design.drivers.get(net)
            if driver is None:
                return "undriven %s" % net, inverted
            instance, pin = driver
            master = design.masters[instance]
            if CLOCK_GATE.match(master):
                net = design.pins[instance].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = design.pins[instance].get("A")
            else:
                return "%s/%s" % (instance, pin), inverted
        raise ChainError("loop behind net %s" % net)

    def chain(self, module, index):
        """Flops, inverters, clocks and partitions of one chain, from scan_in[index] to scan_out[index]."""
        key = (module, index)
        if key in self.chains:
            return self.chains[key]
        design = self.design(module)
        start = design.net("scan_in[%d]" % index)
        if start not in design.ports:
            raise ChainError("%s has no port scan_in[%d]" % (module, index))
        own, length, inverters = 0, 0, 0
        through, members, clocks, enables = [], [], set(), set()
        first = last = None
        reached = self.follow(design, start)
        while True:
            if len(reached) != 1:
                where = last or start
                ends = ", ".join(instance or pin for _, instance, pin, _ in reached[:4])
                raise ChainError("%s chain %d: after %s it reaches %d scan inputs or outputs%s"
                                 % (module, index, where, len(reached), " (%s)" % ends if ends else ""))
            kind, instance, pin, passed = reached[0]
            inverters += passed
            if kind == "port":
                if pin != "scan_out[%d]" % index:
                    raise ChainError("%s chain %d ends at %s" % (module, index, pin))
                break
            if instance in members:
                raise ChainError("%s chain %d loops at %s" % (module, index, instance))
            members.append(instance)
            if kind == "flop":
                own += 1
                length += 1
                inverters += 1
                clocks.add(self.root(design, design.pins[instance]["CLK"]))
                enables.add(self.root(design, design.pins[instance]["SE"]))
                output = design.pins[instance].get("QN")
                first = first or instance
                last = instance
            else:
                sub_index = int(PORT_INDEX.match(pin).group(2))
                sub = self.chain(design.masters[instance], sub_index)
                length += sub["length"]
                inverters += sub["inversions"]
                through.append("%s chain %d" % (instance, sub_index))
                for roots, target in ((sub["clock_roots"], clocks), (sub["enable_roots"], enables)):
                    for port, inverted in roots:
                        pin_net = design.pins[instance].get(port)
                        if pin_net is None:
                            raise ChainError("%s: %s is unconnected" % (instance, port))
                        root, root_inverted = self.root(design, pin_net)
                        target.add((root, root_inverted != inverted))
                output = design.pins[instance].get("scan_out[%d]" % sub_index)
                first = first or "%s/%s" % (instance, sub["first"])
                last = "%s/%s" % (instance, sub["last"])
            reached = self.follow(design, output)
        result = {
            "module": module,
            "index": index,
            "length": length,
            "own": own,
            "inversions": inverters,
            "inverting": inverters % 2 == 1,
            "clocks": sorted({root for root, _ in clocks}),
            "clock_roots": sorted([list(item) for item in clocks]),
            "enable_roots": sorted([list(item) for item in enables]),
            "through": through,
            "first": first,
            "last": last,
            "members": members,
        }
        self.chains[key] = result
        return result


def read_report(path):
    """Chain lengths from the stitching report (top) or the placement log (partitions)."""
    lengths = {}
    for line in open(path):
        match = re.match(r"\s*scan\s+(\d+)\s+(\S+)\s+(\d+) flops", line) or \
            re.match(r"\s*Scan chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.groups()[-1])
    if not lengths:
        raise ChainError("no chain lengths in %s" % path)
    return lengths


def trace(args):
    try:
        modules = netlist.read_netlists(args.netlist)
        cells = netlist.read_cell_pins(args.cells)
        if args.top not in modules:
            raise ValueError("no module %s in %s" % (args.top, " ".join(args.netlist)))
        tracer = Tracer(modules, cells)
        top = tracer.design(args.top)
    except (OSError, ValueError) as error:
        print("ERROR: %s" % error)
        print("SCAN TRACE FAIL: %s, the netlist could not be read" % args.top)
        return 1
    count = len([bit for bit in top.module.port_bits("input") if bit.startswith("scan_in[")])
    problems = []
    if args.chains is not None and count != args.chains:
        problems.append("%s has %d scan inputs, %d expected" % (args.top, count, args.chains))

    chains = []
    for index in range(count):
        try:
            chains.append(tracer.chain(args.top, index))
        except ChainError as error:
            problems.append(str(error))

    # The bits of the partitions' chains, as the plan assigns them
    for chain in chains:
        for step in chain["through"]:
            instance = step.split()[0]
            expected = args.bits.get(instance)
            if expected and not (expected[0] <= chain["index"] <= expected[1]):
                problems.append("chain %d runs through %s, whose chains belong on bits %d to %d"
                                % (chain["index"], instance, *expected))

    for chain in chains:
        if len(chain["clock_roots"]) != 1 or chain["clocks"][0] not in top.ports:
            problems.append("chain %d is clocked from %s" % (chain["index"], chain["clock_roots"]))
        if chain["enable_roots"] != [["scan_en", False]]:
            problems.append("chain %d: scan enables from %s" % (chain["index"], chain["enable_roots"]))

    # Scan flops left off every chain, level by level. A cut chain leaves its
    # far end loose, so these count only where every chain traced.
    for name, design in tracer.designs.items():
        on_chains = set()
        for (module, _), chain in tracer.chains.items():
            if module == name:
                on_chains.update(chain["members"])
        loose = [instance for instance, master in design.masters.items()
                 if SCAN_FLOP.match(master) and instance not in on_chains]
        if loose and not problems:
            problems.append("%s: %d scan flops on no chain (%s)" % (name, len(loose), ", ".join(loose[:3])))

    # Lengths from the flow's own stitching reports. A top chain that only
    # passes a partition's chain through has no line of its own there.
    reports = {}
    for item in args.report:
        module, path = item.split("=", 1)
        try:
            reports[module] = read_report(path)
        except (OSError, ChainError) as error:
            problems.append("stitching report of %s: %s" % (module, error))
    for (module, index), chain in sorted(tracer.chains.items()):
        if module not in reports or (chain["own"] == 0 and chain["through"]):
            continue
        reported = reports[module].get(index)
        chain["reported"] = reported
        if reported != chain["own"]:
            problems.append("%s chain %d: %d flops in the netlist, %s in the stitching report"
                            % (module, index, chain["own"], reported))

    table = {"top": args.top, "netlists": args.netlist, "shift_cycles": 0, "chains": []}
    if chains:
        table["shift_cycles"] = max(chain["length"] for chain in chains) + MARGIN
    for chain in chains:
        table["chains"].append({key: chain[key] for key in
                                ("index", "length", "inverting", "inversions", "clocks", "through", "first", "last")})
    with open(args.out, "w") as file:
        json.dump(table, file, indent=1)

    print("%-6s %-7s %-10s %-14s %-9s %s" % ("chain", "length", "inverters", "polarity", "clock", "partition chain"))
    for chain in table["chains"]:
        print("%-6d %-7d %-10d %-14s %-9s %s" % (chain["index"], chain["length"], chain["inversions"] - chain["length"],
                                                 "inverting" if chain["inverting"] else "non-inverting",
                                                 ",".join(chain["clocks"]), ", ".join(chain["through"]) or "-"))
    for problem in problems:
        print("ERROR: %s" % problem)
    if problems:
        print("SCAN TRACE FAIL: %s, %d %s" % (args.top, len(problems), "error" if len(problems) == 1 else "errors"))
        return 1
    print("SCAN TRACE PASS: %d chains of %s, %d to %d flops, shift %d cycles; lengths as reported for %s"
          % (len(chains), args.top, min(c["length"] for c in chains), max(c["length"] for c in chains),
             table["shift_cycles"], ", ".join(sorted(reports)) or "no level"))
    return 0


def read_shift_log(path, width):
    """Scan inputs driven before each edge and scan outputs seen after it, per chain."""
    inputs, outputs, end = {}, {}, None
    for line in open(path, errors="replace"):
        match = re.match(r"SHIFT (\d+) ([01xXzZ]+) ([01xXzZ]+)\s*$", line)
        if match:
            cycle = int(match.group(1))
            driven, seen = match.group(2).lower(), match.group(3).lower()
            if len(driven) != width or len(seen) != width:
                raise ChainError("line of cycle %d has %d and %d bits, %d expected" % (cycle, len(driven), len(seen), width))
            inputs[cycle] = driven[::-1]
            outputs[cycle] = seen[::-1]
        match = re.match(r"SHIFT END (\d+)\s*$", line)
        if match:
            end = int(match.group(1))
    if end is None:
        raise ChainError("the simulation log %s has no end line" % path)
    if sorted(inputs) != list(range(end + 1)):
        raise ChainError("the simulation log %s lacks cycles" % path)
    return inputs, outputs, end


def fits(driven, seen, delay, inverting, end):
    """First cycle at which scan_out misses the stream delayed and inverted as given, or None."""
    flip = {"0": "1", "1": "0"}
    for cycle in range(delay, end + 1):
        expected = driven[cycle - delay]
        if inverting:
            expected = flip.get(expected, expected)
        if seen[cycle] != expected:
            return cycle
    return None


def check(args):
    table = json.load(open(args.chains))
    chains = table["chains"]
    width = len(chains)
    if args.status:
        print("ERROR: the simulator exited with %d%s" % (args.status, " (timed out)" if args.status == 124 else ""))
        print("SCAN FLUSH FAIL: the simulation did not finish")
        return 1
    try:
        inputs, outputs, end = read_shift_log(args.log, width)
    except (OSError, ChainError) as error:
        print("ERROR: %s" % error)
        print("SCAN FLUSH FAIL: the simulation gave no usable record")
        return 1
    if end < table["shift_cycles"]:
        print("ERROR: %d shift cycles run, %d needed" % (end, table["shift_cycles"]))
        print("SCAN FLUSH FAIL")
        return 1

    failures = 0
    print("%-6s %-8s %-8s %-14s %-14s %s" % ("chain", "netlist", "measured", "polarity", "seen", "result"))
    for chain in chains:
        index = chain["index"]
        driven = [inputs[cycle][index] for cycle in range(end + 1)]
        seen = [outputs[cycle][index] for cycle in range(end + 1)]
        if set(driven) - {"0", "1"}:
            print("ERROR: chain %d: the bench drove x or z" % index)
            failures += 1
            continue

        measured = None
        for delay in range(0, end - MARGIN // 2 + 1):
            for inverting in (False, True):
                if fits(driven, seen, delay, inverting, end) is None:
                    measured = (delay, inverting)
                    break
            if measured:
                break

        length, inverting = chain["length"], chain["inverting"]
        miss = fits(driven, seen, length, inverting, end)
        unknown = [cycle for cycle in range(length, end + 1) if seen[cycle] not in "01"]
        polarity = "inverting" if inverting else "non-inverting"
        if measured:
            seen_text = "%d %s" % (measured[0], "inverting" if measured[1] else "non-inverting")
        else:
            seen_text = "no fit"
        if miss is None:
            result = "ok"
        else:
            failures += 1
            if unknown:
                result = "FAIL: scan_out[%d] is %s at cycle %d, after the chain is full" % (index, seen[unknown[0]], unknown[0])
            elif measured:
                result = "FAIL: shifts in %d cycles %s, the netlist gives %d %s" % (
                    measured[0], "inverting" if measured[1] else "non-inverting", length, polarity)
            else:
                settled = end
                while settled > 0 and seen[settled - 1] == seen[end]:
                    settled -= 1
                if end - settled >= MARGIN // 2:
                    result = "FAIL: does not flush, scan_out[%d] stays %s from cycle %d" % (index, seen[end], settled)
                else:
                    result = "FAIL: does not flush, first miss at cycle %d" % miss
        print("%-6d %-8d %-8s %-14s %-14s %s" % (index, length, measured[0] if measured else "-", polarity,
                                                  seen_text, result))
    if failures:
        print("SCAN FLUSH FAIL: %d of %d chains of %s" % (failures, width, table["top"]))
        return 1
    print("SCAN FLUSH PASS: %d chains of %s shifted through in %d cycles" % (width, table["top"], end))
    return 0


def break_chain(args):
    """Writes a netlist copy with one flop's scan input tied low."""
    modules = netlist.read_netlists([args.netlist])
    cells = netlist.read_cell_pins(args.cells)
    tracer = Tracer(modules, cells)
    chain = tracer.chain(args.top, args.chain)
    flop = chain["members"][args.position]
    text = open(args.netlist).read()
    start = netlist.instance_statement(text, flop)
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit("scan_flush: no SI pin on %s" % flop)
    with open(args.out, "w") as file:
        file.write(text[:start] + statement + text[end:])
    print("chain %d of %s: SI of flop %d (%s) tied low in %s" % (args.chain, args.top, args.position, flop, args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace every chain of a netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    command.add_argument("--chains", type=int, help="number of chains expected")
    command.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                         help="the flow's stitching report or log of a level")
    command.add_argument("--bits", action="append", default=[], metavar="INSTANCE=LOW:HIGH",
                         help="top scan bits of a partition's chains")
    command.add_argument("--out", required=True, help="chain table, JSON")

    command = commands.add_parser("check", help="check a shift simulation against the chain table")
    command.add_argument("--chains", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, default=0, help="the simulator's exit status")

    command = commands.add_parser("break", help="copy a netlist with one scan input tied low")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", nargs="+", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "trace":
        args.bits = {item.split("=")[0]: tuple(int(value) for value in item.split("=")[1].split(":"))
                     for item in args.bits}
        return trace(args)
    if args.command == "check":
        return check(args)
    return break_chain(args)


if __name__ == "__main__":
    sys.exit(main())
