#!/usr/bin/env python3
"""Copy a flat gate netlist without one output port of the top, and without physical-only cells.

The equivalence check compares the layout's netlist with an RTL reference from which that
port was removed, so the port becomes an internal wire here. Tap, fill and decap cells have
no Liberty view and carry no function.

With --rename LIST --names NETLIST, each instance of LIST (lines of instance and RTL
register, tab-separated) takes the name that NETLIST, the synthesized netlist, gives that
register (the RTL name followed by '$' and the register kind), so that the checker's
search finds its partner by name. The instance and the synthesized name must each be
found exactly once.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAP)\w*\s")
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def synthesized_names(path, registers):
    """The synthesized instance name of each RTL register."""
    found = {register: [] for register in registers}
    for match in INSTANCE.finditer(open(path).read()):
        name = plain(match.group(1))
        base = name.split("$", 1)[0]
        if base in found:
            found[base].append(name)
    names = {}
    for register, matches in found.items():
        if len(matches) != 1:
            sys.exit(f"{path}: {len(matches)} instances of register {register}, expected 1")
        names[register] = matches[0]
    return names


def rename(text, pairs, names):
    for instance, register in pairs:
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(escaped(instance))}(\s*\()", re.M)
        new = escaped(names[register]).replace("\\", "\\\\")
        text, count = pattern.subn(rf"\g<1>{new} \g<2>", text)
        if count != 1:
            sys.exit(f"netlist: {count} instances named {instance}, expected 1")
        print(f"drop_output: {instance} named {names[register]} for the check")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("port")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--rename", help="list of instance and RTL register, tab-separated")
    parser.add_argument("--names", help="synthesized netlist that names the registers")
    args = parser.parse_args()
    if bool(args.rename) != bool(args.names):
        sys.exit("--rename and --names go together")

    port, source = args.port, args.source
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

    if args.rename:
        pairs = []
        for line in open(args.rename):
            if line.strip() and not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"{args.rename}: not an instance and a register: {line!r}")
                pairs.append(fields)
        if not pairs:
            sys.exit(f"{args.rename}: no instance listed")
        text = rename(text, pairs, synthesized_names(args.names, [register for _, register in pairs]))

    lines, skipping = [], False
    for line in text.splitlines(keepends=True):
        if not skipping and PHYSICAL.match(line):
            skipping = True
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        lines.append(line)
    open(args.target, "w").write("".join(lines))


if __name__ == "__main__":
    main()
