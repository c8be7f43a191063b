# Victim-lock ECO on the signed-off base database
#
# Beside the inputs of every layout stage, it reads ECO_NETS (the base nets
# that eco/find_nets.py found by function), IN_SPEF (the base's extracted
# wires) and CHAINS_IN (the base's scan order).

set stage lock
set previous_stage final
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_NETS)
set db [ord::get_db]

# Hold repair pads only the paths that fail, so that the base's paths, which
# meet hold, get no buffers. Setup repair keeps a margin on the paths that the
# change touched: on the mended RTL the lookup into lk_alloc_ok_q came out of
# an unmargined repair at +0.7 ps by the flow's own extraction, closer than
# the sign-off's timing can be trusted to agree.
set eco_hold_margin 2
set eco_setup_margin 15

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach corner $corners {
    read_spef -corner $corner $::env(IN_SPEF)
}

proc find_register {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "^${pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "lock: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "lock: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "lock: no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells and nets
# Every new object is named eco_lock_*, but the four registers, which take
# the RTL's names.
set new_cells {}
set new_count 0

proc new_net {} {
    global block new_count
    incr new_count
    return [odb::dbNet_create $block "eco_lock_net_$new_count"]
}

proc new_cell {master inputs {name ""}} {
    global block db new_cells new_count
    incr new_count
    if {$name eq ""} {
        set name "eco_lock_$new_count"
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "lock: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    return $inst
}

proc gate {master args} {
    set pins {A B C D E}
    if {[string match AO22* $master]} {
        set pins {A1 A2 B1 B2}
    }
    set inputs {}
    foreach net $args pin [lrange $pins 0 [expr {[llength $args] - 1}]] {
        lappend inputs $pin $net
    }
    set inst [new_cell ${master}_ASAP7_75t_R $inputs]
    set out [new_net]
    [$inst findITerm Y] connect $out
    return $out
}

proc invert {net} {
    return [gate INVx1 $net]
}

# A net that is high when the given net is at the given value
proc high_when {net value} {
    if {$value} {
        return $net
    }
    return [invert $net]
}

proc and_tree {nets} {
    while {[llength $nets] > 1} {
        set next {}
        for {set i 0} {$i < [llength $nets]} {incr i 5} {
            set group [lrange $nets $i [expr {$i + 4}]]
            switch [llength $group] {
                1 { lappend next [lindex $group 0] }
                2 { lappend next [gate AND2x2 {*}$group] }
                3 { lappend next [gate AND3x1 {*}$group] }
                4 { lappend next [gate AND4x1 {*}$group] }
                5 { lappend next [gate AND5x1 {*}$group] }
            }
        }
        set nets $next
    }
    return [lindex $nets 0]
}

set base_masters [dict create]
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min

set valid_regs {}
set line_regs {}
for {set entry 0} {$entry < 2} {incr entry} {
    lappend valid_regs [find_register "u_trk\\.w_valid\\\\\\\[$entry\\\\\\\]\\\$\\S*"]
    set bits {}
    for {set bit 0} {$bit < 27} {incr bit} {
        lappend bits [find_register "u_trk\\.w_line\\\\\\\[$entry\\\\\\\]\\\\\\\[$bit\\\\\\\]\\\$\\S*"]
    }
    lappend line_regs $bits
}
set way_source {}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend way_source [find_register "u_trk\\.t_way\\\\\\\[$bit\\\\\\\]\\\$\\S*"]
}
set reserved_regs {}
for {set way 0} {$way < 4} {incr way} {
    lappend reserved_regs [find_register "u_trk\\.lk_reserved_q\\\\\\\[$way\\\\\\\]\\\$\\S*"]
}

# Pins of every net before the change; the router reroutes those that change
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
global_route -start_incremental

# ---------------------------------------------------------------------
# Logic

# Way of each writeback-buffer entry: two scan flops an entry, loaded from
# the fill's way with the enable that loads the entry's line
set way_true {}
foreach reg $way_source {
    lappend way_true [invert [pin_net $reg QN]]
}
set way_regs {}
set way_q {}
set way_qn {}
for {set entry 0} {$entry < 2} {incr entry} {
    set enable [high_when [find_net $eco_capture_net($entry)] $eco_capture_value($entry)]
    set hold [invert $enable]
    set regs {}
    set q {}
    set qn {}
    for {set bit 0} {$bit < 2} {incr bit} {
        set reg [new_cell SDFHx1_ASAP7_75t_R {} "u_trk.w_way\\\[$entry\\\]\\\[$bit\\\]\$_DFFE_PP_"]
        set stored [new_net]
        [$reg findITerm QN] connect $stored
        set out [invert $stored]
        set data [gate AO22x1 $enable [lindex $way_true $bit] $hold $out]
        [$reg findITerm D] connect $data
        lappend regs $reg
        lappend q $out
        lappend qn $stored
    }
    lappend way_regs $regs
    lappend way_q $q
    lappend way_qn $qn
}

# Whole-line match of each entry: its set match, found in the base, and
# the 21 tag bits compared with the looked-up line
set reset_off [high_when [find_net $eco_reset_net] [expr {1 - $eco_reset_value}]]
set set_match {}
set line_match {}
for {set entry 0} {$entry < 2} {incr entry} {
    set match [high_when [find_net $eco_match_net($entry)] $eco_match_value($entry)]
    lappend set_match $match
    set terms [list $match]
    for {set bit 6} {$bit < 27} {incr bit} {
        set stored [pin_net [lindex $line_regs $entry $bit] QN]
        set lookup [find_net $eco_line_net($bit)]
        # the register's output is inverted, so XOR gives equality when the
        # looked-up bit's net carries it true
        if {$eco_line_inverted($bit)} {
            lappend terms [gate XNOR2x1 $stored $lookup]
        } else {
            lappend terms [gate XOR2x1 $stored $lookup]
        }
    }
    lappend line_match [and_tree $terms]
}

# The allocation loses the set match and keeps the line match
for {set entry 0} {$entry < 2} {incr entry} {
    set replacement [high_when [lindex $line_match $entry] $eco_match_value($entry)]
    foreach load $eco_match_loads($entry) {
        lassign $load name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "lock: no cell $name"
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $replacement
    }
}

# Locked ways join the reserved mask
set locks {}
for {set way 0} {$way < 4} {incr way} {
    set terms {}
    for {set entry 0} {$entry < 2} {incr entry} {
        set high [expr {($way >> 1) & 1 ? [lindex $way_q $entry 1] : [lindex $way_qn $entry 1]}]
        set low [expr {$way & 1 ? [lindex $way_q $entry 0] : [lindex $way_qn $entry 0]}]
        lappend terms [gate AND3x1 [lindex $set_match $entry] $high $low]
    }
    set lock [gate AND2x2 [gate OR2x2 {*}$terms] $reset_off]
    set reg [lindex $reserved_regs $way]
    set data [gate OR2x2 [pin_net $reg D] $lock]
    set iterm [$reg findITerm D]
    $iterm disconnect
    $iterm connect $data
}
puts "lock: [llength $new_cells] cells added"

# ---------------------------------------------------------------------
# Clock leaf and scan chain of the new registers

# Leaves behind the tracker's clock gate, found from the gate's output down
set gate_inst [find_register {u_clk\.u_gate_trk\.u_cell}]
proc leaves_below {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            set leaves [concat $leaves [leaves_below [[$inst getFirstOutput] getNet]]]
        } else {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}
set leaves [leaves_below [pin_net $gate_inst GCLK]]

# Place of the new registers: beside the registers that feed them
set sources {}
foreach reg [concat $way_source [lindex $line_regs 0 0] [lindex $line_regs 1 0] $reserved_regs] {
    lappend sources [centre $reg]
}
set target_x 0
set target_y 0
foreach point $sources {
    set target_x [expr {$target_x + [lindex $point 0]}]
    set target_y [expr {$target_y + [lindex $point 1]}]
}
set target_x [expr {$target_x / [llength $sources]}]
set target_y [expr {$target_y / [llength $sources]}]

# Of the leaves within 30 um, the one with the fewest sinks, then the most
# hold slack at those sinks
set reach [expr {30 * $dbu}]
set choices {}
foreach leaf $leaves {
    set count 0
    set near 0
    set hold_slack 1e9
    foreach iterm [$leaf getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        incr count
        lassign [centre $inst] x y
        if {abs($x - $target_x) + abs($y - $target_y) < $reach} {
            set near 1
        }
        set data_pin [$inst findITerm D]
        if {$data_pin ne "NULL"} {
            set slack [get_property [get_pins "[$inst getName]/D"] slack_min]
            if {$slack ne "" && $slack < $hold_slack} {
                set hold_slack $slack
            }
        }
    }
    if {$near} {
        lappend choices [list $leaf $count $hold_slack]
    }
}
if {![llength $choices]} {
    error "lock: no leaf of the tracker's gate lies within 30 um of the new registers"
}
set choices [lsort -real -decreasing -index 2 $choices]
set choices [lsort -integer -increasing -index 1 $choices]
lassign [lindex $choices 0] leaf leaf_sinks leaf_hold
puts "lock: leaf [$leaf getName], $leaf_sinks sinks, worst hold slack $leaf_hold"

# Insertion delay of the leaf's sinks before the change
set leaf_before [dict create]
foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set leaf_before $name [get_property [get_pins $name] arrival_max_rise]
    }
}
foreach regs $way_regs {
    foreach reg $regs {
        [$reg findITerm CLK] connect $leaf
    }
}

# Scan: the shortest clk chain with a register within 20 um takes the four,
# after its register nearest to them
set chains [dict create]
set handle [open $::env(CHAINS_IN)]
gets $handle header
while {[gets $handle row] >= 0} {
    lassign [split $row \t] chain position name clock x y
    dict lappend chains $chain [list $name $clock $x $y]
}
close $handle
set best ""
foreach chain [dict keys $chains] {
    if {$chain >= $scan_chains_clk} {
        continue
    }
    set members [dict get $chains $chain]
    set nearest ""
    set index 0
    foreach member [lrange $members 0 end-1] {
        lassign $member name clock x y
        set distance [expr {abs($x * $dbu - $target_x) + abs($y * $dbu - $target_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $index $distance]
        }
        incr index
    }
    if {[lindex $nearest 1] > 20 * $dbu} {
        continue
    }
    if {$best eq "" || [llength $members] < [lindex $best 1]} {
        set best [list $chain [llength $members] [lindex $nearest 0]]
    }
}
if {$best eq ""} {
    error "lock: no clk chain passes within 20 um of the new registers"
}
lassign $best chain length after
set members [dict get $chains $chain]
set next_inst [$block findInst [lindex $members [expr {$after + 1}] 0]]
set scan_in [pin_net $next_inst SI]
set scan_enable [pin_net $next_inst SE]
foreach regs $way_regs {
    foreach reg $regs {
        [$reg findITerm SI] connect $scan_in
        [$reg findITerm SE] connect $scan_enable
        set scan_in [pin_net $reg QN]
    }
}
[$next_inst findITerm SI] disconnect
[$next_inst findITerm SI] connect $scan_in
puts "lock: chain $chain ($length registers) takes the four after position $after"

set inserted {}
foreach regs $way_regs {
    foreach reg $regs {
        lappend inserted [list [$reg getName] clk]
    }
}
dict set chains $chain [concat [lrange $members 0 $after] $inserted [lrange $members [expr {$after + 1}] end]]

# ---------------------------------------------------------------------
# Placement

# Each new cell goes where the cells on its nets are, taken twice so that
# chains of new cells settle
proc net_centre {net skip} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        if {[[$inst getMaster] getType] eq "CORE" || [[$inst getMaster] isBlock]} {
            lassign [centre $inst] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    return [list $x $y $count]
}
foreach inst $new_cells {
    $inst setLocation [expr {int($target_x)}] [expr {int($target_y)}]
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [net_centre $net $inst] nx ny nc
            set x [expr {$x + $nx}]
            set y [expr {$y + $ny}]
            incr count $nc
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        }
    }
}

# Fill goes only where new cells land: a window of 4 um round each
set window [expr {4 * $dbu}]
set removed_fill 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] x y
    foreach cell $new_cells {
        lassign [centre $cell] cx cy
        if {abs($x - $cx) < $window && abs($y - $cy) < $window / 2} {
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
puts "lock: $removed_fill fill cells taken out"

# Only new and resized cells move in legalization
proc legalize {} {
    global block base_masters
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_masters $name] && [dict get $base_masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# ---------------------------------------------------------------------
# Routing of the changed nets, and repair of the changed paths

proc route_changes {before tag} {
    global block signal_layers report_dir
    set rerouted 0
    dict for {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "lock: $rerouted nets routed again ($tag)"
    global_route -end_incremental -congestion_report_file [file join $report_dir congestion_$tag.rpt]
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc [file join $report_dir drc_$tag.rpt] \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    return $rerouted
}

legalize
route_changes $before placed

# Repair on the extracted wires. The base meets timing, so only paths that
# the change touched, the touched leaf's among them, fail and are repaired.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir lock_routed.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
set before [net_shapes]
global_route -start_incremental
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
legalize
route_changes $before repaired

# Fill back into the windows
filler_placement $fill_cells
global_connect
check_placement

# Cells by kind against the base
set added 0
set resized 0
set moved 0
set physical_added 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    set physical [regexp {^(FILLER|DECAP|TAPCELL)} $master]
    if {![dict exists $base_masters $name]} {
        if {$physical} {
            incr physical_added
        } else {
            incr added
        }
    } elseif {[dict get $base_masters $name] ne $master} {
        incr resized
    }
}
set removed 0
set physical_removed 0
dict for {name master} $base_masters {
    if {![dict exists $present $name]} {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            incr physical_removed
        } else {
            incr removed
        }
    }
}
set report [open [file join $report_dir cells.txt] w]
puts $report "logic_added $added"
puts $report "logic_removed $removed"
puts $report "logic_resized $resized"
puts $report "physical_added $physical_added"
puts $report "physical_removed $physical_removed"
close $report
puts "lock: logic cells added $added, removed $removed, resized $resized; fill added $physical_added, removed $physical_removed"

report_vt_mix
write_stage lock 1

# Scan order with the four registers
set handle [open [file join $out_dir scan_chains.tsv] w]
puts $handle "chain\tposition\tinstance\tclock\tx_um\ty_um"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        set name [lindex $member 0]
        lassign [centre [$block findInst $name]] x y
        puts $handle [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position $name [lindex $member 1] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr position
    }
}
close $handle

# Parasitics and reports of the ECO revision
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir lock.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > [file join $report_dir lock_setup.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > [file join $report_dir lock_hold.txt]
source [file join $flow_dir clock_report.tcl]

# Insertion delay of the touched leaf's sinks, before and after
set handle [open [file join $report_dir leaf_insertion.tsv] w]
puts $handle "sink\tbefore_ps\tafter_ps"
foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set after [get_property [get_pins $name] arrival_max_rise]
    set was [expr {[dict exists $leaf_before $name] ? [format %.1f [dict get $leaf_before $name]] : "new"}]
    puts $handle [format "%s\t%s\t%.1f" $name $was $after]
}
close $handle
