# Clock tree of mdc and timing repair behind it

set stage cts
set previous_stage place
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit's estimate for clock wires is far above M5's, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder would give the 20 macros a tree of their own and clock
# them well before the flops. They leave the clock nets here and get a
# buffer each once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# Tree
# Leaves take 20 sinks at most, so that the ECO's flops find room on the
# leaves of the tag stage.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew
report_cts -out_file [file join $report_dir cts.txt]

proc leaf_drivers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set below [leaf_drivers [[$inst findITerm Y] getNet]]
        set leaves [concat $leaves [expr {[llength $below] ? $below : [list $inst]}]]
    }
    return $leaves
}

# Each SRAM clock pin has a buffer of its own, a sibling of the nearest leaf
# buffer of its branch. Hung on a leaf itself, its 25 fF made that leaf's
# slew 390 ps and clocked the macro 200 ps after the flops.
set db [ord::get_db]
set buffer_master [$db findMaster $macro_clock_buffer]
foreach pair $macro_clocks {
    lassign $pair inst net
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set nearest_distance ""
    foreach leaf [leaf_drivers $net] {
        set location [$leaf getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set parent [expr {$nearest eq "" ? $net : [[$nearest findITerm A] getNet]}]

    set name [string map {. _ / _} [$inst getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set buffered [odb::dbNet_create $block clknet_macro_$name]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $buffered
    [$inst findITerm clk] connect $buffered

    # The buffer starts in the channel past the pin-side halo, and is
    # legalized with the rest.
    set step [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $step * round($macro_clock_buffer_offset * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Timing repair against the built tree
# The constraints are read again, so that the port delays count from the
# tree's mean arrival.
set ::clock_tree_built 1
read_sdc [env_or SDC_FILE constraints/mdc_func.sdc]
estimate_parasitics -placement
report_clock_skew
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Reset synchronizers in scan shift
# Shift mode times the reset ports against their clocks, and the removal
# checks at the synchronizers' asynchronous pins lie outside the functional
# constraints that the repair reads. cfg_rst_n reached them 21 ps early at
# sign-off, so a delay cell goes in front of the pins on each driven net.
set reset_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^([A-Za-z0-9]+)_ASAP7} [[$inst getMaster] getName] -> base] || $base ni $scan_exempt} {
        continue
    }
    foreach pin {SETN RESETN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict lappend reset_nets [$net getName] "[$inst getName]/$pin"
    }
}
set index 0
dict for {net pins} $reset_nets {
    insert_buffer -buffer_cell $reset_delay_cell -load_pins [get_pins $pins] \
        -buffer_name reset_delay_$index -net_name reset_delay_net_$index
    incr index
}
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_vt_mix
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > [file join $report_dir cts_setup.txt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > [file join $report_dir cts_hold.txt]

write_stage cts 1
source [file join $flow_dir clock_report.tcl]
