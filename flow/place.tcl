# Placement of mdc: gate bank, global placement, scan chains, repair and legalization

set stage place
set previous_stage scan
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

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
