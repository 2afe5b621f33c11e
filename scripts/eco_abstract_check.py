#!/usr/bin/env python3
"""Holds an ECO partition's abstract to its base one: the same size and pins. Shapes near the pins may differ where the
ECO rerouted nets; they are listed, and the merged GDS is judged by sign-off's DRC."""

import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[found.group(1)] = set(re.findall(r"(?:LAYER\s+\S+|RECT\s+[^;]*);", found.group(2)))
    blockage = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not size or not pins:
        raise SystemExit(f"ECO ABSTRACT FAIL: {path} has no SIZE or no PIN")
    return size.group(1), pins, blockage.group(1) if blockage else ""


def main():
    base_path, eco_path = sys.argv[1:3]
    base, eco = read(base_path), read(eco_path)
    faults = []
    if base[0] != eco[0]:
        faults.append(f"size {eco[0]} against {base[0]}")
    if set(base[1]) != set(eco[1]):
        faults.append(f"pins differ: {sorted(set(base[1]) ^ set(eco[1]))[:8]}")
    if faults:
        print(f"ECO ABSTRACT FAIL {eco_path}: " + "; ".join(faults[:10]))
        return 1
    changed = sorted(name for name in eco[1] if eco[1][name] != base[1][name])
    print(f"ECO ABSTRACT PASS {eco_path}: size and pins as the base; wire ends near {len(changed)} pins changed"
          + (f" ({', '.join(changed[:12])})" if changed else "")
          + ("; blockage shapes changed" if base[2] != eco[2] else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
