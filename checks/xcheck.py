#!/usr/bin/env python3
"""Verdict of the four-state reset check from its simulation log."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def judge(log):
    try:
        lines = Path(log).read_text().splitlines()
    except OSError as error:
        print(f"FAIL could not run: simulation log: {error}")
        return 1

    outputs = []
    unknown = defaultdict(list)
    data = []
    checked = {}
    verdict = None
    for line in lines:
        if not line.startswith("XCHECK"):
            continue
        if match := re.fullmatch(r"XCHECK output (\w+)", line):
            outputs.append(match.group(1))
        elif match := re.fullmatch(r"XCHECK unknown (\w+) = [01xz] at ([\d.]+) ns", line):
            unknown[match.group(1)].append(match.group(2))
        elif match := re.fullmatch(r"XCHECK data (\w+) unknown at the end", line):
            data.append(match.group(1))
        elif match := re.fullmatch(r"XCHECK checked (\w+) in (\d+) cycles", line):
            checked[match.group(1)] = int(match.group(2))
        elif line in ("XCHECK PASS", "XCHECK FAIL"):
            verdict = line.split()[1]
        else:
            print(f"FAIL could not run: cannot read '{line}'")
            return 1

    if not outputs or sorted(checked) != sorted(outputs) or verdict is None:
        print(f"FAIL could not run: {log} has no complete run of the check")
        return 1
    stray = sorted(set(unknown) - set(outputs))
    if stray:
        print(f"FAIL could not run: unknown samples of unlisted outputs {', '.join(stray)}")
        return 1

    failed = False
    for name in outputs:
        if unknown[name]:
            failed = True
            print(f"FAIL {name}: unknown in {len(unknown[name])} of {checked[name]} cycles after reset, "
                  f"first at {unknown[name][0]} ns")
        elif checked[name] == 0:
            failed = True
            print(f"FAIL {name}: never sampled")
        else:
            print(f"PASS {name}: known in all {checked[name]} cycles after reset")
    if data:
        print(f"note: data outputs still unknown at the end, not judged: {', '.join(data)}")

    if any(unknown.values()) != (verdict == "FAIL"):
        print(f"FAIL could not run: the log's verdict {verdict} disagrees with its samples")
        return 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    return judge(parser.parse_args().log)


if __name__ == "__main__":
    sys.exit(main())
