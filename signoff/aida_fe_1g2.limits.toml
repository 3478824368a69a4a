# Aida-MVU front-end partition, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000

[limits]
# The 3% shared as 0.75% in each partition and 2.25% at the top
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 2.5 mW at 1.1 GHz, scaled with the clock
macro_mw.fakeram_256x64 = 2.73

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# The 1.1 GHz grade's outline of release 1.3 (342.936 x 107.730 um)
[[goal]]
figure = "die_area_um2"
max = 36945.0
