# Lane partition sign-off, 1.2 GHz grade, row-mask revision
include = "signoff/aida_lane_1g2.limits.toml"
design = "designs/aida_lane_1g2_eco.json"

# Build folder of the grade, which make GRADE=1g2 BUILD=... moves
[vars]
build = "build/1g2"

[files]
synth = "$build/aida_lane_eco/synth/aida_lane.v"
def = "$build/aida_lane_eco/final/aida_lane.def"
gds = "$build/aida_lane_eco/final/aida_lane.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/aida_lane_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aida_lane_shift.sdc"]

# Port budgets, as for the grade's base revision
[[timing.port]]
name = ["op_*", "ld_*", "acc_*", "psum_*"]
modes = ["func"]
input_ns = [0.0, 0.558]
output_ns = [0.0, 0.558]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.508]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The change starts from the routed base revision, whose ports, outline and clock tree stay
[frozen]
start = "$build/aida_lane/final/aida_lane.def"
keep = ["pins", "outline", "clock_tree"]
except = ["rowmask_q*"]
reason = "the eight row-mask registers are new sinks of existing clock leaves, which gain no buffer"

# At most 300 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
