# Placement of mdc: gate bank, global placement, scan chains, repair and legalization

set stage place
set previous_stage scan
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Gate bank and global placement
# A revision that forks from another's global placement reads that database,
# with the gate bank and every cell already placed.
if {[env_or GLOBAL_PLACEMENT_FORKED 0] == 0} {
    source [file join $flow_dir global_place.tcl]
    write_db [file join $out_dir global_place.odb]
}

# Spare cells, where the revision's settings plan them
if {[info exists spare_cluster]} {
    source [file join $flow_dir spares.tcl]
}

# The tag stage's partial blockage has steered the placer, and goes before
# legalization, which would take the taps under it for misplaced.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Scan chains
source [file join $flow_dir stitch.tcl]

# Port buffers, the scan enable tree, electrical and timing repair
# Setup is repaired here with ideal clocks, so that the placed figure is one
# that the tree and its repair start from.
buffer_ports
if {$keep_port_nets} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
            $net setDoNotTouch 1
        }
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
source [file join $flow_dir tag_stage.tcl]
if {$tag_stage_budget ne ""} {
    speed_up_tag_stage $tag_stage_budget $tag_stage_margin 4
}
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_vt_mix
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > [file join $report_dir place_setup.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir place_electrical.txt]

write_stage place 1
