#!/usr/bin/env python3
"""What each level's placed cells are made of, from its final DEF, as a table for the plan."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

ASIDE = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
KINDS = [
    ("hold", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkinv_|clkload|sram_clkbuf)|_clock_delay\d*$")),
    ("spares", re.compile(r"^spare_")),
    ("repeaters", re.compile(r"^(rebuffer|load_slew|wire|split|gain|input|output|slew_eco_\w+_)\d+$")),
]
COLUMNS = ["function", "scan", "clock tree", "hold", "repeaters", "spares"]


def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"cell_makeup: {error}")
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"cell_makeup: {path} lacks COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components[1], re.M))
    connections = []
    for block in re.split(r"^\s*-\s+", nets[1], flags=re.M)[1:]:
        head = block.split(None, 1)[0]
        connections.append((head, re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)))
    return masters, connections


def scan_enable_buffers(masters, connections, port):
    """Buffers and inverters of the tree that the scan enable port drives."""
    loads = defaultdict(list)
    drives = {}
    start = None
    for net, pins in connections:
        for inst, pin in pins:
            if inst == "PIN" and pin == port:
                start = net
            elif inst != "PIN":
                loads[net].append((inst, pin))
                if pin == "Y":
                    drives[inst] = net
    if start is None:
        sys.exit(f"cell_makeup: no net on port {port}")
    found = set()
    queue = deque([start])
    while queue:
        for inst, pin in loads[queue.popleft()]:
            if pin == "A" and PASS_CELL.match(masters.get(inst, "")) and inst not in found:
                found.add(inst)
                if inst in drives:
                    queue.append(drives[inst])
    return found


def makeup(path, scan_port):
    masters, connections = read_def(path)
    scan = scan_enable_buffers(masters, connections, scan_port)
    counts = Counter()
    for name, master in masters.items():
        if "_ASAP7_75t_" not in master:
            continue
        if ASIDE.match(master):
            counts["taps aside"] += 1
            continue
        counts["placed"] += 1
        if name in scan:
            counts["scan"] += 1
            continue
        for kind, pattern in KINDS:
            if pattern.search(name):
                counts[kind] += 1
                break
        else:
            counts["function"] += 1
    return counts


def table(rows):
    header = ["level", "estimate", "placed"] + COLUMNS
    cells = [header] + [[f"{value:,}" if isinstance(value, int) else value for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "ESTIMATE", "COPIES"),
                        help="a level's final DEF, its cell estimate and how often it is placed")
    parser.add_argument("--scan-enable", default="scan_en", help="port that drives the scan enable tree")
    args = parser.parse_args()

    rows = []
    totals = Counter()
    estimate_total = 0
    for name, path, estimate, copies in args.level:
        counts = makeup(path, args.scan_enable)
        rows.append([name, int(estimate), counts["placed"]] + [counts[column] for column in COLUMNS])
        for key in ["placed"] + COLUMNS:
            totals[key] += int(copies) * counts[key]
        estimate_total += int(copies) * int(estimate)
        print(f"{name}: {counts['taps aside']:,} tap, filler and decap cells aside, copies: {copies}",
              file=sys.stderr)
    rows.append(["all copies", estimate_total, totals["placed"]] + [totals[column] for column in COLUMNS])
    print(table(rows))


if __name__ == "__main__":
    main()
