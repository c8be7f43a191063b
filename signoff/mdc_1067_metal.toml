# Laterite-MDC sign-off configuration, metal-only ECO of the spare revision (CTRL.lock)
include = ["signoff/mdc_1067.limits.toml", "signoff/mdc_common.toml"]
name = "mdc_1067_metal"
design = "$build/g1067_metal/src/design.json"

# The sdc audit of a layout this size runs single-threaded for over an hour, more with other
# runs beside it. The RTL comparison's solver calls have time-outs too: in one whole run their
# answers came back undecided, and the comparison then failed on registers that a run alone
# paired, so the metal revision gets twice the spare revision's time-outs.
patience = 4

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
synth = "$build/g1067_metal/synth/mdc.v"
def = "$build/g1067_metal/metal/metal.def"
gds = "$build/g1067_metal/metal/metal.gds"

# Only metal and via layers may change: the change rewires spare cells.
[frozen]
start = "$build/g1067_spare/final/final.def"
keep = ["base_layers", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO after the base masks: every cell, the clock tree and the pins stay as the spare revision placed them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
