# Laterite-MDC speed grade 1067, scan shift mode (ps, fF)

set clk_period 937.5
source [file join [file dirname [info script]] mdc_shift.sdc]
