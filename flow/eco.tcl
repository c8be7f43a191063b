# Timing repair of the routed mdc against its extracted wires
#
# The repairs after global routing work from estimated wires, and the few
# paths that they leave short, or that their hold buffers made short, are
# mended here with the extracted ones. Only nets whose pins changed or moved
# lose their wires and are routed again.

set stage eco
set previous_stage route
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir route.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins and places of every net before the repair
proc net_shapes {} {
    global block
    set shapes [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set before [net_shapes]

# Repair
source [file join [file dirname [info script]] tag_stage.tcl]
if {$tag_stage_budget ne ""} {
    speed_up_tag_stage $tag_stage_budget $tag_stage_margin_routed 4
}
global_route -start_incremental
# A revision's settings may give the setup repair a margin, where this
# session, with both corners loaded, counts the port budgets from an earlier
# mean clock arrival than sign-off does.
set setup_options {}
if {[info exists routed_setup_margin]} {
    lappend setup_options -setup_margin $routed_setup_margin
}
repair_timing -setup -skip_last_gasp {*}$setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Nets to route again
set rerouted 0
dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

report_vt_mix
write_stage eco 1
