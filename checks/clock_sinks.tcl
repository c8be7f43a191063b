# Clock sinks of a routed mdc: for each clock pin of a register or macro, the
# branch it hangs on (the clock gate, or the clock port for ungated sinks),
# the leaf net that reaches it, that net's driver, and its insertion delay
# from the branch's root at the slow corner.
#
# Reads IN_DB and its parasitics IN_SPEF; writes reports/clock_sinks.tsv
# under OUT_DIR. It changes nothing in the database.

set stage clock_sinks
set previous_stage final
set corners {slow}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef -corner slow $::env(IN_SPEF)

# Functional mode, as in the clock report
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "clock sinks: net [$net getName] has no driver"
}

# Sinks below a net, through buffers and inverters, stopping at clock gates,
# each as {pin leaf_net leaf_driver}
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                set sinks [concat $sinks [leaf_sinks $output]]
            }
        } elseif {![string match ICG* $master]} {
            lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName] [net_driver $net]]
        }
    }
    return $sinks
}

set roots {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend roots [list [$inst getName] "[$inst getName]/GCLK" [[$inst findITerm GCLK] getNet]]
    }
}
foreach port $clock_ports {
    lappend roots [list $port $port [[$block findBTerm $port] getNet]]
}

set handle [open [file join $report_dir clock_sinks.tsv] w]
puts $handle "sink\tbranch\tleaf_net\tleaf_driver\tinsertion_ps"
set count 0
foreach root [lsort -index 0 $roots] {
    lassign $root branch root_pin net
    set start [expr {[string match */GCLK $root_pin] ? [get_property [get_pins $root_pin] arrival_max_rise] : 0.0}]
    foreach sink [lsort -index 0 [leaf_sinks $net]] {
        lassign $sink pin leaf_net driver
        set insertion [expr {[get_property [get_pins $pin] arrival_max_rise] - $start}]
        puts $handle [format "%s\t%s\t%s\t%s\t%.1f" $pin $branch $leaf_net $driver $insertion]
        incr count
    }
}
close $handle
puts "clock sinks: $count sinks on [llength $roots] branches"

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
