# Threshold flavour of the tag stage
#
# The tag stage (tag read, way compare, victim select) has a budget of its own,
# counted from the clock at the tag macro to the register's setup time, which
# is tighter than the cycle, so the repairs never see it. Where a grade sets
# tag_stage_budget, the combinational cells of every tag-stage path that comes
# within tag_stage_margin of the budget take the fastest flavour, in rounds,
# since each round brings other paths forward. The flavours share footprints,
# so nothing moves and no wire changes.
proc speed_up_tag_stage {budget margin rounds} {
    global block
    set tags [get_cells -filter "ref_name == fakeram7_64x28" u_l1.u_tag*.u_ram]
    set clock_pins [get_pins -of_objects $tags -filter "name == clk"]
    # A path starts at a macro's read data, after the clock's arrival at the
    # macro, which is read before the path search. Ideal clocks arrive at 0.
    set clock_arrival [dict create]
    foreach pin $clock_pins {
        set arrival 0.0
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set arrival [get_property $pin arrival_max_rise]
        }
        dict set clock_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
    }
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set worst 0.0
        set swapped {}
        set ends [find_timing_paths -from $clock_pins -to [all_registers -data_pins] -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            set points [get_property $end points]
            set start_ps [dict get $clock_arrival [get_full_name [get_cells -of_objects [get_property $end startpoint]]]]
            set stage_ps [expr {([$end data_arrival_time] + [$end margin]) * 1e12 - $start_ps}]
            set worst [expr {max($worst, $stage_ps)}]
            if {$stage_ps < $budget - $margin} {
                continue
            }
            foreach point [lrange $points 1 end] {
                set cell [get_cells -of_objects [get_property $point pin]]
                set master [get_property $cell ref_name]
                if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base] && ![string match *DFF* $master]
                        && ![string match SDF* $master]} {
                    dict set swapped [get_full_name $cell] ${base}SL
                }
            }
        }
        puts [format "tag stage round %d: worst %.1f ps, %d cells to the fastest flavour" $round $worst [dict size $swapped]]
        if {![dict size $swapped]} {
            break
        }
        dict for {name master} $swapped {
            replace_cell $name $master
        }
        incr total [dict size $swapped]
    }
    puts "tag stage: $total cells to the fastest flavour"
}
