# Front-end clock tree

# Estimate tree wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

set cts_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 25
set cts_ndr half
set cts_cluster_size 20
set cts_cluster_diameter 40

# Macro clock pins hang on the register tree after it is built
set macro_clock_levels 1
