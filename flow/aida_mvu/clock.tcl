# Top-level clock tree

# Estimate tree wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

set cts_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 25

# Clock nets take single-width wires, because the channel has no horizontal tracks to spare
set cts_ndr none
# The tree's trunk runs along the channel, and one of its nets reached 221 um from one buffer, whose far ends saw
# 90 ps of transition at SS after routing against the SDC's 80 ps. Sign-off's extraction read the channel's long
# nets up to 11% slower than the flow's, so no tree net reaches further than 85 um unrepeated (at 70 um the
# worst was 57 ps, but the top's registers came 38 ps later).
set clock_max_wire_length 85
set cts_cluster_size 20
set cts_cluster_diameter 40
set macro_clock_levels 2

# The front end's registers keep time with the top's, since its AXI4 ports and its ports to the accumulators are
# budgeted from one mean clock arrival. The lanes are left where the tree builder puts them, about 60 ps ahead of
# the top's registers, which the pair adders behind their partial sums use.
set partition_clock_align {u_fe clk_core clk_core}
set partition_clock_max_buffers 12

# The routed tree reached the top's registers 13% later than the placement estimate said (567 against 499 ps at
# SS), while the short branch to the front end's pin did not grow
set partition_clock_wire_growth 0.13
