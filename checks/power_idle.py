#!/usr/bin/env python3
"""Idle standard-cell power of mdc against full load, from the workload run's two windows."""
import argparse
import re
import sys

LIMIT_PERCENT = 15.0
FIGURES = ("idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def read_run(path):
    """Window figures of a workload run, in ps, once the run has passed."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise CheckError("run log: %s" % error)
    if any("BENCH FAIL" in line for line in lines) or not lines or lines[-1] != "BENCH PASS":
        raise CheckError("run log %s: the workload run did not pass" % path)
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match and match.group(1) in FIGURES:
            figures[match.group(1)] = round(float(match.group(2)) * 1000)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError("run log %s: no FIGURE %s" % (path, ", ".join(missing)))
    if not figures["idle_start_ns"] < figures["idle_end_ns"] <= figures["load_start_ns"] < figures["load_end_ns"]:
        raise CheckError("run log %s: windows out of order" % path)
    return figures


def read_report(path):
    """Window, annotation and power groups (W) of one power report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("power report: %s" % error)
    window = re.search(r"^activity \S+ from (\d+) to (\d+) ps$", text, re.M)
    parasitics = re.search(r"^parasitics (.+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    if not window or not parasitics or not unannotated or not annotated:
        raise CheckError("power report %s: no window, parasitics or annotation lines" % path)
    groups = {}
    number = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
    for name in GROUPS:
        match = re.search(r"^%s\s+%s\s+%s\s+%s\s+%s\b" % (name, number, number, number, number), text, re.M)
        if not match:
            raise CheckError("power report %s: no %s row" % (path, name))
        groups[name] = [float(value) for value in match.groups()]
    parts = sum(groups[name][3] for name in GROUPS[:-1])
    if abs(parts - groups["Total"][3]) > 0.01 * max(groups["Total"][3], 1e-12):
        raise CheckError("power report %s: groups add up to %.4g W, not the total %.4g W"
                         % (path, parts, groups["Total"][3]))
    return {
        "window": (int(window.group(1)), int(window.group(2))),
        "parasitics": parasitics.group(1),
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
        "groups": groups,
    }


def cell_power(report):
    """Standard-cell power in W: the total without macros and pads, clock tree included."""
    groups = report["groups"]
    return groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]


def check(args):
    failed = 0

    def item(ok, name, detail):
        nonlocal failed
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        failed += 0 if ok else 1

    figures = read_run(args.log)
    reports = {"idle": read_report(args.idle), "load": read_report(args.load)}
    for name, report in reports.items():
        want = (figures[name + "_start_ns"], figures[name + "_end_ns"])
        item(report["window"] == want, name + " window",
             "activity read from %.1f to %.1f ns, the run's %s window is %.1f to %.1f ns"
             % (report["window"][0] / 1000, report["window"][1] / 1000, name, want[0] / 1000, want[1] / 1000))
        item(report["unannotated"] == 0 and report["annotated"] > 0, name + " activity",
             "%d pins annotated from the dump, %d without activity of their own"
             % (report["annotated"], report["unannotated"]))
    for name, report in reports.items():
        groups = report["groups"]
        print("%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, "
              "leakage %.3f), macros %.3f mW, parasitics %s"
              % (name, 1000 * cell_power(report), 1000 * groups["Sequential"][3],
                 1000 * groups["Combinational"][3], 1000 * groups["Clock"][3],
                 1000 * (groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2]),
                 1000 * groups["Macro"][3], report["parasitics"]))
    load = cell_power(reports["load"])
    if load <= 0:
        item(False, "idle power", "no standard-cell power at full load")
    else:
        ratio = 100 * cell_power(reports["idle"]) / load
        item(ratio <= args.limit, "idle power", "%.1f%% of full load (limit %.0f%%)" % (ratio, args.limit))
    print("idle power check: %s (%d failed)" % ("PASS" if failed == 0 else "FAIL", failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    windows = commands.add_parser("windows", help="print the idle and load windows of a run in ps")
    windows.add_argument("log", help="log of a passing workload run")
    judge = commands.add_parser("check", help="fail when idle power exceeds the limit share of full load")
    judge.add_argument("--log", required=True, help="log of the run that the activity was dumped from")
    judge.add_argument("--idle", required=True, help="power report of the idle window")
    judge.add_argument("--load", required=True, help="power report of the load window")
    judge.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="idle share of full load, in percent")
    args = parser.parse_args()
    try:
        if args.command == "windows":
            figures = read_run(args.log)
            print(" ".join(str(figures[name]) for name in FIGURES))
            return 0
        return check(args)
    except CheckError as error:
        print("FAIL idle power: could not run: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
