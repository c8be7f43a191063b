# Libraries, design and constraints for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# A speed grade's own settings follow the base's and override them.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    foreach settings $::env(FLOW_SETTINGS) {
        source $settings
    }
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or OUT_DIR build/$stage]
set report_dir [file join $out_dir reports]
file mkdir $out_dir $report_dir
set_thread_count [env_or THREADS 8]

# Liberty, one view a corner
# The macros have a typical view only, which every corner reads.
if {![info exists corners]} {
    set corners {slow}
}
set corner_tag [dict create slow SS fast FF]
set lib_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach vt $vt_flavours {
        foreach {group suffix} $lib_groups {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$suffix
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

# Design
if {$stage eq "floorplan"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog [env_or IN_NETLIST build/synth/mdc.v]
    link_design mdc
} else {
    read_db [env_or IN_DB build/$previous_stage/$previous_stage.odb]
}

# Constraints
# Scan enable and test mode stay free in the flow, so that the scan enable
# gets a buffer tree and shift paths get hold repair. Sign-off holds both
# by case analysis in each mode.
set ::env(SDC_SCAN_FREE) 1
read_sdc [env_or SDC_FILE constraints/mdc_func.sdc]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_stage {name {netlist 0}} {
    global out_dir
    write_db [file join $out_dir $name.odb]
    write_def [file join $out_dir $name.def]
    if {$netlist} {
        write_verilog [file join $out_dir $name.v]
    }
}

# Share of each threshold flavour among the logic cells
proc report_vt_mix {} {
    global block report_dir stage
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            continue
        }
        dict incr counts $flavour
        incr total
    }
    set report [open [file join $report_dir vt_mix.txt] w]
    foreach flavour {R L SL} {
        set line [format "%-3s %7d %5.1f %%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
        puts $report $line
        puts "$stage Vt mix: $line"
    }
    close $report
}
