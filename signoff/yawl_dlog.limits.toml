# yawl_dlog: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 6.0
macro_mw.fakeram_256x128 = 5.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# interface budgets
[[timing.port]]
name = ["wr_coh_*", "wr_dma_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["log_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hoff_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# two records a cycle, from the workload run
[[goal]]
figure = "bench_records_per_kcycle"
min = 2000

# two records a cycle with groups with gaps, from the gap_groups run with the timing registers at their reset values
[[goal]]
figure = "bench_gap_records_per_kcycle"
min = 2000

# outline fixed at RTL freeze: die 225.18 x 150.12 um, 52% utilization of the L
[[goal]]
figure = "die_area_um2"
max = 33805

# release 1.1: power on the workload, at most 118 mW (release 1.0: 121.85 mW, ECO 122.04 mW)
[[goal]]
figure = "power_mw"
max = 118.0
