# Fill, supply connections, parasitics and reports of the routed mdc

set stage final
set previous_stage eco
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

filler_placement $fill_cells
global_connect
check_placement

# Every site filled
# The DRC deck wants every row filled, and each n-well reaches a tap only
# through the wells of the cells that abut it along its row.
set row_area 0
foreach row [$block getRows] {
    set site [$row getSite]
    incr row_area [expr {[$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
if {$cell_area != $row_area} {
    error "final: cells cover [expr {100.0 * $cell_area / $row_area}] % of the rows, not all of them"
}

# The database and DEF go out before extraction, which drops the
# router's patches.
write_stage final 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir final.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

report_design_area
report_vt_mix
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > [file join $report_dir final_setup.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > [file join $report_dir final_hold.txt]
source [file join $flow_dir clock_report.tcl]

# Static IR drop estimate
# The kit gives M8 and M9 no resistance, so they take the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] * 1e-3}] -corner slow
    }
}
set_power_activity -global -activity $estimate_activity
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file [file join $report_dir ir_$net.csv]
}
