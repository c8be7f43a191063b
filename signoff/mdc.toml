# Laterite-MDC sign-off configuration
include = ["signoff/mdc.limits.toml", "signoff/mdc_common.toml"]
design = "$build/base_src/design.json"

# The build folder can be moved with -D build=FOLDER
[vars]
build = "build"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdc_shift.sdc"]

[files]
synth = "$build/synth/mdc.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"

