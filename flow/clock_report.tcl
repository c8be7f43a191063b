# Clock branches of mdc: insertion and skew behind each clock gate, and the slack of its enable

# Functional mode, as sign-off times it. The flow leaves both free for shift
# repair, which would put the scan ports' paths in front of the enables'.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                set sinks [concat $sinks [clock_sinks $output]]
            }
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Branches
# Each clock gate starts a branch, and each clock port one for the sinks
# that no gate lies on.
set branches {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branches [list [$inst getName] "[$inst getName]/GCLK" [[$inst findITerm GCLK] getNet] "[$inst getName]/ENA"]
    }
}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    lappend branches [list $port $port [$bterm getNet] ""]
}

set rows {}
foreach branch [lsort -index 0 $branches] {
    lassign $branch name root net enable
    set sinks [clock_sinks $net]
    set start [expr {[string match */GCLK $root] ? [get_property [get_pins $root] arrival_max_rise] : 0.0}]
    set low ""
    set high ""
    set total 0.0
    set counted 0
    foreach sink $sinks {
        set pin [get_pins $sink]
        set insertion [expr {[get_property $pin arrival_max_rise] - $start}]
        if {$low eq "" || $insertion < $low} {
            set low $insertion
        }
        if {$high eq "" || $insertion > $high} {
            set high $insertion
        }
        set total [expr {$total + $insertion}]
        incr counted
    }
    if {$counted == 0} {
        error "clock report: branch $name has no sinks"
    }
    set slack ""
    if {$enable ne ""} {
        set paths [find_timing_paths -to [get_pins $enable] -path_delay max -path_group clk -group_path_count 1]
        if {[llength $paths] > 0} {
            set slack [get_property [lindex $paths 0] slack]
        }
    }
    lappend rows [list $name $counted $low [expr {$total / $counted}] $high [expr {$high - $low}] $slack]
}

# Report
set report [open [file join $report_dir clock_branches.tsv] w]
puts $report "branch\tsinks\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tenable_slack_ps"
foreach row $rows {
    lassign $row name counted low mean high skew slack
    puts $report [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $name $counted $low $mean $high $skew \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
    puts [format "clock branch %-28s %6d sinks  insertion %6.1f to %6.1f ps  skew %5.1f ps  enable slack %s" \
        $name $counted $low $high $skew [expr {$slack eq "" ? "-" : [format "%.1f ps" $slack]}]]
}
close $report

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
