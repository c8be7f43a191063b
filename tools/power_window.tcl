# Power of mdc over one window of a gate-level testbench run, read by laypnr from the dumped activity

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power: $name is not set"
    }
    return $::env($name)
}

set netlist [required POWER_NETLIST]
set dump [required POWER_VCD]
set begin_ps [required POWER_BEGIN_PS]
set end_ps [required POWER_END_PS]
set report [required POWER_REPORT]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# Libraries and design
foreach lef [required LEF_FILES] {
    read_lef $lef
}
foreach lib [required LIB_FILES] {
    read_liberty $lib
}
read_verilog $netlist
link_design mdc

# Constraints
# A netlist that comes with parasitics is the final one, whose clock tree is built.
set clock_tree_built [expr {$spef ne ""}]
read_sdc [required SDC_FILE]
if {$spef ne ""} {
    read_spef $spef
}

# Activity
# The dump holds the nets of the block's own level only, so -nets (laypnr's own, like
# -begin_time and -end_time) hands each net's activity to the pins on it. Unannotated pins
# would fall back to the default activity, so the report carries the annotation counts for
# the check to judge.
read_vcd -scope mdc_tb/dut -nets -begin_time $begin_ps -end_time $end_ps $dump

set out [open $report w]
puts $out "netlist $netlist"
puts $out "parasitics [expr {$spef eq "" ? "none" : $spef}]"
puts $out "activity $dump from $begin_ps to $end_ps ps"
close $out
report_activity_annotation >> $report
report_power -digits 4 >> $report
