#!/usr/bin/env python3
"""Four-state reset check of a netlist: reads the bench's record, and makes the unreset copy of the self-test."""

import argparse
import re
import sys

import netlist
from netlist import BUFFER, INVERTER, SCAN_FLOP


def check(args):
    modules = netlist.read_netlists(args.netlist)
    if args.top not in modules:
        print("RESET-X FAIL %s: no such module in %s" % (args.top, " ".join(args.netlist)))
        return 1
    ports = modules[args.top].ports
    outputs = [name for name in modules[args.top].port_order if ports[name][0] == "output"]

    checked, exempt, first_high, passed, failed, unknown = {}, {}, {}, None, None, []
    for line in open(args.log, errors="replace"):
        match = re.match(r"RESET-X checked (\w+) on (\w+)", line)
        if match:
            checked[match.group(1)] = match.group(2)
        match = re.match(r"RESET-X (\w+) first high in cycle (\d+)", line)
        if match:
            first_high[match.group(1)] = int(match.group(2))
        match = re.match(r"RESET-X exempt (\w+): (.*)", line)
        if match:
            exempt[match.group(1)] = match.group(2).strip()
        if line.startswith("RESET-X PASS"):
            passed = line.strip()
        if line.startswith("RESET-X FAIL"):
            failed = line.strip()
        if re.search(r"\bis x or z in \w+ cycle \d+", line):
            unknown.append(line.strip())

    problems = []
    if args.status == 124:
        problems.append("the simulation timed out")
    elif args.status and passed:
        problems.append("the simulator exited with %d" % args.status)
    for name in outputs:
        if name not in checked and name not in exempt:
            problems.append("output %s is neither checked nor exempt" % name)
    for name in sorted(set(checked) | set(exempt)):
        if name not in outputs:
            problems.append("the bench names %s, which is no output of %s" % (name, args.top))

    print("%-16s %s" % ("output", "rule"))
    for name in outputs:
        if name in checked:
            rule = "checked on %s" % checked[name]
            if name in first_high:
                rule += ", first high in cycle %d" % first_high[name]
        elif name in exempt:
            rule = "exempt, %s" % exempt[name]
        else:
            rule = "missing"
        print("%-16s %s" % (name, rule))
    for line in unknown:
        print(line)
    for problem in problems:
        print("ERROR: %s" % problem)
    if passed and not failed and not unknown and not problems:
        print(passed)
        return 0
    if not passed and not failed:
        print("ERROR: the simulation log %s has no result line" % args.log)
    print(failed or "RESET-X FAIL %s" % args.top)
    return 1


def unreset(args):
    """Copies a netlist with the flop behind one output fed back from its own output."""
    modules = netlist.read_netlists([args.netlist])
    cells = netlist.read_cell_pins(args.cells)
    design = netlist.Design(modules[args.top], modules, cells)
    net = design.net(args.output)
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            sys.exit("reset_x: %s is not driven by a flop through buffers" % args.output)
        instance, pin = driver
        master = design.masters[instance]
        if SCAN_FLOP.match(master):
            break
        if not (BUFFER.match(master) or INVERTER.match(master)):
            sys.exit("reset_x: %s is driven by %s (%s)" % (args.output, instance, master))
        net = design.pins[instance]["A"]

    output = design.pins[instance]["QN"]
    text = open(args.netlist).read()
    start = netlist.instance_statement(text, instance)
    end = text.index(";", start)
    statement, count = re.subn(r"\.D\([^)]*\)", lambda _: ".D(%s)" % netlist.net_text(output), text[start:end])
    if count != 1:
        sys.exit("reset_x: no D pin on %s" % instance)
    with open(args.out, "w") as file:
        file.write(text[:start] + statement + text[end:])
    print("%s: flop %s now loads its own QN, with no reset, in %s" % (args.output, instance, args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="judge a reset simulation")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, default=0, help="the simulator's exit status")

    command = commands.add_parser("unreset", help="copy a netlist with one output's flop unreset")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    return check(args) if args.command == "check" else unreset(args)


if __name__ == "__main__":
    sys.exit(main())
