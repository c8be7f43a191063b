# Metal-only ECO on the spare revision's final database: CTRL.lock and the ID
#
# Beside the inputs of every layout stage, it reads METAL_NETS (the nets that
# eco/find_metal_nets.py found by function), IN_SPEF (the spare revision's
# extracted wires), LOCK_REGISTER, the RTL name of the register that holds
# CTRL.lock, and STAGE_REGISTER, the RTL name of the register that carries the
# bit into the tracker (empty where the RTL has none). It lists the spare flops
# that stand for those registers in reports/spare_registers.tsv.

set stage metal
set previous_stage final
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(METAL_NETS)
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach corner $corners {
    read_spef -corner $corner $::env(IN_SPEF)
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

# Cells and places at the start, which the ECO must keep
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_worst_slack -max
report_worst_slack -min

# Free spares by function
# A spare's name gives its cluster and function: spare_CLUSTER_FUNCTION_N.
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[a-z0-9]+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster function]} {
        dict lappend free $function $inst
    }
}
foreach function {dff nand2 nor2 inv ao22 buf} {
    if {![dict exists $free $function]} {
        error "metal: the layout has no spare $function"
    }
}
set used {}
set new_count 0

# The nearest free spare of a function to a point. With fast set, the nearest
# fast-flavour spare of the function is taken where the plan has one left.
proc take_spare {function point {fast 0}} {
    global free used
    lassign $point x y
    set candidates [dict get $free $function]
    if {$fast} {
        set quick [lsearch -all -inline -glob [lmap inst $candidates {
            list $inst [[$inst getMaster] getName]
        }] {* *_SL}]
        if {[llength $quick]} {
            set candidates [lmap pair $quick {lindex $pair 0}]
        }
    }
    set best ""
    foreach inst $candidates {
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no free spare $function left"
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    $best setDoNotTouch 0
    lappend used $best
    return $best
}

proc cluster_of {inst} {
    regexp {^(spare_[a-z0-9]+)_} [$inst getName] -> cluster
    return $cluster
}

# The cluster's tie-low net. The tie-high cell has no net in the spare
# revision, so joining it would bring a cell into the netlist that was not
# there: the sign-off counted the first metal revision's three tie-high cells
# as added. A gate's input that must be 1 is therefore joined to its partner
# input's net instead (an AO22 with A1 = A2 is A1 | B1 & B2), and a 1 here is
# an error.
proc tie {inst value} {
    if {$value} {
        error "metal: [$inst getName] asks for a tie-high net; join the partner input instead"
    }
    return [find_net [cluster_of $inst]_low]
}

# Rewire a spare: each named input leaves the tie net for the given net, a
# value 0 or 1 takes the cluster's tie, and the output drives a new net.
proc rewire {inst inputs} {
    global block new_count
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set kept [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $kept
        }
        if {$source eq "0" || $source eq "1"} {
            set source [tie $inst $source]
        }
        set kept [$source isDoNotTouch]
        $source setDoNotTouch 0
        $iterm connect $source
        $source setDoNotTouch $kept
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            incr new_count
            set out [odb::dbNet_create $block metal_net_$new_count]
            $iterm connect $out
            return $out
        }
    }
    return [[$inst findITerm QN] getNet]
}

proc pins_of {function} {
    return [dict get {nand2 {A B} nor2 {A B} inv {A} buf {A} ao22 {A1 A2 B1 B2} xor2 {A B}} $function]
}

# One spare gate near a point: gate FUNCTION POINT INPUT... A function named
# fast:FUNCTION takes a fast-flavour spare where one is left.
proc gate {function point args} {
    set fast [regsub {^fast:} $function {} function]
    set inst [take_spare $function $point $fast]
    set inputs {}
    foreach pin [pins_of $function] source $args {
        lappend inputs $pin $source
    }
    set out [rewire $inst $inputs]
    set names [lmap source $args {expr {$source in {0 1} ? $source : [$source getName]}}]
    puts [format "metal: %s (%s) -> %s" [$inst getName] [join $names ", "] [$out getName]]
    return $out
}

# A found net that is high when its function is true, with a spare inverter
# where the netlist carries the complement
proc high {label point} {
    global metal_net metal_polarity
    if {$metal_net($label) eq ""} {
        error "metal: no net carries $label"
    }
    set net [find_net $metal_net($label)]
    if {$metal_polarity($label)} {
        return $net
    }
    return [gate inv $point $net]
}

# The complement of a found net; an inverter made for it serves every join.
proc low {label point} {
    global metal_net metal_polarity inverted
    if {$metal_net($label) eq ""} {
        error "metal: no net carries $label"
    }
    set net [find_net $metal_net($label)]
    if {!$metal_polarity($label)} {
        return $net
    }
    if {![info exists inverted($label)]} {
        set inverted($label) [gate inv $point $net]
    }
    return $inverted($label)
}

# A register's D input moves to a new net; returns the net that it had
proc take_data {inst net} {
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# Pins of every net before the change; the router routes those that change
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set before [net_pins]
global_route -start_incremental

# ---------------------------------------------------------------------
# CTRL.lock in the register port
# A spare flop beside the access registers holds the bit. Its D is the
# register's next state, reset | (write ? wdata[4] : lock), built from the
# complements that the netlist has: reset | !(write ? !wdata[4] : !lock).

set hold_4 [find_inst $metal_register(hold_4)]
set at_reg [centre [find_inst $metal_register(wdata_4)]]
set lock_flop [take_spare dff $at_reg]
set lock_n [[$lock_flop findITerm QN] getNet]
set write [high write_ctrl $at_reg]
set write_n [low write_ctrl $at_reg]
set wdata_n [low wdata_4 $at_reg]
set kept_n [gate ao22 $at_reg $write $wdata_n $write_n $lock_n]
set reset_n [low reset $at_reg]
set lock_next [gate nand2 $at_reg $kept_n $reset_n]
rewire $lock_flop [list D $lock_next]
puts "metal: CTRL.lock in [$lock_flop getName]"
set spare_registers [list [list [$lock_flop getName] $::env(LOCK_REGISTER)]]

# Read-back: bit 4 of the read data is lock when CTRL is read
set lock [gate inv $at_reg $lock_n]
set read_ctrl [gate nor2 $at_reg [low access $at_reg] [low is_ctrl $at_reg]]
set hold_4_old [[$hold_4 findITerm D] getNet]
set hold_4_new [gate ao22 [centre $hold_4] $hold_4_old $hold_4_old $read_ctrl $lock]
take_data $hold_4 $hold_4_new

# ID: bit 0 goes to 0 and bit 1 to 1 when ID is read
set hold_0 [find_inst $metal_register(hold_0)]
set hold_1 [find_inst $metal_register(hold_1)]
set read_id [gate nor2 [centre $hold_0] [low access [centre $hold_0]] [low is_id [centre $hold_0]]]
set read_id_n [gate inv [centre $hold_0] $read_id]
set hold_0_old [[$hold_0 findITerm D] getNet]
take_data $hold_0 [gate ao22 [centre $hold_0] $hold_0_old $read_id_n 0 0]
set hold_1_old [[$hold_1 findITerm D] getNet]
take_data $hold_1 [gate ao22 [centre $hold_1] $hold_1_old $hold_1_old $read_id $read_id]

# ---------------------------------------------------------------------
# The set stall in the tracker
# The allocation keeps its term and loses it while the looked-up set has a
# line in the writeback buffer and the bit is 0:
# alloc & (lock | !(match_0 | match_1)).
#
# The allocation's term is the last and slowest logic of the lookup. Where the
# register's D net is driven by an AND cell, the stall joins in front of the
# AND input with the most setup slack, which gives the same function, rather
# than behind the AND. The two gates of the join are taken first, from the
# fast-flavour spares nearest the join, before the gates of the set match,
# which arrive earlier.

set alloc [find_inst $metal_register(alloc)]
set at_alloc [centre $alloc]
set alloc_d [[$alloc findITerm D] getNet]
set join_iterm [$alloc findITerm D]
set driver ""
foreach iterm [$alloc_d getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver ne "" && [regexp {^AND[2-5]x} [[$driver getMaster] getName]]} {
    set best_slack ""
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        puts [format "metal: %s/%s setup slack %.2f ps" [$driver getName] [[$iterm getMTerm] getName] $slack]
        if {$best_slack eq "" || $slack > $best_slack} {
            set best_slack $slack
            set join_iterm $iterm
        }
    }
}
set join_inst [$join_iterm getInst]
set at_join [centre $join_inst]
set join_name "[$join_inst getName]/[[$join_iterm getMTerm] getName]"
set term [$join_iterm getNet]
puts "metal: the set stall joins at $join_name"
set join_nand [take_spare nand2 $at_join 1]
set join_inv [take_spare inv $at_join 1]

set stage_name [env_or STAGE_REGISTER ""]
if {$stage_name ne ""} {
    # A second spare flop beside the allocation register takes the bit a
    # cycle later, so that only a short wire joins the lookup.
    set stage_flop [take_spare dff $at_alloc]
    rewire $stage_flop [list D $lock]
    set lock_here [gate inv $at_alloc [[$stage_flop findITerm QN] getNet]]
    puts "metal: $stage_name in [$stage_flop getName]"
    lappend spare_registers [list [$stage_flop getName] $stage_name]
} else {
    set lock_here $lock
}
# No net carries an entry's set match alone, so each is its set compare
# and valid bit through a NAND2.
set mismatch {}
foreach entry {0 1} {
    lappend mismatch [gate nand2 $at_alloc [high compare_$entry $at_alloc] [high valid_$entry $at_alloc]]
}
set no_match [gate ao22 $at_join {*}$mismatch $lock_here $lock_here]
set term_n [rewire $join_nand [list A $term B $no_match]]
puts [format "metal: %s (%s, %s) -> %s" [$join_nand getName] [$term getName] [$no_match getName] [$term_n getName]]
set term_new [rewire $join_inv [list A $term_n]]
puts [format "metal: %s (%s) -> %s" [$join_inv getName] [$term_n getName] [$term_new getName]]
set kept [$term isDoNotTouch]
$term setDoNotTouch 0
$join_iterm disconnect
$join_iterm connect $term_new
$term setDoNotTouch $kept

# ---------------------------------------------------------------------
# Routing of the changed nets only

proc route_changes {before tag} {
    global block signal_layers report_dir
    set rerouted {}
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    puts "metal: [llength $rerouted] nets routed again ($tag)"
    global_route -end_incremental -congestion_report_file [file join $report_dir congestion_$tag.rpt]
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc [file join $report_dir drc_$tag.rpt] \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    return $rerouted
}

set rerouted [route_changes $before changed]
set handle [open [file join $report_dir rerouted_nets.txt] w]
puts $handle [join $rerouted \n]
close $handle

# ---------------------------------------------------------------------
# The start's cells, unchanged

set added 0
set removed 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
dict for {name record} $start_cells {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set report [open [file join $report_dir cells.txt] w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "spares_used [llength $used]"
puts $report "nets_rerouted [llength $rerouted]"
close $report
set report [open [file join $report_dir spare_registers.tsv] w]
foreach pair $spare_registers {
    puts $report [join $pair \t]
}
close $report
set report [open [file join $report_dir spares_used.txt] w]
puts $report [join [lmap inst $used {$inst getName}] \n]
close $report
puts "metal: cells added $added, removed $removed, moved $moved, resized $resized; [llength $used] spares used"
if {$added || $removed || $moved || $resized} {
    error "metal: the ECO changed the base layers"
}

write_stage metal 1

# Parasitics and reports of the metal revision
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir metal.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > [file join $report_dir metal_setup.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > [file join $report_dir metal_hold.txt]
set changed_ends [get_pins -of_objects [get_cells [concat [list [$alloc getName] [$hold_0 getName] [$hold_1 getName] \
    [$hold_4 getName] [$join_inst getName]] [lmap inst $used {$inst getName}]]] -filter "direction == input"]
report_checks -to $changed_ends -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    > [file join $report_dir metal_changed_setup.txt]
report_checks -to $changed_ends -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    > [file join $report_dir metal_changed_hold.txt]
source [file join $flow_dir clock_report.tcl]
