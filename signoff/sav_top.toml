include = "signoff/sav_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/sav_top/synth/sav_top.v"
def = "build/sav_top/final/sav_top.def"
gds = "build/sav_top/final/sav_top.gds"

[[macro]]
name = "sav_pipe"
lef = "build/sav_pipe/abstract/sav_pipe.lef"
gds = "build/sav_pipe/final/sav_pipe.gds"
lib = { slow = "build/sav_pipe/abstract/sav_pipe_slow.lib", fast = "build/sav_pipe/abstract/sav_pipe_fast.lib", typical = "build/sav_pipe/abstract/sav_pipe_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sav_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sav_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in each clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# drivers and loads: the chip's buffers drive every input, clocks too, and every output drives a
# neighbour's input buffer and about 20 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# lane phase to the adjacent parser, with the budget of a verdict
[[timing.port]]
name = "hdr_slot*"
output_ns = [0.0, 0.32]

# shift mode keeps the functional budgets
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = "vrd_*"
modes = ["shift"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# scan ports: no outside budget in func, the tester's in shift
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
