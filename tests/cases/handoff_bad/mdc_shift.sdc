current_design mdc
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {req_valid}]
