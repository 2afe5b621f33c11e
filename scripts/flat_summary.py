#!/usr/bin/env python3
"""Verdict and report of the flat timing sessions, against each level's own sign-off."""

import argparse
import json
import sys
from pathlib import Path


class Session:
    """What one mode and corner's session wrote."""

    def __init__(self, folder, mode, corner):
        self.folder = folder
        self.mode = mode
        self.corner = corner
        self.facts = []
        self.skew = []
        self.exit = None
        facts = folder / "facts.tsv"
        if facts.exists():
            self.facts = [line.rstrip("\n").split("\t") for line in facts.open() if line.strip()]
        status = folder / "exit"
        if status.exists() and status.read_text().strip().isdigit():
            self.exit = int(status.read_text())
        skew = folder / "skew.tsv"
        if skew.exists():
            rows = [line.rstrip("\n").split("\t") for line in skew.open() if line.strip()]
            self.skew = [dict(zip(rows[0], row)) for row in rows[1:]]

    def rows(self, key):
        return [fact[1:] for fact in self.facts if fact[0] == key]

    def one(self, key):
        rows = self.rows(key)
        return rows[0] if rows else None

    def figure(self, key, check):
        for row in self.rows(key):
            if row[0] == check:
                return float(row[1])
        return None

    @property
    def label(self):
        return f"{self.mode} {self.corner}"


def ps(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def table(headings, rows):
    """An RST simple table."""
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def own_figures(path):
    if not path or not Path(path).exists():
        return None
    return json.loads(Path(path).read_text()).get("figures", {})


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, type=Path, help="folder with MODE/CORNER sessions")
    parser.add_argument("--top", required=True, help="top module of the sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--own", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level's own sign-off report.json")
    parser.add_argument("--skew-max-ps", type=float, required=True)
    parser.add_argument("--unannotated-max", type=int, required=True)
    parser.add_argument("--calibration-ps", type=float,
                        help="also fail where the top's slack differs from its own sign-off by more than this")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--json", type=Path, required=True)
    return parser.parse_args()


def main(args):
    owns = dict(item.split("=", 1) for item in args.own)
    figures = {level: own_figures(path) for level, path in owns.items()}
    sessions = [Session(args.runs / mode / corner, mode, corner) for mode in args.modes for corner in args.corners]
    failures = []
    notes = []
    summary = {"top": args.top, "sessions": {}, "failures": failures}

    # Whether each session ran to its end
    timed = []
    for session in sessions:
        error = session.one("error")
        if not session.facts:
            failures.append(f"{session.label}: the session wrote no facts (exit {session.exit})")
        elif error:
            failures.append(f"{session.label}: the session stopped: {error[0]}")
        elif session.one("end") is None or session.exit not in (0, None):
            failures.append(f"{session.label}: the session did not finish (exit {session.exit})")
        else:
            timed.append(session)

    lines = [f"Flat timing of {args.top}", "=" * len(f"Flat timing of {args.top}"), ""]

    # Slack by mode and corner
    rows = []
    for session in timed:
        setup = session.figure("wns", "setup")
        hold = session.figure("wns", "hold")
        seconds, megabytes = session.one("resources")
        counts = {"setup": [0, 0], "hold": [0, 0]}
        for row in session.rows("endpoints"):
            counts[row[0]][0] += int(row[4])
            counts[row[0]][1] += int(row[5])
        rows.append([session.mode, session.corner, ps(setup), ps(session.figure("tns", "setup")),
                     counts["setup"][1], ps(hold), ps(session.figure("tns", "hold")), counts["hold"][1],
                     seconds, megabytes])
        summary["sessions"][session.label] = {
            "setup_wns_ns": setup, "setup_tns_ns": session.figure("tns", "setup"),
            "hold_wns_ns": hold, "hold_tns_ns": session.figure("tns", "hold"),
            "seconds": float(seconds), "peak_mb": int(megabytes)}
        for check, worst in (("setup", setup), ("hold", hold)):
            if worst is None:
                failures.append(f"{session.label}: no {check} slack in the session's facts")
            elif worst < 0:
                failures.append(f"{session.label}: {check} slack is negative ({ps(worst)} ps)")
    lines += ["Slack", "-----", "", "Times are in ps, and failing counts the endpoints below 0.", ""]
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS",
                    "failing", "run s", "peak MB"], rows)

    # Inputs that could not be linked, annotated or clocked
    lines += ["", "Inputs", "------", ""]
    rows = []
    for session in timed:
        unlinked = session.one("unlinked")
        annotation = {row[0]: row for row in session.rows("annotation")}
        registers = session.one("registers")
        cells = session.one("cells")
        bare = sum(int(row[2]) for row in annotation.values())
        rows.append([session.mode, session.corner, cells[0], cells[1], unlinked[0],
                     annotation["unannotated"][1], annotation["partially_unannotated"][1], bare,
                     registers[0], registers[1]])
        if int(unlinked[0]):
            failures.append(f"{session.label}: {unlinked[0]} cells have no view, such as {' '.join(unlinked[1:4])}")
        if bare > args.unannotated_max:
            names = [name for row in annotation.values() for name in row[3:6]]
            failures.append(f"{session.label}: {bare} loaded nets lack parasitics (at most {args.unannotated_max}),"
                            f" such as {' '.join(names[:3])}")
        if int(registers[1]):
            failures.append(f"{session.label}: {registers[1]} registers get no clock, such as {' '.join(registers[2:5])}")
    lines += ["Loaded counts the drivers without parasitics whose net reaches a load. Unloaded",
              "ones (spare cells, unused memory outputs) are left out.", ""]
    lines += table(["mode", "corner", "cells", "physical only", "unlinked", "unannotated", "partial",
                    "loaded", "registers", "unclocked"], rows)

    # Each level in the flat design against its own sign-off
    partitions = {}
    for session in timed:
        for instance, module in session.rows("partition"):
            partitions[instance] = module
    holders = {"top": args.top, **partitions}
    levels = {}
    for holder, level in holders.items():
        levels.setdefault(level, []).append(holder)
    lines += ["", "Levels against their own sign-off", "---------------------------------", "",
              "Flat is the worst endpoint inside the level's copies, whatever the start, and",
              "inside counts only the paths that start in the same copy. The margin is flat",
              "less the level's own figure, in ps.", ""]
    rows = []
    for level, copies in levels.items():
        own = figures.get(level)
        if own is None:
            notes.append(f"{level} has no own sign-off figures, so its margin is not shown")
        for session in timed:
            for check in ("setup", "hold"):
                flat = inside = None
                worst_copy = "-"
                for row in session.rows("endpoints"):
                    if row[0] != check or row[2] not in copies:
                        continue
                    slack = float(row[3])
                    if flat is None or slack < flat:
                        flat, worst_copy = slack, row[2]
                    if row[1] == row[2] and (inside is None or slack < inside):
                        inside = slack
                key = f"{check}_slack_{session.mode}_{session.corner}_ns"
                reference = own.get(key) if own else None
                margin = None if reference is None or flat is None else flat - reference
                worst_copy = args.top if worst_copy == "top" else worst_copy
                rows.append([level, session.mode, session.corner, check, worst_copy, ps(flat), ps(inside),
                             ps(reference), ps(margin)])
                summary.setdefault("levels", {}).setdefault(level, {})[f"{session.label} {check}"] = {
                    "flat_ns": flat, "inside_ns": inside, "own_ns": reference}
                if args.calibration_ps is not None and level == args.top:
                    if reference is None:
                        failures.append(f"{session.label}: no own {check} figure of {level} to calibrate against")
                    elif abs(margin) * 1000 > args.calibration_ps:
                        failures.append(f"{session.label}: {check} slack of {level} is {ps(margin)} ps from its own"
                                        f" sign-off (at most {args.calibration_ps:g})")
    lines += table(["level", "mode", "corner", "check", "worst copy", "flat", "inside", "own", "margin"], rows)

    # Paths across the partitions' ports
    if partitions:
        lines += ["", "Paths across partition ports", "----------------------------", "",
                  "Worst slack in ps of the paths through each partition's inputs or outputs.",
                  "The full paths are in each session's crossing.rpt.", ""]
        rows = []
        worst = {}
        for session in timed:
            for row in session.rows("crossing"):
                check, instance, direction = row[:3]
                if row[3] == "none":
                    rows.append([session.mode, session.corner, check, instance, direction, "-", "no path", ""])
                    continue
                slack = float(row[3])
                rows.append([session.mode, session.corner, check, instance, direction, ps(slack), row[4], row[5]])
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, session.label, row[4], row[5])
        lines += table(["mode", "corner", "check", "instance", "ports", "slack", "from", "to"], rows)
        summary["crossing"] = {check: {"slack_ns": item[0], "session": item[1], "from": item[2], "to": item[3]}
                               for check, item in worst.items()}

        # Clock arrival on both sides of the port paths
        lines += ["", "Clock arrival at port registers", "-------------------------------", "",
                  "Arrival is midway between early and late at each register's clock pin, in ps.",
                  "Inside are the partition's registers on its port paths, outside the registers",
                  "at the other end, with the range and mean of each. Skew is the capture",
                  "register's arrival less the launch register's, worst over every pair that",
                  f"talks. Its limit is {args.skew_max_ps:g} ps, the larger of 5% of the period and 30 ps",
                  "that sign-off allows around the mean.", ""]
        rows = []
        for session in timed:
            arrivals = {(row[0], row[1]): [float(value) for value in row[3:6]] for row in session.rows("arrival")}
            for instance in partitions:
                entries = [entry for entry in session.skew if entry["instance"] == instance]
                if not entries or (instance, "inner") not in arrivals or (instance, "outer") not in arrivals:
                    failures.append(f"{session.label}: no registers found on the port paths of {instance}")
                    continue
                inside = arrivals[(instance, "inner")]
                outside = arrivals[(instance, "outer")]
                bad = max(entries, key=lambda entry: abs(float(entry["worst_skew_ns"])))
                skew = float(bad["worst_skew_ns"])
                over = sum(1 for entry in entries if abs(float(entry["worst_skew_ns"])) * 1000 > args.skew_max_ps)
                rows.append([session.mode, session.corner, instance, len(entries),
                             f"{ps(inside[0])} to {ps(inside[1])}", ps(inside[2]),
                             f"{ps(outside[0])} to {ps(outside[1])}", ps(outside[2]),
                             ps(skew), over, bad["launch"], bad["capture"]])
                summary.setdefault("skew", {})[f"{session.label} {instance}"] = {
                    "inside_ns": inside, "outside_ns": outside, "worst_skew_ns": skew, "ports_over": over}
                if over:
                    failures.append(f"{session.label}: skew across {instance}'s ports reaches {ps(skew)} ps at"
                                    f" {bad['port']} ({over} ports over {args.skew_max_ps:g} ps)")
        lines += table(["mode", "corner", "instance", "ports", "inside", "mean", "outside", "mean", "worst skew",
                        "ports over", "launch", "capture"], rows)

    lines += ["", "Verdict", "-------", ""]
    lines += [f"Note: {note}" for note in sorted(set(notes))]
    lines += [f"FAIL {failure}" for failure in failures]
    lines += ["FLAT TIMING " + ("FAIL" if failures else "PASS")]

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    args.json.write_text(json.dumps(summary, indent=2) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = options()
    try:
        sys.exit(main(arguments))
    except (KeyError, IndexError, ValueError, TypeError) as error:
        verdict = f"FAIL the sessions' facts could not be read ({error!r})\nFLAT TIMING FAIL\n"
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("Verdict\n-------\n\n" + verdict)
        print(verdict, end="")
        sys.exit(1)
