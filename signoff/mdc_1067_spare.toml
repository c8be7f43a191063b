# Laterite-MDC sign-off configuration, speed grade 1067 with spare cells
include = ["signoff/mdc_1067.limits.toml", "signoff/mdc_common.toml"]
name = "mdc_1067_spare"
design = "$build/g1067/src/design.json"

# The sdc audit of a layout this size runs single-threaded for over an hour, more with other
# runs beside it.
patience = 2

# The build folder can be moved with -D build=FOLDER
[vars]
build = "build"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdc_1067_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_1067_shift.sdc"]

# The spare revision is the grade's netlist with spare cells added at placement.
[files]
synth = "$build/g1067/synth/mdc.v"
def = "$build/g1067_spare/final/final.def"
gds = "$build/g1067_spare/final/final.gds"

[frozen]
start = "$build/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare revision replaces release 1.0's block in the same SoC floorplan, so its outline and every pin stay where the base put them"
