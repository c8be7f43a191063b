# Timing views of the routed mdc at one corner: parasitics and a Liberty model

set stage handoff
set previous_stage final
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]

# Parasitics
# The kit's extraction rules hold a single model, so both corners take model 0.
set extraction_model [dict create slow 0 fast 0]
define_process_corner -ext_model_index [dict get $extraction_model $corner] $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir mdc_$corner.spef]
write_spef $spef
read_spef -corner $corner $spef

# Functional constraints, read again over the extracted wires as sign-off
# reads them, with the test inputs held at 0
set_mode func
unset ::env(SDC_SCAN_FREE)
read_sdc $::env(SDC_FILE)

report_worst_slack -max
report_worst_slack -min

# Liberty model
# The SDC of this session has no driving cell on the inputs, since the model
# would count it into every arc and the top adds its own.
write_timing_model -corner $corner -library_name mdc_$corner [file join $out_dir mdc_$corner.lib]

# Clock arrival at the port registers
proc clock_pin {pin} {
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

set port_groups {
    west {req_* rsp_*}
    scheduler sch_*
    phy phy_*
    register reg_*
    scan {scan_in* scan_out*}
}
set report [open [file join $report_dir port_registers_$corner.tsv] w]
puts $report "ports\tclock\tregisters\tearly_min_ps\tmean_ps\tlate_max_ps"
dict for {group patterns} $port_groups {
    set paths {}
    foreach {direction side} {input -from output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {[llength $ports] > 0} {
            lappend paths {*}[find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        }
    }
    set registers [dict create]
    foreach path $paths {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {[get_property $pin is_port]} {
                continue
            }
            set clock_pin [clock_pin $pin]
            if {$clock_pin ne ""} {
                dict set registers [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    set by_clock [dict create]
    foreach clock_pin [dict values $registers] {
        dict lappend by_clock [get_name [lindex [get_property $clock_pin clocks] 0]] $clock_pin
    }
    dict for {clock pins} $by_clock {
        set early {}
        set late {}
        foreach pin $pins {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
        set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $group $clock [llength $pins] \
            [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
        puts $report $line
        puts "port registers $corner: $line"
    }
}
close $report
