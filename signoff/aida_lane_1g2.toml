# Lane partition sign-off, 1.2 GHz grade
include = "signoff/aida_lane_1g2.limits.toml"
design = "designs/aida_lane_1g2.json"

# Build folder of the grade, which make GRADE=1g2 BUILD=... moves
[vars]
build = "build/1g2"

[files]
synth = "$build/aida_lane/synth/aida_lane.v"
def = "$build/aida_lane/final/aida_lane.def"
gds = "$build/aida_lane/final/aida_lane.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/aida_lane_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aida_lane_shift.sdc"]

# Port budgets of the grade, derived in the budget notes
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

# Register-file macros, and the scratchpad SRAMs that the top's bench also runs
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["op_rowmask", "ld_rowen", "acc_rowen"]
reason = "the row-mask change reads them"
