# Laterite-MDC functional mode (ps, fF)

# Clocks
# A speed grade sets its own clk period before it sources this file.
if {![info exists clk_period]} {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Scan shift and test mode are off in functional operation. The flow may leave both free
# (SDC_SCAN_FREE) so that shift paths get hold repair too. Sign-off always holds them.
if {![info exists ::env(SDC_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]   ;# functional operation keeps scan shift off
    set_case_analysis 0 [get_ports scan_mode] ;# functional operation keeps test mode off
}

source [file join [file dirname [info script]] mdc_common.tcl]

# Reset inputs
# rst_n and cfg_rst_n are asynchronous and reach only the reset synchronizers in this mode,
# so they are bounded like a crossing rather than timed against a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Removal is the synchronizers' job, since the resets assert at any time.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# clk: west request channel
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$clk_edge -max 400 $request_inputs
set_input_delay {*}$clk_edge -min 0 $request_inputs
set_output_delay {*}$clk_edge -max 400 [get_ports req_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports req_ready]

# clk: west response channel
set_output_delay {*}$clk_edge -max 400 [get_ports rsp_*]
set_output_delay {*}$clk_edge -min 0 [get_ports rsp_*]

# clk: east DRAM scheduler
set scheduler_inputs [get_ports -filter "direction == input" sch_*]
set scheduler_outputs [get_ports -filter "direction == output" sch_*]
set_input_delay {*}$clk_edge -max 450 $scheduler_inputs
set_input_delay {*}$clk_edge -min 0 $scheduler_inputs
set_output_delay {*}$clk_edge -max 450 $scheduler_outputs
set_output_delay {*}$clk_edge -min 0 $scheduler_outputs

# clk: east PHY read return
set_input_delay {*}$clk_edge -max 500 [get_ports phy_*]
set_input_delay {*}$clk_edge -min 0 [get_ports phy_*]

# clk: test pins of chains 0 to 14
set scan_inputs {scan_en scan_mode}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max 400 [get_ports $scan_inputs]
set_input_delay {*}$clk_edge -min 0 [get_ports $scan_inputs]
set_output_delay {*}$clk_edge -max 400 [get_ports $scan_outputs]
set_output_delay {*}$clk_edge -min 0 [get_ports $scan_outputs]

# cfg_clk: north register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_edge -max 5000 $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max 5000 $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# cfg_clk: chain 15
set_input_delay {*}$cfg_edge -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_edge -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[15]}]
