#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own sources."""

import json
import sys


def main():
    folder = sys.argv[1].rstrip("/")
    path = folder + "/design.json"
    design = json.load(open(path))

    def moved(names):
        return [folder + "/" + name for name in names]

    design["files"] = moved(design["files"])
    design["macros"] = moved(design["macros"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"]["inc"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
