# Worst setup and hold paths of a sign-off run, by class
#
# Reads the layout and parasitics that the sign-off run left in SIGNOFF_DIR,
# with the mode's constraints, and writes the ten worst paths of each
# class at the slow corner (setup) and the fast corner (hold) into REPORT.

set so_dir $::env(SIGNOFF_DIR)
set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)
set platform_dir $::env(PLATFORM_DIR)

define_corners SS FF
foreach {corner tag} {SS SS FF FF} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
read_db $so_dir/layout/final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $so_dir/parasitics/$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/mdc_$mode.sdc

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set macros [get_cells -filter "ref_name =~ fakeram*"]
set classes [list \
    "input to register" [list -from $inputs -to [all_registers -data_pins]] \
    "register to output" [list -from [all_registers -clock_pins] -to $outputs] \
    "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    "into macros" [list -to $macros] \
    "out of macros" [list -from $macros]]

set handle [open $report w]
foreach {delay corner} {max SS min FF} {
    foreach {name options} $classes {
        puts $handle "== $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}]: $name"
        set paths [find_timing_paths {*}$options -path_delay $delay -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set cells [expr {([llength [get_property $path points]] - 2) / 2}]
            puts $handle [format "%9.1f ps  %3d cells  %-55s -> %s" [expr {[get_property $path slack]}] $cells $start $end]
        }
    }
}
close $handle

# Each port's worst setup path at the slow corner, with the cells between pin and register
# (the port's own buffer counts as one)
set handle [open $report a]
puts $handle "== $mode SS setup: worst path of each port with more than its buffer"
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -corner SS -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -corner SS -group_path_count 1]
    }
    if {![llength $paths]} {
        continue
    }
    set path [lindex $paths 0]
    set cells [expr {([llength [get_property $path points]] - 2) / 2}]
    if {$cells > 1} {
        puts $handle [format "%9.1f ps  %3d cells  %-20s %s -> %s" [get_property $path slack] $cells $name \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
