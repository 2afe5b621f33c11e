#!/usr/bin/env python3
"""Writes the ECO revision's design files: each path in the base design files is moved into the patched copy."""

import json
import os
import sys


def moved(value, prefix):
    if isinstance(value, str) and os.path.exists(os.path.join(prefix, value)) and \
            ("/" in value or os.path.isdir(os.path.join(prefix, value))):
        return os.path.join(prefix, value)
    if isinstance(value, list):
        return [moved(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, prefix) for key, item in value.items()}
    return value


def main():
    prefix = sys.argv[1]
    for path in sys.argv[2:]:
        with open(os.path.join(prefix, path)) as handle:
            design = json.load(handle)
        for key in ("files", "inc", "bench", "spec", "model"):
            if key in design:
                design[key] = moved(design[key], prefix)
        with open(os.path.join(prefix, path), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
