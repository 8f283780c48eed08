# mahonia-VCP compact die after its first metal-only change (ECO 2): the
# specification's limits, the same as those of the compact die that it starts from
kind = "block"
kit = "ihp-sg13g2"

# planned size about 22,000 cells: the first synthesis at LANES = 3, the
# largest lane count, gave 22,290 against the first estimate of 32,000.
# Twice that as the ceiling.
cells = 44000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 2% at 1.25 times the workload's power is 1.6% at the power that sign-off measures
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.45
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "tck"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "tck_g*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

# Ports in functional and MBIST modes

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 25.0]
against = "pin"

# 12 ns clock-to-out over two cycles of 7.45 ns
[[timing.port]]
name = ["vital_out*", "fault_n"]
modes = ["func", "mbist"]
output_ns = [0.0, 2.9]
against = "pin"

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_pct = [0.0, 50.0]
against = "pin"

# Ports in test modes, against the 40 ns group clock

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
against = "pin"

# Board

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput and fault latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_min_issue_permille"
min = 1000

[[goal]]
figure = "bench_max_fault_latency_cycles"
max = 15

# Outline: at most 85% of the 4266 x 1422 um die of release 1.1

[[goal]]
figure = "die_area_um2"
max = 5156000
