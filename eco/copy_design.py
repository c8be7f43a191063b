#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own sources."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the patched copy, with its design.json")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and synthesis target, for a speed grade")
    parser.add_argument("--sdc", help="the functional constraints of a speed grade")
    args = parser.parse_args()

    folder = args.folder.rstrip("/")
    path = folder + "/design.json"
    design = json.load(open(path))

    def moved(names):
        return [folder + "/" + name for name in names]

    design["files"] = moved(design["files"])
    design["macros"] = moved(design["macros"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"]["inc"])

    # Speed grade
    for setting in args.period:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            parser.error("design.json has no single clock on port %s" % port)
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = [args.sdc]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
