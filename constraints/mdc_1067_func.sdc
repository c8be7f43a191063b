# Laterite-MDC speed grade 1067, functional mode (ps, fF)

# clk at 1066.7 MHz. Every port budget stays in picoseconds, as at 1.0 GHz.
set clk_period 937.5
source [file join [file dirname [info script]] mdc_func.sdc]
