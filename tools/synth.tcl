# Laterite-MDC synthesis: one flat netlist at the slow corner, timed by the functional SDC
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# Libraries
# Standard cells come first because the first library sets the units (ps, fF).
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# Registers
# Registers that are constant or equal to another from reset on go or are merged, so
# that every cell serves the function. The rest keep their RTL names and polarity.
set_register_policy free
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# The tracker's request store grows past the default 4096-bit memory limit above depth 11.
set_memory_limit 16384

# Sources
set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top mdc {*}$parameters $env(SYNTH_FILES)
link_design mdc

# The instantiated clock gates stay as written, the always-open ones included.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -stages $out/stages

# Results
write_netlist $out/mdc.v
write_register_record $out/registers.tsv
write_register_record -stored $out/registers_stored.tsv
report_results > $out/results.rpt
report_self_check > $out/self_check.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 50 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_check_types -violators > $out/electrical.rpt

# Threshold-voltage mix
set flavours [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
        incr total
    }
}
set summary [open $out/vt_mix.txt w]
puts $summary "standard_cells $total"
dict for {flavour count} $flavours {
    puts $summary [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $summary

# SLVT cells must stay under 28% of the standard cells.
set slvt_share [expr {100.0 * [dict get $flavours SL] / max($total, 1)}]
if {$slvt_share >= 28.0} {
    error [format "SLVT cells make up %.1f%% of the standard cells, and must stay under 28%%" $slvt_share]
}
