# Top-level clock tree

# Estimate tree wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# The fast buffer in SLVT: the top's registers lie along the whole channel, and in LVT their tree from the west
# edge was eight levels and 385 ps deep at SS
set cts_buffer BUFx12f_ASAP7_75t_SL
unset_dont_use [get_lib_cells */$cts_buffer]
set cts_max_skew 25

# Clock nets take single-width wires, because the channel has no horizontal tracks to spare
set cts_ndr none
# The top's register tree runs along the channel, and one of its nets reached 221 um from one buffer, whose far
# ends saw 90 ps of transition at SS after routing against the SDC's 80 ps. Sign-off's extraction read the channel's
# long nets up to 11% slower than the flow's, so no tree net reaches further than 70 um unrepeated: at 85 um a net
# with eight loads spread 82 um east and 27 um west of its driver saw 79.5 ps after routing. The registers come
# later for it, which the delay line at the root of their tree would otherwise have to give.
set clock_max_wire_length 70
set cts_cluster_size 20
set cts_cluster_diameter 40
set macro_clock_levels 2

# The partitions hang on a trunk of their own along the channel, and the tree builder clocks the top's registers.
# The trunk takes the fast buffer in SLVT too, one size up: with BUFx12 in LVT the last lane's pin came 56 ps later
# at SS. No segment is longer than 85 um: three segments of 105 um reached the last lane's pin, 315 um from the port,
# about 15 ps sooner than four, but the far end of the one that carries the front end's tap saw 74.6 ps of
# transition at SS after routing, which sign-off's extraction reads up to 11% slower against the 80 ps limit.
set clock_trunk_script $flow_root/flow/aida_mvu/trunk.tcl
set partition_clock_pins {clk_core}
set trunk_buffer_master BUFx16f_ASAP7_75t_SL
# A tap drives one partition clock pin beside it and no wire, so it takes a smaller fast buffer than the trunk, with
# half its input capacitance (1.20 against 2.34 fF at SS) and less delay of its own. Timed again with this tap on run
# release_1_5's routed top, every partition's registers came 4.4 to 5.8 ps sooner at SS (record Clock distribution,
# attempt 7).
set trunk_tap_master BUFx6f_ASAP7_75t_SL
set trunk_segment 85
set trunk_ndr clock_trunk

# Offsets of the partitions' registers from the top's mean arrival (ps at SS), the first pattern that matches
# counting. Lanes 0 and 1 run one delay buffer ahead of the top's registers, since the pair adder of their partial
# sums takes the longer wires: level with the top, sign-off read the partial sum from lane 1 into
# u_accumulator.u_pair01.pair_q[31] at -9.8 ps of setup at SS. The other groups keep one time.
set trunk_offsets {u_fe 0 u_lane0 -27 u_lane1 -27 u_lane* 0}
set trunk_max_delay_buffers 12

# A group gets as many delay buffers as fit whole into its shortfall, each 27 ps at SS as routed (26 to 32 ps in
# the delay lines of the first routed tops). On placement estimates a buffer read only about 20 ps, and counting
# by them put the lanes up to 25 ps late.
set trunk_delay_master BUFx4_ASAP7_75t_L
set trunk_delay_step 27
