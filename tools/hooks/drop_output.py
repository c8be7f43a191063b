#!/usr/bin/env python3
"""Copy a flat gate netlist without one output port of the top, and without physical-only cells.

The equivalence check compares the layout's netlist with an RTL reference from which that
port was removed, so the port becomes an internal wire here. Tap, fill and decap cells have
no Liberty view and carry no function.
"""
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAP)\w*\s")


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"\bmodule\s+mdc\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module mdc")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: mdc has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

    lines, skipping = [], False
    for line in text.splitlines(keepends=True):
        if not skipping and PHYSICAL.match(line):
            skipping = True
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        lines.append(line)
    open(target, "w").write("".join(lines))


if __name__ == "__main__":
    main()
