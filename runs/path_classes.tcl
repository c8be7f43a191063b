# Worst setup paths of a layout stage by class, at the slow corner in the
# functional mode
#
# Reads IN_DB, and IN_SPEF where the stage is routed; CLOCK_TREE_BUILT=1
# times propagated clocks. Writes REPORT. The classes follow the plan's
# budget table: the named paths first, then every path by kind.

set stage path_classes
set previous_stage place
set corners {slow}
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow setup.tcl]
unset ::env(SDC_SCAN_FREE)
read_sdc [env_or SDC_FILE constraints/mdc_func.sdc]
if {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""} {
    read_spef -corner slow $::env(IN_SPEF)
} else {
    estimate_parasitics -placement
}

proc registers {pattern} {
    return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
}

set macros [get_cells -filter "ref_name =~ fakeram*"]
set inputs [all_inputs -no_clocks]
set classes [list \
    "lookup into lk_alloc_ok_q and lk_reserved_q" [list -to [registers {u_trk.lk_alloc_ok_q* u_trk.lk_reserved_q*}]] \
    "L1 dirty-way select" [list -to [registers {u_l1.l1_dirty_way*}]] \
    "front-end free slot" [list -to [registers {u_fe.free_slot*}]] \
    "L2 dirty row" [list -to [registers {u_l2.dirty_row*}]] \
    "phy_rd_valid fan-out" [list -from [get_ports phy_rd_valid]] \
    "sch_wr_ready fan-out" [list -from [get_ports sch_wr_ready]] \
    "outputs to the scheduler" [list -to [get_ports -filter "direction == output" sch_*]] \
    "tag stage into s4_victim" [list -to [registers {u_l1.s4_victim*}]] \
    "clock-gate enables" [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"]] \
    "input to register" [list -from $inputs -to [all_registers -data_pins]] \
    "register to output" [list -from [all_registers -clock_pins] -to [all_outputs]] \
    "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    "into macros" [list -to $macros] \
    "out of macros" [list -from $macros]]

set handle [open $::env(REPORT) w]
foreach {name options} $classes {
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    puts $handle "== $name"
    if {![llength $paths]} {
        puts $handle "   no path"
    }
    foreach path $paths {
        set cells [expr {([llength [get_property $path points]] - 2) / 2}]
        puts $handle [format "%9.1f ps  %3d cells  %-50s -> %s" [get_property $path slack] $cells \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
