#!/usr/bin/env python3
"""Clock branches of mdc after the tree: insertion and skew behind each clock gate, and enable slack.

Reads the table that flow/clock_report.tcl writes (reports/clock_branches.tsv of the cts and final
steps) and fails when the insertion from a clock gate to any of its leaves exceeds the limit, since
the gate-enable budget is stated against it.

With --sinks (the table of flow/clock_sinks.tcl) and --expect PATTERN=BRANCH, it lists every clock
pin whose instance matches PATTERN with its leaf net, the leaf's driver, its branch and insertion,
and fails unless at least one pin matches and each hangs on BRANCH. With --leaves (the ECO stage's
leaf_insertion.tsv) it prints the touched leaf's insertion before and after.

Exit 0 when all holds, 1 when anything fails or can't be read.
"""

import argparse
import csv
import fnmatch
import sys

COLUMNS = ["branch", "sinks", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps",
           "enable_slack_ps"]


def read_branches(path):
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError("columns %s, expected %s" % (reader.fieldnames, COLUMNS))
        rows = list(reader)
    for row in rows:
        row["sinks"] = int(row["sinks"])
        for key in COLUMNS[2:6]:
            row[key] = float(row[key])
        row["gated"] = row["enable_slack_ps"] != "-"
        row["enable_slack_ps"] = float(row["enable_slack_ps"]) if row["gated"] else None
    return rows


SINK_COLUMNS = ["sink", "branch", "leaf_net", "leaf_driver", "insertion_ps"]
LEAF_COLUMNS = ["sink", "before_ps", "after_ps"]


def read_table(path, columns):
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != columns:
            raise ValueError("%s: columns %s, expected %s" % (path, reader.fieldnames, columns))
        rows = list(reader)
    if not rows:
        raise ValueError("%s has no rows" % path)
    return rows


def instance(pin):
    """Instance name of a pin as the database writes it, without the escapes of its brackets."""
    return pin.rsplit("/", 1)[0].replace("\\", "")


def check_expected(sinks, expectations):
    """Print the sinks that each PATTERN=BRANCH names; return the number of failures."""
    failed = 0
    for expectation in expectations:
        pattern, _, branch = expectation.partition("=")
        if not pattern or not branch:
            print("FAIL clock report could not run: --expect %r is not PATTERN=BRANCH" % expectation)
            failed += 1
            continue
        matched = [row for row in sinks if fnmatch.fnmatchcase(instance(row["sink"]), pattern)]
        if not matched:
            print("FAIL %s: no clock pin matches" % pattern)
            failed += 1
            continue
        print("%-40s %-28s %-28s %-28s %9s" % ("sink of " + pattern, "branch", "leaf net", "leaf driver",
                                                 "insertion"))
        wrong = 0
        for row in matched:
            print("%-40s %-28s %-28s %-28s %9.1f" % (instance(row["sink"]) + "/" + row["sink"].rsplit("/", 1)[1],
                                                     row["branch"], row["leaf_net"], row["leaf_driver"],
                                                     float(row["insertion_ps"])))
            wrong += row["branch"] != branch
        leaves = sorted({row["leaf_net"] for row in matched})
        verdict = "FAIL" if wrong else "PASS"
        failed += bool(wrong)
        print("%s %d clock pins of %s: %d on branch %s, on %d leaf net(s) %s" % (
            verdict, len(matched), pattern, len(matched) - wrong, branch, len(leaves), ", ".join(leaves)))
    return failed


def print_leaves(rows):
    """Touched leaf's insertion before and after; new sinks have no 'before'."""
    print("%-48s %10s %10s" % ("touched leaf's sink", "before ps", "after ps"))
    changes = []
    for row in rows:
        after = float(row["after_ps"])
        if row["before_ps"] != "new":
            changes.append(after - float(row["before_ps"]))
        print("%-48s %10s %10.1f" % (instance(row["sink"]) + "/" + row["sink"].rsplit("/", 1)[1],
                                     row["before_ps"], after))
    if changes:
        print("touched leaf: %d sinks kept, insertion change %+.1f to %+.1f ps; %d new" % (
            len(changes), min(changes), max(changes), len(rows) - len(changes)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="clock_branches.tsv")
    parser.add_argument("--limit-ps", type=float, default=300.0, help="gate-to-leaf insertion limit")
    parser.add_argument("--sinks", help="clock_sinks.tsv of flow/clock_sinks.tcl")
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN=BRANCH",
                        help="instances matching PATTERN must be clocked from BRANCH (needs --sinks)")
    parser.add_argument("--leaves", help="leaf_insertion.tsv of an ECO stage, printed")
    args = parser.parse_args()

    if args.expect and not args.sinks:
        print("FAIL clock report could not run: --expect needs --sinks")
        return 1
    try:
        rows = read_branches(args.table)
        sinks = read_table(args.sinks, SINK_COLUMNS) if args.sinks else []
        for row in sinks:
            float(row["insertion_ps"])
        leaves = read_table(args.leaves, LEAF_COLUMNS) if args.leaves else []
        for row in leaves:
            float(row["after_ps"])
            if row["before_ps"] != "new":
                float(row["before_ps"])
    except (OSError, ValueError, KeyError) as error:
        print("FAIL clock report could not run: %s" % error)
        return 1
    gates = [row for row in rows if row["gated"]]
    if not gates:
        print("FAIL clock report could not run: no clock gate branch in %s" % args.table)
        return 1

    print("%-28s %6s %9s %9s %9s %7s %9s" % ("branch", "sinks", "min ps", "mean ps", "max ps", "skew", "enable"))
    for row in rows:
        slack = "-" if row["enable_slack_ps"] is None else "%.1f" % row["enable_slack_ps"]
        print("%-28s %6d %9.1f %9.1f %9.1f %7.1f %9s" % (row["branch"], row["sinks"], row["insertion_min_ps"],
                                                         row["insertion_mean_ps"], row["insertion_max_ps"],
                                                         row["skew_ps"], slack))

    failed = 0
    for row in gates:
        verdict = "PASS" if row["insertion_max_ps"] <= args.limit_ps else "FAIL"
        failed += verdict == "FAIL"
        print("%s %s gate-to-leaf insertion %.1f ps (limit %.0f ps)" % (verdict, row["branch"],
                                                                         row["insertion_max_ps"], args.limit_ps))
    if sinks:
        counted = {}
        for row in sinks:
            counted[row["branch"]] = counted.get(row["branch"], 0) + 1
        for row in rows:
            if counted.get(row["branch"]) != row["sinks"]:
                print("FAIL %s: %s sinks in the sink table, %d in the branch table" % (
                    row["branch"], counted.get(row["branch"], 0), row["sinks"]))
                failed += 1
    failed += check_expected(sinks, args.expect)
    if leaves:
        print_leaves(leaves)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
