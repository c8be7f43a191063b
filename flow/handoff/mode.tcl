# Constraints of one mode as a single file, each port budget tied to its reference register

set stage handoff
set previous_stage final
set mode $::env(HANDOFF_MODE)
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $out_dir reports mdc_$mode.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
file delete $spef

# The mode's SDC is read again over the extracted wires, as sign-off reads
# it, so that each port budget takes its reference register from the
# routed clock tree. Outside the flow the test inputs are held.
set_mode $mode
unset ::env(SDC_SCAN_FREE)
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# write_sdc names the first corner's library on every driving cell, which a
# session at the fast corner can't find, so the name is dropped.
set sdc [file join $out_dir mdc_$mode.sdc]
write_sdc -digits 4 $sdc
set file [open $sdc]
set text [read $file]
close $file
set file [open $sdc w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
