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

Budgets of the 1.2 GHz grade
----------------------------

The 1.2 GHz grade runs clk_core at 833 ps with 25 ps of setup uncertainty,
which leaves 808 ps for the path. Kept at 300 ps for each end, a crossing
would leave the top's wires 208 ps, so the budgets are set again from what
each end of each crossing uses in the layouts of release 1.3 and in the
grade's first layouts (record *Plan of the 1.2 GHz grade*).

The front end's pins for the lanes lie over the lanes' own pins across the
12 um channel, and timed flat at 833 ps the crossings between them keep
between 388 and 462 ps of slack. The top's wire on these crossings needs a
small part of its 208 ps. The lanes' inputs end in port flops beside the north
pins and use at most 201 ps, so they give up 50 ps and keep 250 ps. The front
end's operations and load rows leave the issue stage and the row aligner deep
inside the partition and used up to 338 ps, so they take 100 ps and keep
400 ps, which leaves the top 158 ps for the channel. The store rows, the thread
control and status and the accumulator commands keep 300 ps at each end.

The partial sums are the one crossing that the top cannot pass. The pair
adders' path from the lanes' pins through the wire and the adder to the pair
register took about 552 ps in release 1.3, so the lanes' partial-sum outputs
keep 250 ps (they used 266 ps in the grade's first lane) and the top gets
558 ps.

The reset-gated AXI4 outputs have no wire time to trade. With 410 ps outside,
about 20 ps for the top's port buffer and 250 ps kept by the top, 128 ps would
remain in the front end for the input buffer, the gate and the output buffer.
The grade stands the top's core reset register in the west strip beside the
front end's reset pin, so the top keeps 150 ps for the register's clock to
output and the short wire, and the gated outputs have 808 - 430 - 150 = 228 ps.
Each gate that drives an AXI4 output drives nothing else, so that its delay is
that of the port's own load.

The top's scan ports are timed at 30% of 833 ps (250 ps), which with the wire
to the far lane gives the partitions' scan ports 430 ps. Shift mode is as for
the 1.1 GHz grade.

==============================  =========  =========  ==============  =============
Ports                           Level      Direction  External (ps)   Inside (ps)
==============================  =========  =========  ==============  =============
op_*, ld_*, acc_*               lane       in         558             250
st_*                            lane       out        508             300
psum_*                          lane       out        558             250
op_*, ld_*                      fe         out        408             400
ctl_*, st_*                     fe         in         508             300
sts_*, accc_*                   fe         out        508             300
axi_*                           fe         in, out    430             378
rst_n                           lane       in         300             508
rst_n                           fe         in         150             658
scan_*, test_mode               lane, fe   in, out    430             378
every port (shift)              lane, fe   in, out    4000            5700
axi_*                           top        in, out    410             398
scan_in, scan_out               top        in, out    30% of clock    the rest
==============================  =========  =========  ==============  =============

The grade's constraints are ``flow/constraints/LEVEL_1g2.sdc``, and its sign-off
configurations ``signoff/LEVEL_1g2.toml`` hold the partitions to the same
figures.
