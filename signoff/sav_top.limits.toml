# sav_top: axi, journal, counters and four sav_pipe partitions
kind = "block"
kit = "asap7"
cells = 17000

[limits]
ir_drop_pct = 2.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.020]

# axi clock, edge-aligned half of clk
[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.010, 0.040]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# headers from the parser
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.280]

# verdicts to the traffic manager
[[timing.port]]
name = "vrd_*"
modes = ["func"]
output_ns = [0.0, 0.320]

# axi4-lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# sram power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput, 5.6 G lookups/s at 1.41 GHz
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.97

# header-to-verdict latency
[[goal]]
figure = "bench_latency_cycles"
max = 34

# outline from the partitions at 62% utilization, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
max = 411000
