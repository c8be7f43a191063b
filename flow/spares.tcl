# Spare cells: clusters on a grid over the rows and along the L1 pin channels

set db [ord::get_db]

proc um_to_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [um_to_dbu $spare_pitch]

# Rows as {x0 y0 x1 orient}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

# Macro pin channels
# A channel is the gap between two neighbouring macros of one row whose
# masters carry pins towards it, no wider than spare_channel_max_width.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $spare_channel_masters} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channels {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    set next ""
    foreach other $macros {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 == $y0 && $ox0 >= $x1 && ($next eq "" || $ox0 < [lindex $next 0])} {
            set next $other
        }
    }
    if {$next ne "" && [lindex $next 0] - $x1 > 0 && [lindex $next 0] - $x1 <= [um_to_dbu $spare_channel_max_width]} {
        lappend channels [list $x1 $y0 [lindex $next 0] [expr {min($y1, [lindex $next 3])}]]
    }
}

# Areas that grid clusters keep out of: the channels, which get clusters of
# their own, and the tag stage's reserved density.
set keep_out $channels
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Nearest spot for a cluster of the given width: a row that holds it, outside
# the keep-out boxes, with a row above or below it for the second line.
proc cluster_spot {x y width boxes} {
    global rows row_height
    set best ""
    set best_distance 0
    foreach row $rows {
        lassign $row x0 y0 x1
        if {$x1 - $x0 < $width} {
            continue
        }
        set cx [expr {int(min(max($x, $x0 + $width / 2), $x1 - $width / 2))}]
        set cy [expr {$y0 + $row_height / 2}]
        if {[inside $cx $cy $boxes] || [inside [expr {$cx - $width / 2}] $cy $boxes]
                || [inside [expr {$cx + $width / 2}] $cy $boxes]} {
            continue
        }
        set partner ""
        foreach other $rows {
            lassign $other ox0 oy0 ox1
            if {abs($oy0 - $y0) == $row_height && $ox0 <= $cx - $width / 2 && $ox1 >= $cx + $width / 2} {
                set partner $other
                break
            }
        }
        if {$partner eq ""} {
            continue
        }
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $cx $row $partner]
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Registers of the lookup and the tag stage, for the fast-flavour spares
set fast_points {}
foreach inst [$block getInsts] {
    foreach pattern $spare_fast_registers {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            set box [$inst getBBox]
            lappend fast_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}
if {[llength $fast_points] == 0} {
    error "spares: no register matches $spare_fast_registers"
}

proc near_fast_logic {x y} {
    global fast_points spare_fast_radius
    set radius [um_to_dbu $spare_fast_radius]
    foreach point $fast_points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $radius} {
            return 1
        }
    }
    return 0
}

# Cluster contents and width
set cluster_cells {}
set cluster_width 0
foreach {function base count} $spare_cluster {
    set master [$db findMaster ${base}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no master ${base}_ASAP7_75t_$spare_flavour"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend cluster_cells [list $function $base $k]
        incr cluster_width [$master getWidth]
    }
}
foreach tie {TIEHIx1 TIELOx1} {
    incr cluster_width [[$db findMaster ${tie}_ASAP7_75t_$spare_flavour] getWidth]
}
# Two lines of cells, with a site of slack on each
set line_width [expr {($cluster_width / 2 / $site_width + 2) * $site_width}]

set clock_net [[$block findBTerm clk] getNet]
set scan_en [[$block findBTerm scan_en] getNet]

# One cluster: cells in two lines on neighbouring rows, inputs on the
# cluster's own tie-low cell, outputs open. Logic spares and ties are
# dont_touch; the flops are left free for the tree builder.
proc add_cluster {name spot} {
    global block db cluster_cells spare_flavour spare_fast_flavour spare_fast_functions
    global site_width clock_net scan_en line_width spare_count spare_area
    lassign $spot cx row partner
    set fast [near_fast_logic $cx [expr {[lindex $row 1] + 1}]]
    set lines [list $row $partner]
    set cursors [list [expr {$cx - $line_width / 2}] [expr {$cx - $line_width / 2}]]
    set widths {0 0}
    set fast_taken {}

    set cells [concat [list [list tielo TIELOx1 0] [list tiehi TIEHIx1 0]] $cluster_cells]
    set low ""
    set kept {}
    foreach cell $cells {
        lassign $cell function base index
        set flavour $spare_flavour
        if {$fast && $function in $spare_fast_functions && $function ni $fast_taken} {
            set flavour $spare_fast_flavour
            lappend fast_taken $function
        }
        set master [$db findMaster ${base}_ASAP7_75t_$flavour]
        set suffix [expr {$function in {tielo tiehi} ? $function : "${function}_$index"}]
        set inst [odb::dbInst_create $block $master ${name}_$suffix]

        # the narrower line takes the cell
        set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lassign [lindex $lines $line] x0 y0 x1 orient
        set x [expr {[lindex $cursors $line] + [lindex $widths $line]}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus PLACED
        lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

        if {$function eq "tielo"} {
            set low [odb::dbNet_create $block ${name}_low]
            [$inst findITerm L] connect $low
        }
        if {$function ne "dff"} {
            lappend kept $inst
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch [[$iterm getMTerm] getName] {
                CLK {$iterm connect $clock_net}
                SE {$iterm connect $scan_en}
                SI {}
                default {$iterm connect $low}
            }
        }
    }
    # dont_touch goes on once every pin is joined, since a joined net can't
    # take a new pin afterwards
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    return $fast
}

# Grid clusters
# The grid's columns and rows divide the core evenly at about the pitch.
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
set spare_count 0
set spare_area 0
set clusters 0
set fast_clusters 0
set dropped 0
set report [open [file join $report_dir spare_clusters.tsv] w]
puts $report "cluster\tkind\tx_um\ty_um\tmoved_um\tfast"
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
        lassign [cluster_spot $x $y $line_width $keep_out] spot moved
        # A point deep inside a macro has no row within half a pitch; the
        # clusters around the macro serve its edge.
        if {$spot eq "" || $moved > $pitch / 2} {
            incr dropped
            continue
        }
        set name [format "spare_c%02d" $clusters]
        set fast [add_cluster $name $spot]
        incr fast_clusters $fast
        puts $report [format "%s\tgrid\t%.2f\t%.2f\t%.2f\t%d" $name [expr {[lindex $spot 0] / double($dbu)}] \
            [expr {([lindex $spot 1 1]) / double($dbu)}] [expr {$moved / double($dbu)}] $fast]
        incr clusters
    }
}

# Channel clusters, at fixed heights above the channel's bottom
set channel_clusters 0
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    foreach height $spare_channel_heights {
        set y [expr {$y0 + [um_to_dbu $height]}]
        if {$y > $y1} {
            continue
        }
        lassign [cluster_spot [expr {($x0 + $x1) / 2}] $y $line_width {}] spot moved
        if {$spot eq "" || [lindex $spot 0] < $x0 || [lindex $spot 0] > $x1} {
            error "spares: no room for a cluster in the channel at x [expr {$x0 / double($dbu)}] um"
        }
        set name [format "spare_ch%02d" $channel_clusters]
        set fast [add_cluster $name $spot]
        incr fast_clusters $fast
        puts $report [format "%s\tchannel\t%.2f\t%.2f\t%.2f\t%d" $name [expr {[lindex $spot 0] / double($dbu)}] \
            [expr {([lindex $spot 1 1]) / double($dbu)}] [expr {$moved / double($dbu)}] $fast]
        incr channel_clusters
    }
}
close $report

puts [format "spares: %d grid clusters (%d grid points without a row), %d in %d channels, %d near the lookup and tag stage" \
    $clusters $dropped $channel_clusters [llength $channels] $fast_clusters]
puts [format "spares: %d cells, %.1f um2" $spare_count [expr {$spare_area / double($dbu) / $dbu}]]
