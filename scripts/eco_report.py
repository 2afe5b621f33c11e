#!/usr/bin/env python3
"""ECO report: cells and nets that an ECO layout changed against its base, and setup at the patched registers."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def sections(path):
    """Statements of the COMPONENTS, PINS and NETS sections of a DEF, by name."""
    result = {"COMPONENTS": {}, "PINS": {}, "NETS": {}}
    current = None
    statement = []
    with open(path) as file:
        for line in file:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in result:
                    current = word
                continue
            if word == "END":
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    result[current][match.group(1)] = text
    for name in ("COMPONENTS", "NETS"):
        if not result[name]:
            raise ValueError("%s has no %s section" % (path, name))
    return result


def component(text):
    """Master and placement (x, y, orientation) of a DEF component."""
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    return match.group(2), place.group(1, 2, 3) if place else None


def routing(text):
    """A net's wiring, without its connection list."""
    index = text.find("+ ROUTED")
    return text[index:] if index >= 0 else ""


def read_slack(path):
    slack = {}
    for line in open(path):
        parts = line.split()
        if len(parts) == 2:
            slack[parts[0]] = float(parts[1])
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--patch", required=True, help="summary of the patch")
    parser.add_argument("--apply-log", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-moved", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base = sections(args.base)
        eco = sections(args.eco)
        before = read_slack(args.before)
        after = read_slack(args.after)
        patch_lines = open(args.patch).read().splitlines()
    except (OSError, ValueError, AttributeError) as error:
        print("ECO REPORT FAIL: %s" % error)
        return 2

    base_cells = {name: component(text) for name, text in base["COMPONENTS"].items()}
    eco_cells = {name: component(text) for name, text in eco["COMPONENTS"].items()}

    def logic(cells):
        return {name for name, (master, _) in cells.items() if not PHYSICAL.match(master)}

    added = sorted(logic(eco_cells) - logic(base_cells))
    removed = sorted(logic(base_cells) - logic(eco_cells))
    common = logic(base_cells) & logic(eco_cells)
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])
    placed = len(logic(base_cells))
    macros_moved = [name for name in moved if not base_cells[name][0].endswith(("_R", "_L", "_SL"))]
    pins_changed = sorted(name for name in set(base["PINS"]) | set(eco["PINS"])
                          if base["PINS"].get(name) != eco["PINS"].get(name))
    nets_added = set(eco["NETS"]) - set(base["NETS"])
    nets_removed = set(base["NETS"]) - set(eco["NETS"])
    rerouted = sorted(name for name in set(base["NETS"]) & set(eco["NETS"])
                      if routing(base["NETS"][name]) != routing(eco["NETS"][name]))

    # A clock net may be rewired only where it takes a new flop: every
    # other clock net, the trunk above the leaves too, keeps its wiring.
    def connections(text):
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+ ROUTED")[0]))

    clock_nets = sorted(name for name in base["NETS"] if re.search(r"\+\s+USE\s+CLOCK", base["NETS"][name]))
    if not clock_nets:
        print("ECO REPORT FAIL: %s has no clock net" % args.base)
        return 2
    clocks_rewired = [name for name in rerouted if name in clock_nets]
    clocks_joined = [name for name in clocks_rewired
                     if connections(base["NETS"][name]) != connections(eco["NETS"][name])]
    clocks_moved = [name for name in clocks_rewired if name not in clocks_joined]

    problems = []
    if clocks_moved:
        problems.append("%d clock nets rewired without a new flop: %s" % (len(clocks_moved), ", ".join(clocks_moved[:8])))
    if len(added) + len(resized) > args.max_added:
        problems.append("%d cells added or resized, over %d" % (len(added) + len(resized), args.max_added))
    if len(moved) > args.max_moved:
        problems.append("%d cells moved, over %d" % (len(moved), args.max_moved))
    if args.max_moved > placed // 100:
        problems.append("moved-cell limit %d is over 1%% of the base's %d placed cells (%d)"
                        % (args.max_moved, placed, placed // 100))
    if macros_moved:
        problems.append("macros moved: %s" % ", ".join(macros_moved))
    if pins_changed:
        problems.append("pins changed: %s" % ", ".join(pins_changed[:8]))
    failing = sorted(name for name, slack in after.items() if slack < 0)
    if failing:
        problems.append("setup missed at %d patched registers, worst %.1f ps" % (len(failing), min(after.values())))
    missing = sorted(set(before) - set(after))
    if missing:
        problems.append("no setup after the ECO for %s" % ", ".join(missing))

    apply_lines = [line for line in open(args.apply_log) if line.startswith("ECO")]
    lines = ["ECO report of %s" % args.level, ""]
    lines.append("%-24s %8s %8s" % ("figure", "count", "limit"))
    lines.append("%-24s %8d %8d" % ("cells added", len(added), args.max_added))
    lines.append("%-24s %8d %8s" % ("cells resized", len(resized), "-"))
    lines.append("%-24s %8d %8d" % ("cells moved", len(moved), args.max_moved))
    lines.append("%-24s %8d %8s" % ("cells removed", len(removed), "-"))
    lines.append("%-24s %8d %8d" % ("macros moved", len(macros_moved), 0))
    lines.append("%-24s %8d %8d" % ("pins changed", len(pins_changed), 0))
    lines.append("%-24s %8d %8s" % ("nets rerouted", len(rerouted), "-"))
    lines.append("%-24s %8d %8s" % ("clock nets rerouted", len(clocks_rewired), "-"))
    lines.append("%-24s %8d %8d" % ("  without a new flop", len(clocks_moved), 0))
    lines.append("%-24s %8d %8s" % ("nets added", len(nets_added), "-"))
    lines.append("%-24s %8d %8s" % ("nets removed", len(nets_removed), "-"))
    lines.append("%-24s %8d %8s" % ("placed cells of the base", placed, "-"))
    lines.append("")
    lines.append("Setup at SS on the patched registers (ps, extracted)")
    lines.append("%-56s %10s %10s" % ("register", "before", "after"))
    for name in sorted(after):
        lines.append("%-56s %10s %10.1f" % (name, "%.1f" % before[name] if name in before else "new", after[name]))
    if after:
        lines.append("%-56s %10s %10.1f" % ("worst", "%.1f" % min(before.values()) if before else "-", min(after.values())))
    lines.append("")
    lines.append("Patch")
    lines += ["  " + line for line in patch_lines if not line.startswith("removed ")]
    lines += ["  " + line.rstrip() for line in apply_lines]
    if moved:
        lines.append("")
        lines.append("Moved cells: " + " ".join(moved[:40]))
    if clocks_rewired:
        lines.append("")
        lines.append("Clock nets rerouted: " + " ".join(clocks_rewired))
    lines.append("")
    lines.append("ECO REPORT %s%s" % ("FAIL: " if problems else "PASS", "; ".join(problems)))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
