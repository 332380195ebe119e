# Orrisroot-TBM sign-off limits, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 156000                 # ceiling: twice the planned 78,000 placed cells

[[corner]]
name = "SS"
role = "slow"                  # setup at SS, 0.63 V, 100 C

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"                  # hold is also met at FF

[limits]
ir_drop_pct = 3                # static drop on each rail

[timing]

# core clock: nine times the 122.88 MHz carrier sample clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9042245
uncertainty_ns = [0.008, 0.027]

# register-port clock, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.240]

# grant input from the adjacent scheduler
[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# encoder outputs to the adjacent CRC and LDPC chain
[[timing.port]]
name = "enc*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# RLC ingress and consumption status, DMA across the die
[[timing.port]]
name = "rlc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# register port on the register clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram7_64x256 = 1.8
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64 = 1.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

# sustained packing, from the workload run of the testbench
[[goal]]
figure = "bench_large_ingress_permille"
min = 1000

[[goal]]
figure = "bench_small_lane_permille"
min = 1000

# grant accepted to first output word, without contention
[[goal]]
figure = "bench_grant_latency_cycles"
max = 16

# outline: 2:1, long edges east and west, at 62% starting utilization; for
# 28 SRAMs at two lanes that is about a 205 x 410 um core, and the bound
# allows one 1.08 um step of the core width
[[goal]]
figure = "die_area_um2"
max = 87000
