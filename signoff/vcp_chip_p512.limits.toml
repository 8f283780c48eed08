# mahonia-VCP 512-step derivative, whole chip with pad ring: the specification's
# limits, in release 1.1's outline
kind = "block"
kit = "ihp-sg13g2"

# planned size about 22,000 cells, as revision 2 (21,972 synthesized) with
# 9-bit step addresses. Twice that as the ceiling.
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

# The workload runs 512-step programs

[[goal]]
figure = "bench_run_steps"
min = 512

# Outline: release 1.1's die, 4266 x 1422 um, for the same package

[[goal]]
figure = "die_area_um2"
max = 6066252

# Scan outputs held low outside the test modes

[[goal]]
figure = "pad_power_mw"
max = 0.5
