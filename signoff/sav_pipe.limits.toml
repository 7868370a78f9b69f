# sav_pipe: one pipe, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.020]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# sram power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline at 62% utilization, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
max = 83200
