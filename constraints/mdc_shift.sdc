# Laterite-MDC scan shift mode (ps, fF)

# Clocks
# The crossings keep the functional clk period as their bound. A speed grade sets its own
# before it sources this file.
if {![info exists clk_period]} {
    set clk_period 1000
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
set_case_analysis 1 [get_ports scan_en]   ;# the chains shift in this mode
set_case_analysis 1 [get_ports scan_mode] ;# test mode holds every root clock gate open

source [file join [file dirname [info script]] mdc_common.tcl]

# rst_n reaches only reset synchronizers, one on each clock, so it is bounded like a
# crossing, as in the functional mode, rather than timed against one of the two clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Removal is the synchronizers' job, since the reset asserts at any time.
set_false_path -hold -from [get_ports rst_n]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# clk: data ports and chains 0 to 14
set clk_inputs [get_ports -filter "direction == input" {req_* sch_* phy_*}]
set clk_outputs [get_ports -filter "direction == output" {req_* rsp_* sch_*}]
lappend clk_inputs {*}[get_ports {scan_en scan_mode}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 5000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 5000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# cfg_clk: register port, its reset and chain 15
set cfg_inputs [get_ports -filter "direction == input" reg_*]
set cfg_outputs [get_ports -filter "direction == output" reg_*]
lappend cfg_inputs {*}[get_ports {cfg_rst_n scan_in[15]}]
lappend cfg_outputs {*}[get_ports {scan_out[15]}]
set_input_delay {*}$cfg_edge -max 5000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 5000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs
