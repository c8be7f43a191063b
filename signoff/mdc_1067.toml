# Laterite-MDC sign-off configuration, speed grade 1067
include = ["signoff/mdc_1067.limits.toml", "signoff/mdc_common.toml"]
name = "mdc_1067"
design = "$build/g1067/src/design.json"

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

[files]
synth = "$build/g1067/synth/mdc.v"
def = "$build/g1067/final/final.def"
gds = "$build/g1067/final/final.gds"

# The grade takes release 1.0's place in the SoC
[frozen]
start = "$build/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0's block in the same SoC floorplan, so its outline and every pin stay where the base put them"
