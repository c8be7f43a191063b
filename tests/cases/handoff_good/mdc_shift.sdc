current_design mdc
create_clock -name clk -period 10000.0000 [get_ports {clk}]
create_clock -name cfg_clk -period 10000.0000 [get_ports {cfg_clk}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {req_valid}]
