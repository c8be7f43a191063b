# Scan chains by location: chains 0 to 14 on clk, chain 15 on cfg_clk

# Clock port behind a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops by clock
# Any flop with a scan input counts, since placement may have resized some.
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $clock_net]
    }
    set root [dict get $roots $clock_net]
    if {$root ni $clock_ports} {
        error "stitch: [$inst getName] is clocked from '$root', not from a clock port"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains 0 to 14 cut clk's flops into stripes of equal count from west to
# east. Each chain climbs the west half of its stripe and comes back down
# the east half, so that both of its ends lie near the south edge.
proc chain_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [concat $up $down]

    # A synchronizer's first stage must not end a chain, so the last other
    # flop moves to the end.
    global sync_first_stage
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
        if {![regexp $sync_first_stage [[lindex $order $k 0] getName]]} {
            break
        }
    }
    if {$k < 0} {
        error "stitch: a chain of synchronizer first stages only"
    }
    set last [lindex $order $k]
    return [concat [lreplace $order $k $k] [list $last]]
}

set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
set start 0
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set size [expr {$count / $scan_chains_clk + ($chain < $count % $scan_chains_clk ? 1 : 0)}]
    lappend chains [chain_order [lrange $clk_flops $start [expr {$start + $size - 1}]]]
    incr start $size
}
lappend chains [chain_order [dict get $domains cfg_clk]]

# Port nets
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A tied-off scan output leaves its tie cell and buffers behind, which are
# removed once nothing reads them.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

# Stitching
# The kit's scan flops have QN only, so every chain inverts at each flop.
set chain_file [open [file join $out_dir scan_chains.tsv] w]
puts $chain_file "chain\tposition\tinstance\tclock\tx_um\ty_um"
set chain 0
foreach flops $chains {
    set clock [expr {$chain < $scan_chains_clk ? "clk" : "cfg_clk"}]
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
        lassign $flop inst x y
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_${chain}_$position"]
            $output connect $previous
        }
        puts $chain_file [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [$inst getName] $clock \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr position
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_unread $tied
    $scan_out connect $previous
    puts "stitch: chain $chain on $clock, [llength $flops] flops"
    incr chain
}
close $chain_file
