#!/usr/bin/env python3
"""Writes LVT and SLVT cell modules that instantiate the kit's RVT Verilog models."""

import argparse
import re

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = netlist.read_cell_pins(args.models)
    lines = ["// Written by scripts/gate_cells.py from %s" % " ".join(args.models), "`timescale 1ns/1ps", ""]
    for cell, pins in sorted(cells.items()):
        if not cell.endswith("_ASAP7_75t_R"):
            continue
        for flavour in ("L", "SL"):
            name = re.sub(r"_R$", "_" + flavour, cell)
            if not pins:
                lines += ["module %s;" % name, "endmodule", ""]
                continue
            lines.append("module %s (%s);" % (name, ", ".join(pins)))
            for pin, (direction, width) in pins.items():
                lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", pin))
            lines.append("  %s rvt (%s);" % (cell, ", ".join(".%s(%s)" % (pin, pin) for pin in pins)))
            lines += ["endmodule", ""]
    with open(args.out, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
