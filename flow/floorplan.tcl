# Outline, macros, rows, ports and taps of mdc

set stage floorplan
source [file join [file dirname [info script]] setup.tcl]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc to_um {dbu_value} {
    return [expr {$dbu_value / double($::dbu)}]
}

proc snap_down {value step} {
    return [expr {int(floor($value / double($step) + 1e-9)) * $step}]
}

# Starting utilization of the fixed outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($starting_utilization - $core_utilization) > 0.01} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed core, more than a point from %.0f%%" \
        [expr {100.0 * $starting_utilization}] [expr {100.0 * $core_utilization}]]
}
set width_step [to_dbu $core_width_step]
set core_width [to_dbu $core_width]
set core_height [to_dbu $core_height]
set margin [to_dbu $core_margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
    -core_area [list [to_um $core_x0] [to_um $core_y0] [to_um $core_x1] [to_um $core_y1]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by master and instance name
proc find_macros {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: found [llength $found] instances of $master_name matching $pattern, expected $count"
    }
    set insts {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend insts [lindex $pair 1]
    }
    return $insts
}

set l1_data [find_macros fakeram_256x128 {u_l1?u_data[0-3]?u_ram} 4]
set l1_parity [find_macros fakeram_256x64 {u_l1?u_parity?u_ram} 1]
set l1_tags [find_macros fakeram7_64x28 {u_l1?u_tag[0-3]?u_ram} 4]
set l2_data [find_macros fakeram7_128x64 {u_l2?u_data[0-7]?u_ram} 8]
set l2_parity [find_macros fakeram7_128x64 {u_l2?u_parity?u_ram} 1]
set l2_tags [find_macros fakeram7_64x28 {u_l2?u_tag[0-1]?u_ram} 2]

# Every macro's pins lie on its west edge in R0 and on its east edge in MY.
# Keep-outs record each macro with its pin side for the row cutting below.
set keepouts {}
proc put_macro {inst x y orient halo} {
    global keepouts
    place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend keepouts [list $inst $orient [to_dbu $halo]]
}

proc macro_width {inst} {
    return [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    return [[$inst getMaster] getHeight]
}

# L1 data row, flush with the south edge and ending at the east region:
# parity (pins west), then two facing pairs, each around its channel.
set x_east [expr {$core_x0 + [snap_down [expr {$east_share * $core_width}] $width_step]}]
set channel [to_dbu $l1_channel]
set x [expr {$x_east - 4 * [macro_width [lindex $l1_data 0]] - 2 * $channel - [macro_width $l1_parity]}]
set x_l1_start $x
put_macro $l1_parity $x $core_y0 R0 $pin_halo_l1
set x [expr {$x + [macro_width $l1_parity]}]
foreach {west east} $l1_data {
    put_macro $west $x $core_y0 MY $pin_halo_l1
    set x [expr {$x + [macro_width $west] + $channel}]
    put_macro $east $x $core_y0 R0 $pin_halo_l1
    set x [expr {$x + [macro_width $east]}]
}
set l1_top [expr {$core_y0 + [macro_height [lindex $l1_data 0]]}]

# L2 data row, flush with the north and east edges: parity (pins west) at
# its west end, then four facing pairs, each around its channel.
set l2_row_height [macro_height [lindex $l2_data 0]]
set l2_bottom [expr {$core_y1 - $l2_row_height}]
set channel [to_dbu $l2_channel]
set x [expr {$core_x1 - 9 * [macro_width $l2_parity] - 4 * $channel}]
set x_l2_start $x
put_macro $l2_parity $x $l2_bottom R0 $pin_halo_l2
set x [expr {$x + [macro_width $l2_parity]}]
foreach {west east} $l2_data {
    put_macro $west $x $l2_bottom MY $pin_halo_l2
    set x [expr {$x + [macro_width $west] + $channel}]
    put_macro $east $x $l2_bottom R0 $pin_halo_l2
    set x [expr {$x + [macro_width $east]}]
}

# L1 tags, stacked on the front end's east side in the middle of the band,
# pins west towards the tag stage. Their y stays on the M4 pitch.
set x_front_end [expr {$core_x0 + [snap_down [expr {$front_end_share * $core_width}] $width_step]}]
set m4_pitch [to_dbu 0.048]
set tag_step [expr {[macro_height [lindex $l1_tags 0]] + [to_dbu $tag_gap]}]
set stack_height [expr {4 * $tag_step}]
set y [snap_down [expr {($l1_top + $l2_bottom - $stack_height) / 2}] $m4_pitch]
set x [expr {$x_front_end + [to_dbu $pin_halo_tags]}]
foreach tag $l1_tags {
    put_macro $tag $x $y R0 $pin_halo_tags
    set y [expr {$y + $tag_step}]
}
set tag_column_end [expr {$x + [macro_width [lindex $l1_tags 0]]}]

# L2 tags, flush with the east edge right under the L2 row, pins west
set y $l2_bottom
foreach tag $l2_tags {
    set y [expr {$y - $tag_step}]
    put_macro $tag [expr {$core_x1 - [macro_width $tag]}] $y R0 $pin_halo_tags
}
set l2_tags_bottom $y

if {$x_l2_start - [to_dbu $pin_halo_l2] < $core_x0 + [to_dbu 20]} {
    error "floorplan: the L2 row leaves the register port under 20 um"
}
if {$x_l1_start - [to_dbu $pin_halo_l1] < $x_front_end} {
    error "floorplan: the L1 row reaches into the front end"
}

# Rows
# Rows keep the pin-side halo clear for pin access and stay a clearance
# away from a macro's other sides, so that no rail touches its obstruction.
set clearance [to_dbu $row_clearance]
set blocked {}
foreach keepout $keepouts {
    lassign $keepout inst orient halo
    set box [$inst getBBox]
    set west [expr {$orient eq "R0" ? $halo : $clearance}]
    set east [expr {$orient eq "MY" ? $halo : $clearance}]
    lappend blocked [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $clearance}]]
}
set site_width [to_dbu $core_width_step]
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach rect $blocked {
        lassign $rect bx0 by0 bx1 by1
        if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece px0 px1
            if {$bx1 <= $px0 || $bx0 >= $px1} {
                lappend kept $piece
                continue
            }
            if {$bx0 > $px0} {
                lappend kept [list $px0 $bx0]
            }
            if {$bx1 < $px1} {
                lappend kept [list $bx1 $px1]
            }
        }
        set pieces $kept
    }
    set site [$row getSite]
    set orient [$row getOrient]
    set y0 [$box yMin]
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece px0 px1
        set start [expr {$core_x0 + int(ceil(($px0 - $core_x0) / double($site_width))) * $site_width}]
        set sites [expr {($px1 - $start) / $site_width}]
        if {$sites >= $row_min_sites} {
            odb::dbRow_create $block ROW_$row_index $site $start $y0 $orient HORIZONTAL $sites $site_width
            incr row_index
        }
    }
}

# Tag stage
# The cells of the tag stage keep room beside them for the victim-lock ECO.
set tag_region [list [to_um [expr {$x_front_end - [to_dbu 12]}]] [to_um $l1_top] \
    [to_um $tag_column_end] [to_um $l2_bottom]]
create_blockage -region $tag_region -max_density $tag_stage_density

# Ports by prefix and side
set west_ports {}
set east_ports {}
set north_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {prefixes list_name} [list $west_prefixes west_ports $east_prefixes east_ports \
            $north_prefixes north_ports $south_prefixes south_ports] {
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                set side $list_name
            }
        }
    }
    if {$name in $north_west_ports} {
        set side north_ports
    }
    if {$side ne ""} {
        lappend $side $name
    } elseif {$name ni $north_centre_ports} {
        error "floorplan: port $name has no side"
    }
}

# The test pins split between the two stretches of the south edge that
# the L1 row leaves free. Chains 0 to 7 and 15 go west, 8 to 14 east.
set south_west {scan_en scan_mode}
set south_east {}
foreach name $south_ports {
    if {[regexp {\[(\d+)\]} $name -> index]} {
        if {$index <= 7 || $index == 15} {
            lappend south_west $name
        } else {
            lappend south_east $name
        }
    }
}

set west_top [to_um $l2_bottom]
set east_top [to_um [expr {$l2_tags_bottom - [to_dbu 1]}]]
set north_end [to_um [expr {$x_l2_start - [to_dbu $pin_halo_l2]}]]
set south_west_end [to_um [expr {$x_l1_start - [to_dbu $pin_halo_l1]}]]
set_io_pin_constraint -pin_names $west_ports -region left:0-$west_top
set_io_pin_constraint -pin_names $east_ports -region right:0-$east_top
set_io_pin_constraint -pin_names $north_ports -region top:0-$north_end
set_io_pin_constraint -pin_names $south_west -region bottom:0-$south_west_end
set_io_pin_constraint -pin_names $south_east -region bottom:[to_um $x_east]-[to_um $die_width]

# clk and rst_n enter from the north above the band and run on M7 over the
# L2 row to the gate bank at the core centre.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set pin_offset 0
foreach name $north_centre_ports {
    place_pin -pin_name $name -layer $clock_pin_layer -force_to_die_boundary \
        -location [list [to_um [expr {$centre_x + $pin_offset}]] [to_um $die_height]]
    set pin_offset [expr {$pin_offset + [to_dbu 4]}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_avoidance \
    -exclude bottom:[to_um $x_l1_start]-[to_um $x_east] \
    -exclude top:[to_um $x_l2_start]-[to_um $die_width] \
    -exclude right:[to_um $l2_tags_bottom]-[to_um $die_height]

# Every layout after release 1.0 takes that layout's place in the SoC, so
# every signal pin goes where its pin table (PIN_TABLE) puts it.
set pin_table [env_or PIN_TABLE ""]
if {$pin_table ne ""} {
    set handle [open $pin_table]
    set placed 0
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        lassign [split $line "\t"] name layer x y width height status
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: port $name of $pin_table is not a port of this netlist"
        }
        set options [list -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]]
        if {$status eq "PLACED"} {
            lappend options -placed_status
        }
        place_pin {*}$options
        incr placed
    }
    close $handle
    if {$placed != [llength [$block getBTerms]]} {
        error "floorplan: $pin_table places $placed pins of [llength [$block getBTerms]] ports"
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0

# Record
set report [open [file join $report_dir floorplan.txt] w]
puts $report [format "standard cells  %10.1f um2" $cell_area]
puts $report [format "macros          %10.1f um2" $macro_area]
puts $report [format "core            %10.2f x %.2f um" [to_um $core_width] [to_um $core_height]]
puts $report [format "utilization     %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ([to_um $core_width] * [to_um $core_height])}]]
puts $report [format "front end east  %10.2f um" [to_um $x_front_end]]
puts $report [format "east region     %10.2f um" [to_um $x_east]]
puts $report [format "L1 row start    %10.2f um" [to_um $x_l1_start]]
puts $report [format "L2 row start    %10.2f um" [to_um $x_l2_start]]
puts $report [format "band            %10.2f to %.2f um" [to_um $l1_top] [to_um $l2_bottom]]
foreach keepout $keepouts {
    lassign $keepout inst orient halo
    set box [$inst getBBox]
    puts $report [format "%-24s %-16s %-2s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
        [to_um [$box xMin]] [to_um [$box yMin]]]
}
close $report

write_stage floorplan
