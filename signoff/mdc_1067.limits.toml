# Laterite-MDC speed grade 1067: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # size ceiling: twice the first estimate of 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# Macro power at full load: the 1.0 GHz figures scaled by 16/15 and rounded up
[power.macro_mw]
fakeram_256x128 = 2.14
fakeram_256x64 = 1.28
fakeram7_128x64 = 0.86
fakeram7_64x28 = 0.32

# Clocks: clk at 1066.7 MHz, one request every two cycles for 34.13 GB/s
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports in functional mode
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput on hits, from the workload run's FIGURE lines hit_gbps, seq_gbps and load_gbps
[[goal]]
figure = "bench_hit_gbps"
min = 34.13

[[goal]]
figure = "bench_seq_gbps"
min = 34.13

[[goal]]
figure = "bench_load_gbps"
min = 34.13

# Outline of release 1.0 (die 272.97 x 170.64 um), kept so that the grade takes the same place
[[goal]]
figure = "die_area_um2"
max = 46580.0
