# Top-level sign-off, 1.2 GHz grade
include = ["signoff/aida_mvu_1g2.limits.toml", "signoff/aida_mvu_1g2_power.toml"]
design = "designs/aida_mvu_1g2.json"
patience = 3

# Build folder of the grade, which make GRADE=1g2 BUILD=... moves
[vars]
build = "build/1g2"

[files]
synth = "$build/aida_mvu/synth/aida_mvu.v"
def = "$build/aida_mvu/final/aida_mvu.def"
gds = "$build/aida_mvu/final/aida_mvu.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/aida_mvu_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aida_mvu_shift.sdc"]

# Scan ports in functional mode, at 30% of each chain's clock as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Partitions, hardened and signed off at their own level
[[macro]]
name = "aida_fe"
lef = "$build/aida_fe/final/aida_fe.lef"
gds = "$build/aida_fe/final/aida_fe.gds"
lib = { slow = "$build/aida_fe/final/aida_fe_ss.lib", typical = "$build/aida_fe/final/aida_fe_tt.lib", fast = "$build/aida_fe/final/aida_fe_ff.lib" }

[[macro]]
name = "aida_lane"
lef = "$build/aida_lane/final/aida_lane.lef"
gds = "$build/aida_lane/final/aida_lane.gds"
lib = { slow = "$build/aida_lane/final/aida_lane_ss.lib", typical = "$build/aida_lane/final/aida_lane_tt.lib", fast = "$build/aida_lane/final/aida_lane_ff.lib" }

# SRAM macros inside the partitions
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

# AHB-Lite inputs that the CSR window does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the CSR window decodes the word address HADDR[7:2] alone, and the slave serves every burst kind, protection and NONSEQ or SEQ transfer alike"

# Crossings between clk_fab and clk_core, and the raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "pass_rst_n"]
reason = "each raw reset asserts its domain's reset synchronizers asynchronously and is released on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q*", "u_csr.ack_q*", "u_csr.ready_q*"]
reason = "four-phase request and acknowledge between the AHB slave and the CSR block, and the CSR block's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.addr_q*", "u_ahb_slave.write_q*", "u_ahb_slave.wdata_q*", "u_csr.rdata_q*"]
reason = "address, write data and read data are held while the request or acknowledge is high, and are sampled only behind the synchronized handshake"
