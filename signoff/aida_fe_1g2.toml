# Front-end partition sign-off, 1.2 GHz grade
include = "signoff/aida_fe_1g2.limits.toml"
design = "designs/aida_fe_1g2.json"

# Build folder of the grade, which make GRADE=1g2 BUILD=... moves
[vars]
build = "build/1g2"

[files]
synth = "$build/aida_fe/synth/aida_fe.v"
def = "$build/aida_fe/final/aida_fe.def"
gds = "$build/aida_fe/final/aida_fe.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/aida_fe_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aida_fe_shift.sdc"]

# Port budgets of the grade, derived in the budget notes
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["ctl_*", "sts_*", "accc_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.508]
output_ns = [0.0, 0.508]

[[timing.port]]
name = ["op_*", "ld_*"]
modes = ["func"]
output_ns = [0.0, 0.408]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.15]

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

# Instruction and scratchpad SRAMs, and the lanes' register files that the top's bench also runs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the write path ends a burst by its AWLEN count, and an assertion alone compares WLAST with it"

# Registers that the register-by-register comparison can't pair
[[retimed]]
registers = ["u_mem.u_axi.u_write.entry_addr*"]
reason = "synthesis re-encodes the AXI4 write entries' address registers; the equivalence checker proves the routed netlist equal to the RTL"
