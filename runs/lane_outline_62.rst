Lane outline for 62%
====================

Cause
-----

Releases 1.0 and 1.1 kept the lane's outline of the RTL freeze, 82.728 x
142.290 um. It had been sized for a netlist that an earlier, crosstalk-aware
repair had grown; timed by the libraries' tables, as sign-off times it, the
routed lane needed 3,266 fewer cells and filled 58.2% of its core (run
release_1_1) against the specification's 62%.

Outline
-------

The derivation is in the floorplan document, section *Lane outline*. In
short: the front end keeps its outline and spans the four lanes, so the lane
stays 82.728 um wide; the routed lane's congestion is vertical, in the
datapath below the north pins, so the width (the vertical tracks) is kept
and the control band above the register-file stacks gives up the height. The
floorplan stage now derives the height from the netlist's area at the fixed
width, with the growth measured on the routed lane of release 1.1 (1.107):
core 80.568 x 131.760 um, die 82.728 x 133.920 um.

Attempts
--------

All lane runs used the same netlist (the synthesized lane is unchanged) and
six threads. Figures are the flow's (``build/aida_lane/reports/summary.txt``)
unless named as sign-off's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Result
   * - 1
     - The new outline alone, with the clock tree of release 1.1
     - At global route 62.67%, overflow 16, setup +5.4 ps at SS, hold
       +10.9 ps at FF. The outline routes and closes; judged good enough to
       go on.
   * - 2
     - The constraints' new clock transition limit of 80 ps (record
       *Clock transition*), with the register-file clock buffers on a spine
       buffer for each pair of banks, fed from one level further up
     - With the limit alone, the four register-file buffers of a macro
       column hung on one level-2 net 84 um long, whose far loads saw 144 ps
       (release 1.1 had 109.5 ps there at sign-off's extraction). The spines
       moved the long wire to the root net, which they loaded across the
       whole lane: 84 ps. Dropped.
   * - 3
     - The register-file clock buffers one level above the register leaves,
       each on a local net
     - At global route 62.34%, overflow 10, +15.2 / +10.6 ps, worst clock
       transition 65 ps. Routed: 62.34%, 0 router violations, +18.3 /
       +10.4 ps in the flow; sign-off +32.6 / +10.3 ps. Released.

The congested gcells of the released lane at global route, in 10 um bins,
lie where those of release 1.1 lay (``flow/scripts/congestion.py`` on
``6_grt_congestion.rpt``):

.. list-table::
   :header-rows: 1

   * - Lane
     - Overflow (horizontal, vertical)
     - Bins with most
   * - release 1.1
     - 10 (2, 8)
     - x 40 to 50, y 90 to 100 um: 6; x 60 to 70, y 30 to 40 um: 2
   * - 62%
     - 10 (1, 9)
     - x 40 to 50, y 70 to 80 um: 7; single gcells elsewhere

The row-mask change's endpoints at global route of the released base lane,
at SS: the partial sums (``psum_q``) +15.2 ps, the closest; the write
enables of the register files +367.9 ps. The routed figures of both
revisions, with sign-off's parasitics, are ``make check-eco-paths``'s
(see *Results* below).

The top
-------

The top's floorplan follows from the lanes: die 354.942 x 255.960 um, aspect
1.39 (release 1.1: 354.942 x 264.330 um, 1.34), the front end at y =
146.976 um and a channel of exactly 12.000 um. Its clock trees had to meet
the new transition limit too; at the top the tree builder bounds its leaves
but not its own trunk, which runs the length of the channel. Attempts, all
on the same top netlist and partitions (flow figures after routing):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst clock transition at SS
     - Setup / hold (flow)
     - Note
   * - tree as in release 1.1
     - 90.5 ps (trunk net of 221 um)
     - +1.8 / +10.2 ps
     - over the limit
   * - non-default rule (double width) on the upper half of the tree
     - 95.8 ps
     - +3.4 / +10.0 ps
     - worse; dropped
   * - the router's own repair of long clock wires at 100 um
     - 111.3 ps
     - +11.1 / +5.0 ps
     - it put a weak BUFx3 on the trunk; dropped
   * - a tree buffer halfway to each far load of any tree net reaching
       beyond 100 um
     - 75.1 ps
     - +17.8 / +6.9 ps
     - too close to the limit for sign-off's extraction, which read the
       channel's long nets up to 11% slower than the flow
   * - the same beyond 70 um
     - 57.3 ps
     - +1.1 / +5.4 ps
     - the top's registers 38 ps later
   * - the same beyond 85 um
     - 51.7 ps
     - +8.8 / +5.9 ps
     - sign-off +9.9 / +3.9 ps: the pass-through's first flops lost hold
       behind the repeated clk_pass trunk
   * - 85 um, and 10 ps of hold in hand at the top (was 5)
     - 54.4 ps
     - +1.6 / +10.4 ps
     - sign-off +10.9 / +10.9 ps. Released.

The attempts are the rows of run lane_outline_62 in the run table
(``runs/runs.csv``), flow figures after routing; settings that were not
committed as such read ``trial``.

The row-mask revision was made again by its script on the new routed lane:
69 cells added, none moved or resized, 6 removed (release 1.1: 95 added);
its eight mask flops sit on an existing clock leaf beside the operation
register and are spliced into an existing scan chain.

Results
-------

Before: run release_1_1. After: run release_1_2 (figures from each level's
sign-off report, the flow's global-route overflow, and ``make
check-clock-tree`` for insertion delay and skew). Setup at SS and hold at FF
are sign-off's worst slack in func mode; power is at TT on the sign-off
workload; IR drop is static, the worse rail.

.. list-table:: Lane
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Die / core (um)
     - 82.728 x 142.290 / 80.568 x 140.130
     - 82.728 x 133.920 / 80.568 x 131.760
   * - Die / core area (um2)
     - 11,771 / 11,290
     - 11,079 / 10,616
   * - Utilization
     - 58.20%
     - 62.34%
   * - Cells, cell area (um2)
     - 34,664, 4,650.8
     - 34,915, 4,700.8
   * - Wirelength (um)
     - 260,765
     - 256,382
   * - Global-route overflow
     - 10
     - 10
   * - Setup WNS / TNS at SS
     - +25.4 ps / 0
     - +32.6 ps / 0
   * - Hold at FF
     - +9.7 ps
     - +10.3 ps
   * - Static IR drop
     - 0.333%
     - 0.333%
   * - Power at TT
     - 72.2 mW
     - 72.2 mW
   * - clk_core insertion at SS (mean), skew
     - 237.7 to 284.8 ps (249.4), 47.1 ps
     - 237.4 to 284.7 ps (246.7), 47.3 ps
   * - Worst clock-tree transition at SS
     - 109.5 ps (no limit)
     - 64.5 ps (limit 80 ps)

The row-mask change's endpoints in the routed lanes of release 1.2, with
sign-off's parasitics (``make check-eco-paths``), setup at SS / hold at FF,
base and row-mask revision:

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Row mask
   * - Register-file write enables
     - +371.5 / +46.0 ps
     - +370.9 / +46.0 ps
   * - Partial sums
     - +32.6 / +38.1 ps
     - +32.6 / +38.1 ps
   * - Slot valid flops
     - +265.4 / +26.6 ps
     - +196.1 / +26.9 ps
   * - Load and accumulator row valid flops
     - +101.6 / +22.2 ps
     - +95.0 / +8.1 ps
   * - Mask flops
     - (none)
     - +84.0 / +26.3 ps

The closest, the row valid hold of +8.1 ps in the revision (release 1.1:
+11.0 ps), runs from the lane's ``acc_valid`` input through the mask gating;
it is positive with the 8 ps hold uncertainty included.

.. list-table:: Front end (outline unchanged)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Die / core (um)
     - 342.936 x 107.730 / 340.740 x 105.570
     - the same
   * - Utilization
     - 61.77%
     - 61.35%
   * - Cells, cell area (um2)
     - 89,601, 13,669.8
     - 88,463, 13,518.4
   * - Wirelength (um)
     - 801,030
     - 800,748
   * - Global-route overflow
     - 313
     - 338
   * - Setup WNS / TNS at SS
     - +25.5 ps / 0
     - +19.9 ps / 0
   * - Hold at FF
     - +8.5 ps
     - +8.1 ps
   * - Static IR drop
     - 0.479%
     - 0.478%
   * - Power at TT
     - 94.0 mW
     - 94.1 mW
   * - clk_core insertion at SS (mean), skew
     - 346.1 to 394.5 ps (375.6), 48.4 ps
     - 371.6 to 406.2 ps (392.3), 34.6 ps
   * - Worst clock-tree transition at SS
     - 66.1 ps (no limit)
     - 53.7 ps (limit 80 ps)

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Die (um), aspect
     - 354.942 x 264.330, 1.34
     - 354.942 x 255.960, 1.39
   * - Die area (um2)
     - 93,822
     - 90,851 (-3.2%)
   * - Utilization (partitions and own cells)
     - 92.96%
     - 93.08%
   * - Own cells, cell area (um2)
     - 18,518, 3,026.0
     - 19,779, 3,153.6
   * - Wirelength (um)
     - 337,454
     - 339,121
   * - Global-route overflow
     - 7,541
     - 5,750
   * - Setup WNS / TNS at SS
     - +6.0 ps / 0
     - +10.9 ps / 0
   * - Hold at FF
     - +9.3 ps
     - +10.9 ps
   * - Flat clk_core setup / hold
     - +3.5 / +5.7 ps
     - +24.6 / +6.6 ps
   * - Static IR drop (top's grid)
     - 0.825% VSS, 0.59% VDD
     - 0.838% VDD, 0.72% VSS
   * - Power at TT (whole unit)
     - 396.9 mW
     - 397.5 mW
   * - clk_core insertion at SS, flat (mean)
     - 466.0 to 601.2 ps, skew 135.2 ps; top's registers 555.4, front end
       582.3, lanes 477.6 to 488.6
     - 496.4 to 625.8 ps, skew 129.4 ps; top's registers 599.1, front end
       611.8, lanes 505.7 to 511.9
   * - Worst clock-tree transition at SS
     - clk_core 109.5 ps (in a lane), clk_pass 116.5 ps, clk_fab 39.0 ps
     - every clock within 80 ps (``make check-clock-slew``)

The outline cost nothing in timing at the lane (+7.2 ps of setup, +0.6 ps of
hold) and saved 1.7% of its wire. The front end's layout was rebuilt only for
the clock transition limit: its tree now aims its leaves at 62 ps, which cost
17 ps of insertion and 5.6 ps of setup on the instruction SRAM's read into the
multiplier operands, and took its skew from 48.4 to 34.6 ps. The top's die is
8.4 um shorter and 3.2% smaller. Its own cell count grew by 1,261 (the
repeaters of its trunk, the hold buffers of its 10 ps hold margin and their
repair), and its global-route overflow fell by a quarter with the shorter
partitions. The drop in the top's grid moved from VSS to VDD with the bump
grid centred on the die, and its worst rose from 0.825% to 0.838%.

Clock insertion
---------------

What sets it, at SS:

* Lane (237 to 285 ps): depth, not wire. The path to a register is seven
  cells: the root, one level, a leaf buffer, the slot's clock gate (ICGx1,
  41 ps), and three levels of the tree built below each gate, at about 35 ps
  each. The shorter lane removed 8.4 um of the longest branch and 2.7 ps of
  the mean.
* Front end (372 to 406 ps): the width. Its clock pin is on the west edge
  with the AXI4 port, and its tree spans 341 um to the scratchpad in the east.
  The transition limit added one level in places (+17 ps mean).
* Top (575 to 620 ps at its own registers): the front end. The tree builder
  balances the top's registers against the front end's, which lie 392 ps
  behind its clock pin, so the top's tree is a chain of up to 16 buffers,
  many with a fanout of one, and the front end gets five buffers ahead of its
  pin to meet the top's mean (``partition_clock_align``). The lanes are left
  about 90 ps ahead, which the pair adders behind their partial sums use. The
  trunk's repeaters for the transition limit put another 20 to 45 ps on the
  whole tree.

The new floorplan did not allow a shorter tree: the lane's height is not
what sets its depth, and the top's insertion follows the front end's, whose
outline and pin edge stay. The transition limit lengthened it instead, by
25 to 45 ps over the levels, and cut the skew at each level (front end 48.4
to 34.6 ps, top's registers 50.1 to 44.7 ps, over all levels 135.2 to
129.4 ps). A shorter top would need the front end's clock pin, and its tree,
at the middle of its south edge, next to the channel; that is a front-end
floorplan change not made here. Chip integration must still balance
500 to 626 ps of insertion at SS (``doc/integration.rst``).
