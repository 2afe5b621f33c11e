#!/usr/bin/env python3
"""Port register skew of the ECO revision against the base, from both flat timing summaries."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="summary.json of the base revision's flat timing")
    parser.add_argument("--eco", required=True, help="summary.json of the ECO revision's flat timing")
    parser.add_argument("--max-shift-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        base = json.load(open(args.base))["skew"]
        eco = json.load(open(args.eco))["skew"]
    except (OSError, ValueError, KeyError) as error:
        print("SKEW COMPARE FAIL: %s" % error)
        return 2
    if not base or set(base) != set(eco):
        print("SKEW COMPARE FAIL: the two summaries hold different sessions: %s against %s"
              % (sorted(base), sorted(eco)))
        return 2

    lines = ["%-24s %10s %10s %8s" % ("session and instance", "base, ps", "ECO, ps", "shift")]
    problems = []
    for key in sorted(base):
        before = base[key]["worst_skew_ns"] * 1000
        after = eco[key]["worst_skew_ns"] * 1000
        shift = after - before
        lines.append("%-24s %10.1f %10.1f %+8.1f" % (key, before, after, shift))
        if abs(shift) > args.max_shift_ps:
            problems.append("%s moved %+.1f ps" % (key, shift))
    lines.append("")
    lines.append("SKEW COMPARE %s%s" % ("FAIL: " if problems else "PASS",
                                        "; ".join(problems) if problems else
                                        ": every worst port register skew within %g ps of the base's" % args.max_shift_ps))
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
