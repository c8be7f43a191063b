# LEF abstract of the routed mdc

set stage handoff
set previous_stage final
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]

write_abstract_lef [file join $out_dir mdc.lef]
