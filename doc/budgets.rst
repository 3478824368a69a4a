Port budgets
============

The partitions are constrained on their own, so each port needs an external
delay that stands for the part of the cycle spent outside the partition. Every
partition port is a register output or feeds a register with at most buffering
between, so each budget follows from one path: a register in one level, the
wires of the top level, and a register in the other level.

The figures below are for clk_core in functional mode. The period is 909 ps and
the setup uncertainty 27.3 ps, which leaves 882 ps for the path itself. Budgets
count from the mean clock arrival at the registers, and every minimum delay is
0 ps, so hold at a port is met inside the partition that owns the register.

Derivation
----------

A crossing of the channel between port registers of two levels (fe to a lane,
a lane to fe, fe to the top, the top to a lane) is one cycle. Each end keeps
300 ps inside its own level, from the clock to its pin or from its pin to the
register with its setup, and the top's wires between the pins get the
remaining 282 ps. The external delay seen by either partition is therefore
882 - 300 = 582 ps. The lanes' partial sums follow the same rule, because the
top's pair adders sit at the lanes' common edge and are timed at the top.

The AXI4 ports of fe pass through the top without a register. The
specification gives 410 ps outside the die, and the top's port buffer and the
12 um west strip add about 20 ps, so fe sees 430 ps and keeps 452 ps.

The synchronized core reset leaves the top's reset synchronizer in the west
strip and crosses the die to reach fe and the four lanes. The top keeps 300 ps
for its last register and the wire to the far lane, so each lane has 582 ps
for its own reset tree. fe's reset pin lies next to the west strip, and fe also
gates the AXI4 ready and valid outputs with it, so the top keeps only 250 ps
there. The gated outputs then have 882 - 250 - 430 = 202 ps for the input
buffer, one gate and the output buffer.

In functional mode the top's scan ports are timed at 30% of their chain's
clock (273 ps on clk_core), as in shift. The wire from the west edge to the
far lane adds up to about 180 ps, so the partitions' scan ports see 450 ps.
The scan enable and the clock-gate test enable are held by case analysis in
both modes and carry the same figure.

In shift mode every clock runs at 10 ns with 300 ps of setup uncertainty. The
top's ports take the specification's 30% (3.0 ns), and the partitions take 40%
(4.0 ns), which leaves 1 ns for the top's wiring and 5.7 ns inside the
partition.

Budgets
-------

==============================  =========  =========  ==============  =============
Ports                           Level      Direction  External (ps)   Inside (ps)
==============================  =========  =========  ==============  =============
op_*, ld_*, acc_*               lane       in         582             300
st_*, psum_*                    lane       out        582             300
ctl_*, st_*                     fe         in         582             300
sts_*, accc_*, op_*, ld_*       fe         out        582             300
axi_*                           fe         in, out    430             452
rst_n                           lane       in         300             582
rst_n                           fe         in         250             632
scan_*, test_mode               lane, fe   in, out    450             432
every port (shift)              lane, fe   in, out    4000            5700
axi_*                           top        in, out    410             472
ahb_* (clk_fab)                 top        in, out    1000            1425
pass_in, pass_out (clk_pass)    top        in, out    500             470
irq                             top        out        360             522
scan_in, scan_out               top        in, out    30% of clock    the rest
every port (shift)              top        in, out    3000            6700
==============================  =========  =========  ==============  =============

The constraints that carry these figures are in ``flow/constraints``, one file
for each level and mode, and the sign-off configurations hold the partitions to
the same figures.
