# Aida-MVU top level, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
# The 3% shared as 0.75% in each partition and 2.25% at the top
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_pass"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# Every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# AXI4 slave on clk_core
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# AHB-Lite slave on clk_fab
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Pass-through on clk_pass, neighbours north and south
[[timing.port]]
name = ["pass_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["pass_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Interrupt on clk_core
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.36]

# Tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained int8 matrix-vector throughput of the workload run
[[goal]]
figure = "bench_dot_macs_per_cycle"
min = 128.0

# The 1.1 GHz grade's outline of release 1.3 (354.942 x 255.960 um)
[[goal]]
figure = "die_area_um2"
max = 90852.0
