# Global and detailed routing of mdc

set stage route
set previous_stage cts
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Global routing and repair on its wires
global_route -congestion_report_file [file join $report_dir congestion.rpt]
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]

# Detailed routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Antennas
# The kit's technology LEF carries no antenna rules and the kit has no diode
# cell, so this check has nothing to find; its report is kept as a record.
check_antennas -report_file [file join $report_dir antenna.rpt]

report_vt_mix
write_stage route 1
