#!/usr/bin/env python3
"""Print a structural netlist with some output ports of its top turned into plain wires."""

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    body_end = text.index("endmodule", header.end())
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in ports]
    new_header = f"module {top}({', '.join(kept)});"
    body = text[header.end():body_end]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py NETLIST TOP [PORT ...]")
    netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as file:
        sys.stdout.write(drop_ports(file.read(), top, ports))


if __name__ == "__main__":
    main()
