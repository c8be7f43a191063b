#!/usr/bin/env python3
"""Time the L1 tag stage: from the tag macros' clock pins to the registers that their read data reaches.

The stage must fit in 800 ps at the slow corner, counted from the clock at the macro to the
register's setup time (clock uncertainty is outside the budget). The design is read as a DEF
(placed or later, with wires estimated from placement or read from a SPEF file) or as a
gate netlist (no wires).
Exit status: 0 within budget, 1 over budget, 2 the check could not run.
"""
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

TAG_MASTER = "fakeram7_64x28"
TAG_INSTANCES = r"^u_l1[./]u_tag\d+[./]u_ram$"


def kit_views():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    libs = os.environ.get("LIB_FILES", "").split()
    lefs = os.environ.get("LEF_FILES", "").split()
    if not libs:
        for vt in ("LVT", "RVT", "SLVT"):
            for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
                found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
                libs += found[:1]
        libs += [f"{platform}/lib/NLDM/{name}.lib" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", TAG_MASTER)]
    if not lefs:
        lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
        lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
        lefs += [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", TAG_MASTER)]
    return platform, libs, lefs


def script(args, platform, libs, lefs):
    lines = [f"read_lef {{{lef}}}" for lef in lefs]
    lines += [f"read_liberty {{{lib}}}" for lib in libs]
    if args.layout.endswith(".def"):
        lines.append(f"read_def {{{args.layout}}}")
    else:
        lines += [f"read_verilog {{{args.layout}}}", "link_design mdc"]
    if args.propagated:
        lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {{{args.sdc}}}")
    if args.spef:
        lines.append(f"read_spef {{{args.spef}}}")
    elif args.layout.endswith(".def"):
        lines += [f"source {{{platform}/setRC.tcl}}", "estimate_parasitics -placement"]
    lines.append(f"""
set tags {{}}
foreach cell [get_cells -hierarchical -filter "ref_name == {TAG_MASTER}" *] {{
    if {{[regexp {{{TAG_INSTANCES}}} [get_full_name $cell]]}} {{ lappend tags $cell }}
}}
puts "TAG_MACROS [llength $tags]"
if {{![llength $tags]}} {{ exit 0 }}
set clocks [get_pins -of_objects $tags -filter "direction == input && name == clk"]
# Clock arrivals at the macros' pins after the tree, in the library's time unit (ps), read
# before the path search, since a later query would free its paths. Ideal clocks arrive at 0.
set clock_arrival [dict create]
foreach pin $clocks {{
    dict set clock_arrival [get_full_name $pin] {"[get_property $pin arrival_max_rise]" if args.propagated else 0}
}}
set ends [find_timing_paths -from $clocks -to [all_registers -data_pins] -path_delay max \\
    -group_path_count {args.paths} -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {{
    set start [[$end path] start_path]
    # The stage counts from the clock's arrival at the macro's own clock pin, so that the
    # tree's insertion delay stays out of it.
    regsub {{/[^/]*$}} [get_full_name [$start pin]] {{/clk}} clock_name
    set read [expr {{[$end data_arrival_time] - [dict get $clock_arrival $clock_name] * 1e-12}}]
    puts [format "TAG_PATH %.1f %.1f %s %s" [expr {{($read + [$end margin]) * 1e12}}] [expr {{[$end margin] * 1e12}}] \\
        [get_full_name [$start pin]] [get_full_name [$end pin]]]
}}
""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF or gate netlist of mdc")
    parser.add_argument("--sdc", default="constraints/mdc_func.sdc")
    parser.add_argument("--budget-ps", type=float, default=800.0)
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints to list")
    parser.add_argument("--propagated", action="store_true", help="the layout has a clock tree")
    parser.add_argument("--spef", help="extracted parasitics, in place of the placement estimate")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        print(f"tag stage: no such file {args.layout}")
        return 2
    platform, libs, lefs = kit_views()
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script(args, platform, libs, lefs))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"tag stage: the timer did not run: {error}")
        return 2
    finally:
        os.unlink(handle.name)

    macros = re.search(r"^TAG_MACROS (\d+)", run.stdout, re.M)
    paths = [(float(total), float(setup), start, end)
             for total, setup, start, end in re.findall(r"^TAG_PATH (\S+) (\S+) (\S+) (\S+)", run.stdout, re.M)]
    if run.returncode or not macros:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        print(f"tag stage: the timer failed (exit {run.returncode})")
        return 2
    if int(macros.group(1)) == 0:
        print(f"tag stage: no {TAG_MASTER} instance matches {TAG_INSTANCES}")
        return 2
    if not paths:
        print("tag stage: no timed path from the tag macros to a register")
        return 2

    print(f"tag stage: {macros.group(1)} tag macros, worst endpoints (ps, setup included):")
    for total, setup, start, end in sorted(paths, reverse=True):
        print(f"  {total:7.1f}  (setup {setup:5.1f})  {start} -> {end}")
    worst = max(paths)[0]
    print(f"FIGURE tag_stage_ps {worst:.1f}")
    if worst > args.budget_ps:
        print(f"tag stage: FAIL, {worst:.1f} ps over the {args.budget_ps:g} ps budget")
        return 1
    print(f"tag stage: PASS, {worst:.1f} ps within {args.budget_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
