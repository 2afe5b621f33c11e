#!/usr/bin/env python3
"""Set the flow's endpoint slacks and slews beside sign-off's, on the same pins.

The flow's side comes from `make correlate-LEVEL` (build/LEVEL/correlate/
RUN-MODE.tsv), sign-off's from the --out folder of a `signoff run --only
slack,electrical,clocks` (timing/MODE/CORNER/sta.tsv and max_slew.rpt).
Differences are flow minus sign-off, so a positive one is the flow's optimism,
which a margin has to cover.
"""

import argparse
import os
import re
import statistics
import sys

CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = {"setup": "max", "hold": "min"}


def read_flow(path):
    slacks = {}
    slews = {}
    crossing = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                _, corner, check, slack, endpoint, start = fields
                slacks[(corner, check, endpoint)] = (float(slack), start)
            elif fields[0] == "slew":
                slews.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[0] == "crossing":
                crossing.setdefault(fields[1], {})[fields[2]] = (fields[3], float(fields[4]))
            else:
                raise ValueError(f"{path}: unread line: {line.strip()}")
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    return slacks, slews, crossing


def at_corner(table, corner):
    """A run's slews at one corner. A session of both corners gives the
    larger, which is the slow one's."""
    for key in (corner, "slow_fast" if corner == "slow" else None):
        if key in table:
            return table[key]
    return {}


def read_signoff(folder, mode, corner):
    slacks = {}
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    with open(path) as file:
        for line in file:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            check = fields[2] if fields[2] in CHECKS else fields[3]
            slack, endpoint, start = float(fields[-3]), fields[-2], fields[-1]
            old = slacks.get((check, endpoint))
            if old is None or slack < old[0]:
                slacks[(check, endpoint)] = (slack, start)
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    slews = []
    path = os.path.join(folder, "timing", mode, corner, "max_slew.rpt")
    with open(path) as file:
        for line in file:
            match = re.match(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)", line)
            if match:
                slews.append((match.group(1), float(match.group(3))))
    return slacks, slews


def compare(level, signoff, run, worst, out):
    rows = []
    for mode in ("func", "shift"):
        flow_path = os.path.join("build", level, "correlate", f"{run}-{mode}.tsv")
        flow_slacks, flow_slews, _ = read_flow(flow_path)
        for corner, flow_corner in CORNERS.items():
            so_slacks, so_slews = read_signoff(signoff, mode, corner)
            for check in CHECKS:
                ranked = sorted((value[0], endpoint) for (kind, endpoint), value in so_slacks.items()
                                if kind == check)
                if not ranked:
                    continue
                deltas = []
                for slack, endpoint in ranked[:worst]:
                    flow = flow_slacks.get((flow_corner, check, endpoint))
                    if flow is not None:
                        deltas.append((flow[0] - slack, endpoint))
                so_slack, so_end = ranked[0]
                flow_at = flow_slacks.get((flow_corner, check, so_end))
                own = min((value[0], key[2]) for key, value in flow_slacks.items()
                          if key[0] == flow_corner and key[1] == check)
                rows.append({
                    "mode": mode, "corner": corner, "check": check,
                    "signoff_ps": so_slack * 1e3, "endpoint": so_end,
                    "flow_same_pin_ps": None if flow_at is None else flow_at[0] * 1e3,
                    "flow_worst_ps": own[0] * 1e3, "flow_endpoint": own[1],
                    "matched": len(deltas),
                    "mean_ps": statistics.mean(d for d, _ in deltas) * 1e3 if deltas else None,
                    "max_ps": max(deltas)[0] * 1e3 if deltas else None,
                    "max_pin": max(deltas)[1] if deltas else "",
                    "min_ps": min(deltas)[0] * 1e3 if deltas else None,
                })
            corner_slews = at_corner(flow_slews, flow_corner)
            for pin, slew in so_slews[:1]:
                rows.append({"mode": mode, "corner": corner, "check": "slew", "signoff_ps": slew * 1e3,
                             "endpoint": pin, "flow_same_pin_ps":
                             corner_slews[pin] * 1e3 if pin in corner_slews else None})
    print(f"{level}: flow run {run} against {signoff}, flow minus sign-off over sign-off's "
          f"{worst} worst endpoints", file=out)
    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'flow':>9} {'own':>9} "
          f"{'mean':>7} {'min':>7} {'max':>7}  endpoint", file=out)

    def number(value):
        return f"{value:9.1f}" if value is not None else f"{'-':>9}"

    def short(value):
        return f"{value:7.1f}" if value is not None else f"{'-':>7}"
    for row in rows:
        print(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {number(row['signoff_ps'])} "
              f"{number(row['flow_same_pin_ps'])} {number(row.get('flow_worst_ps'))} "
              f"{short(row.get('mean_ps'))} {short(row.get('min_ps'))} {short(row.get('max_ps'))}  "
              f"{row['endpoint']}", file=out)
    return rows


def crossing(level, run, reference, out):
    _, _, flow = read_flow(os.path.join("build", level, "correlate", f"{run}-func.tsv"))
    _, _, other = read_flow(os.path.join("build", level, "correlate", f"{reference}-func.tsv"))
    flow, other = at_corner(flow, "slow"), at_corner(other, "slow")
    ratios = sorted(((other[net][1] / value[1], net, value[1], other[net][1])
                     for net, value in flow.items() if net in other and value[1] > 0), reverse=True)
    if not ratios:
        raise ValueError(f"{level}: no crossing nets in {run} and {reference}")
    print(f"{level}: far-load slew on {len(ratios)} crossing nets, {reference} over {run}", file=out)
    print(f"  ratio mean {statistics.mean(r[0] for r in ratios):.3f}, "
          f"max {ratios[0][0]:.3f} ({ratios[0][1]}: {ratios[0][2] * 1e3:.1f} against "
          f"{ratios[0][3] * 1e3:.1f} ps), min {ratios[-1][0]:.3f}", file=out)
    slowest = max(ratios, key=lambda r: r[3])
    print(f"  slowest by {reference}: {slowest[1]} {slowest[3] * 1e3:.1f} ps "
          f"({run} {slowest[2] * 1e3:.1f} ps)", file=out)


def residual(level, signoff, run, near, out):
    """Flow minus sign-off at the endpoints that the flow puts within `near` ps,
    where repair leaves its margin and stops."""
    print(f"{level}: {run} minus sign-off where {run} has under {near:.0f} ps", file=out)
    for mode in ("func", "shift"):
        flow, _, _ = read_flow(os.path.join("build", level, "correlate", f"{run}-{mode}.tsv"))
        for corner, flow_corner in CORNERS.items():
            signoff_slacks, _ = read_signoff(signoff, mode, corner)
            for check in CHECKS:
                deltas = sorted(((value[0] - signoff_slacks[(check, key[2])][0]) * 1e3, key[2])
                                for key, value in flow.items()
                                if key[0] == flow_corner and key[1] == check and value[0] * 1e3 < near
                                and (check, key[2]) in signoff_slacks)
                if not deltas:
                    print(f"  {mode:6} {corner} {check:6} no endpoint", file=out)
                    continue
                print(f"  {mode:6} {corner} {check:6} {len(deltas):5} endpoints, mean "
                      f"{statistics.mean(d for d, _ in deltas):6.1f}, max {deltas[-1][0]:6.1f} "
                      f"({deltas[-1][1]})", file=out)


def slews(level, run, reference, floor, out):
    _, flow, _ = read_flow(os.path.join("build", level, "correlate", f"{run}-func.tsv"))
    _, other, _ = read_flow(os.path.join("build", level, "correlate", f"{reference}-func.tsv"))
    flow, other = at_corner(flow, "slow"), at_corner(other, "slow")
    ratios = sorted((other[pin] / value, pin, value, other[pin])
                    for pin, value in flow.items() if pin in other and other[pin] >= floor / 1e3)
    if not ratios:
        raise ValueError(f"{level}: no pin over {floor} ps in both {run} and {reference}")
    high = ratios[-1]
    print(f"{level}: slew of {len(ratios)} pins at {floor:.0f} ps or more by {reference}, "
          f"{reference} over {run}", file=out)
    print(f"  ratio mean {statistics.mean(r[0] for r in ratios):.3f}, min {ratios[0][0]:.3f}, "
          f"max {high[0]:.3f} ({high[1]}: {high[2] * 1e3:.1f} against {high[3] * 1e3:.1f} ps)", file=out)
    slowest = max(ratios, key=lambda r: r[3])
    print(f"  slowest by {reference}: {slowest[1]} {slowest[3] * 1e3:.1f} ps "
          f"({run} {slowest[2] * 1e3:.1f} ps)", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--signoff", required=True, help="sign-off's --out folder")
    parser.add_argument("--run", action="append", default=[], help="flow run, such as final-flow")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--crossing", nargs=2, metavar=("RUN", "REFERENCE"))
    parser.add_argument("--slews", nargs=2, metavar=("RUN", "REFERENCE"))
    parser.add_argument("--residual", metavar="RUN")
    parser.add_argument("--near", type=float, default=20.0, help="ps")
    parser.add_argument("--slew-floor", type=float, default=200.0, help="ps")
    args = parser.parse_args()
    try:
        for run in args.run:
            compare(args.level, args.signoff, run, args.worst, sys.stdout)
            print()
        if args.residual:
            residual(args.level, args.signoff, args.residual, args.near, sys.stdout)
        if args.slews:
            slews(args.level, *args.slews, args.slew_floor, sys.stdout)
        if args.crossing:
            crossing(args.level, *args.crossing, sys.stdout)
    except (OSError, ValueError) as error:
        print(f"CORRELATE ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
