# Power grid of mdc

set stage pdn
set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that
# carries nothing else. The block is fed over its M9 straps. Each layer joins
# the next one up, because a stack through a layer leaves a landing pad as
# wide as the strap above, and the deck limits M6 and M7 to 640 nm.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$mesh_m8
add_pdn_stripe -grid core -layer M9 {*}$mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default cut arrays break the V6, V7 and V8 spacing rules, hence
# the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_upper
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_upper
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_upper

# Macro grids
# M5 straps over every macro pick up its M4 supply pins. They start 1 um
# in from either edge, so that none lies over the pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [join $macro_masters |]
add_pdn_stripe -grid macros -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report [file join $report_dir pdn_failed_vias.txt]

# Every supply pin on the grid
check_power_grid -net VDD -error_file [file join $report_dir pdn_vdd.txt]
check_power_grid -net VSS -error_file [file join $report_dir pdn_vss.txt]

write_stage pdn
