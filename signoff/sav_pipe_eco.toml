include = "signoff/sav_pipe.limits.toml"
design = "designs/sav_pipe_eco.json"

[files]
synth = "build/eco/sav_pipe/synth/sav_pipe.v"
def = "build/eco/sav_pipe/final/sav_pipe.def"
gds = "build/eco/sav_pipe/final/sav_pipe.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/sav_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sav_pipe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# drivers and loads: a repeater or register of the top drives every input, and every output drives one
# repeater input of the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# port budgets, derived from the top's in the specification
[[timing.port]]
name = "hdr_slot*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "hdr_*"
input_ns = [0.0, 0.31]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "upd_ready"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "upd_busy"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "upd_error"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "vrd_*"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "cnt_*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

# the revision is mapped onto the base partition's routed database
[frozen]
start = "build/sav_pipe/final/sav_pipe.def"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["_25026_", "_25033_", "_25034_"]
reason = "the base gates of the old state logic drove only the two state registers, so they had no load left once the revision's gates drove those registers, and the stage removed them. The names are those of the base netlist since r17, as the stage's log lists them (eco: removed)"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 150

[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 150
