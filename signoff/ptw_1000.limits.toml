# Loure-PTW page-table walker, one flat level, 1,000 MHz speed grade: the specification's targets with the core
# clock at 1,000 MHz at SS; port budgets stay in absolute time, since the delay outside the block does not scale
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; this is a ceiling at twice that
cells = 96000

[timing]
# longest set_max_delay on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 1.000

# functional mode: core clock 1,000 MHz, APB clock 100 MHz and asynchronous to it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# south edge, functional mode
[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
# 3% per rail at 1.25 times power-virus power; static drop scales with current, so 2.4% at the virus's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, at 1,000 MHz with an access every cycle: the specification's 850 MHz figures
# scaled by 1000/850 and rounded up
[power.macro_mw]
fakeram_256x128 = 3.53
fakeram7_64x256 = 3.53
fakeram_256x64 = 1.77
fakeram7_256x34 = 1.18

# sustained workload: one miss in, one table line consumed and one reply out per cycle
[[goal]]
figure = "bench_misses_per_kcycle"
min = 950

[[goal]]
figure = "bench_lines_per_kcycle"
min = 950

[[goal]]
figure = "bench_replies_per_kcycle"
min = 950

# outline fixed at RTL freeze: 297.0 x 118.8 um, 2.5:1 with the long side south, from 52% starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 35283
max = 35284
