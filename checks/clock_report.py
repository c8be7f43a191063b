#!/usr/bin/env python3
"""Clock branches of mdc after the tree: insertion and skew behind each clock gate, and enable slack.

Reads the table that flow/clock_report.tcl writes (reports/clock_branches.tsv of the cts and final
steps) and fails when the insertion from a clock gate to any of its leaves exceeds the limit, since
the gate-enable budget is stated against it. Exit 0 within the limit, 1 over it or unreadable.
"""

import argparse
import csv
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="clock_branches.tsv")
    parser.add_argument("--limit-ps", type=float, default=300.0, help="gate-to-leaf insertion limit")
    args = parser.parse_args()

    try:
        rows = read_branches(args.table)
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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
