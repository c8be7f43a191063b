# Root clock gate bank and global placement of mdc, sourced by the placement step

# Root clock gate bank
# The root gates stand side by side in one row at the core centre, in the
# middle of the band between the L1 and L2 rows, below the clk pin.
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    } elseif {$master eq "fakeram7_128x64"} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]

set gates {}
set bank_width 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $gate_bank_pattern [$inst getName]]} {
        lappend gates [list [$inst getName] $inst]
        incr bank_width [[$inst getMaster] getWidth]
    }
}
if {[llength $gates] == 0} {
    error "place: no root clock gate matches $gate_bank_pattern"
}

set bank_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x - $bank_width
            && $centre_x + $bank_width <= [$box xMax]} {
        set bank_row $row
    }
}
if {$bank_row eq ""} {
    error "place: no row at the core centre for the clock gate bank"
}
# The bank takes the free stretch of that row nearest the centre, clear of
# the taps.
set site_width [[$bank_row getSite] getWidth]
set row_box [$bank_row getBBox]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}
set best ""
set free_start [$row_box xMin]
foreach span [concat [lsort -integer -index 0 $taken] [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span taken_start taken_end
    set x [expr {max($free_start, min($centre_x - $bank_width / 2, $taken_start - $bank_width))}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$x + $bank_width <= $taken_start && ($best eq "" || abs($x - $centre_x) < abs($best - $centre_x))} {
        set best $x
    }
    set free_start [expr {max($free_start, $taken_end)}]
}
if {$best eq ""} {
    error "place: no room in the centre row for the clock gate bank"
}
set x $best
foreach pair [lsort -dictionary -index 0 $gates] {
    set inst [lindex $pair 1]
    $inst setOrient [$bank_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}

# Global placement
# The units get no fences. Flat synthesis names only the registers after
# their unit, and the placer keeps every other cell out of a region, so a
# fence of u_l2's registers in the band emptied the band of their logic and
# took the placed TNS from -7.6 to -103 ns. Registers seeded into the plan's
# regions before a second pass drifted back and cost TNS as well.
global_placement -timing_driven -routability_driven -density $place_density

# A second, incremental pass weights the nets by the timing of the spread
# placement. Over three seeds it held the placed WNS to -64 to -79 ps, where
# one pass gave -51 to -257 ps.
global_placement -incremental -timing_driven -routability_driven -density $place_density
