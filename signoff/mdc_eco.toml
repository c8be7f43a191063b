# Laterite-MDC sign-off configuration, victim-lock ECO revision
include = ["signoff/mdc.limits.toml", "signoff/mdc_common.toml"]
name = "mdc-eco"
design = "$build/eco_lock/src/design.json"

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
synth = "$build/eco_lock/synth/mdc.v"
def = "$build/lock/lock.def"
gds = "$build/lock/lock.gds"

# Frozen since the base's final layout
[frozen]
start = "$build/final/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_trk.w_way*"]
reason = "the four new way registers join an existing leaf of the tracker's clock gate, which the clock tree comparison counts as changed sinks"

# Disturbance of the ECO: logic cells only, since the frozen check leaves out fill,
# decap and tap cells
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
