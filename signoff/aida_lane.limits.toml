# Aida-MVU lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze, sized for 62% utilization (82.728 x 142.290 um)
[[goal]]
figure = "die_area_um2"
max = 11790.0
