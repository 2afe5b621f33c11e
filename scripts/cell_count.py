#!/usr/bin/env python3
"""Cell counts of each level against its estimate, placed cells against the total, and the SLVT share."""

import argparse
import gzip
import os
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNBUFFERED = re.compile(r"^(BUF|TIEHI|TIELO)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(lef), re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def netlist_cells(path):
    """Cell names of every instance in a flat structural netlist."""
    cells = []
    for line in read_text(path).split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            cells.append(match[1])
    return cells


def def_cells(path):
    """Cell names of every component in a DEF."""
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"cell_count: {path} has no COMPONENTS")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)


def summary(cells, areas):
    standard = [cell for cell in cells if CELL.search(cell) and not PHYSICAL.match(cell)]
    return {
        "cells": len(standard),
        "logic": sum(not UNBUFFERED.match(cell) for cell in standard),
        "flops": sum(cell.startswith(("DFF", "SDF")) for cell in standard),
        "slvt": sum(cell.endswith("_SL") for cell in standard),
        "area": sum(areas.get(cell, 0.0) for cell in standard),
        "macros": sum(not CELL.search(cell) for cell in cells),
    }


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", default=[], metavar=("NAME", "NETLIST", "ESTIMATE", "COPIES"),
                        help="a level's synthesized netlist, its estimate and how often it is placed")
    parser.add_argument("--placed", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="a level's placed DEF, where one exists")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for areas")
    parser.add_argument("--total", type=int, help="estimate of all placed cells")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="largest SLVT share, percent of cells")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    failed = []
    rows = []
    placed = dict(args.placed)
    all_synth = all_placed = 0
    for name, netlist, estimate, copies in args.level:
        figures = summary(netlist_cells(netlist), areas)
        all_synth += figures["cells"] * int(copies)
        rows.append((f"{name} synthesized", figures, int(estimate)))
        if figures["slvt"] > args.slvt_max / 100 * figures["cells"]:
            failed.append(f"{name}: SLVT {share(figures['slvt'], figures['cells']):.1f}% of synthesized cells")
        if name in placed and os.path.exists(placed[name]):
            figures = summary(def_cells(placed[name]), areas)
            all_placed += figures["cells"] * int(copies)
            rows.append((f"{name} placed", figures, int(estimate)))
            if figures["slvt"] > args.slvt_max / 100 * figures["cells"]:
                failed.append(f"{name}: SLVT {share(figures['slvt'], figures['cells']):.1f}% of placed cells")
        elif name in placed:
            all_placed = None

    width = max([len(label) for label, _, _ in rows] + [len("netlist")])
    print(f"{'netlist':<{width}} {'cells':>8} {'estimate':>9} {'ratio':>6} {'logic':>8} {'flops':>7} {'SLVT %':>7} {'area um2':>9} {'macros':>7}")
    for label, figures, estimate in rows:
        print(f"{label:<{width}} {figures['cells']:>8} {estimate:>9} {figures['cells'] / estimate:>6.2f} {figures['logic']:>8} "
              f"{figures['flops']:>7} {share(figures['slvt'], figures['cells']):>7.1f} {figures['area']:>9.0f} {figures['macros']:>7}")
    if args.total:
        print(f"all levels synthesized, with every copy: {all_synth} cells against {args.total}")
        if all_placed:
            print(f"all levels placed, with every copy: {all_placed} cells against {args.total}")
        elif placed:
            print("all levels placed: not every level has a placed DEF yet")
    for line in failed:
        print(f"FAIL {line} (at most {args.slvt_max:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
