Clock distribution
==================

Cause
-----

In release 1.2 (run release_1_2) clk_core reached the registers 496.4 to
625.8 ps after the top's clock port at SS. The front end's clock pin was on
its west edge, so its tree spanned 341 um and its registers sat 372 to
406 ps behind the pin, and the tree builder balanced the top's registers
against them with chains of up to 16 buffers, many with a fanout of one.
The lanes were left 90 ps ahead of the top's registers. The pair adders
behind the partial sums then needed 130 to 200 ps of hold buffers on paths
that setup left 1.6 ps.

Design
------

The derivation is in the floorplan document, section *Clock distribution*.
In short: the port enters on the west edge at the middle of the channel;
the front end's clock pin moves to the middle of its south edge; a trunk of
``BUFx16f_ASAP7_75t_SL`` buffers runs east along the channel on wires of
twice the width and spacing, no segment longer than 85 um; each partition
pin has a tap buffer beside it; the tree builder clocks the top's registers
in ``BUFx12f_ASAP7_75t_SL``; and a stage of its own times each group at SS on
the placed database and puts whole ``BUFx4_ASAP7_75t_L`` delay buffers (27 ps
each as routed) ahead of every group that is short of the latest one.

Attempts
--------

Each attempt rebuilt the top from its floorplan on the front end with the
moved clock pin (the lane is that of release 1.2), with six threads, on
changes that were committed only with attempt 5 (commit eb6a6af). The
insertion is ``make check-clock-tree`` on the routed top at SS (its clk_core
registers of every level, from the top's clock port); the flow's own
figures of each attempt are rows ``clock_distribution_N`` of
``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Insertion at SS
   * - 1
     - Trunk of four ``BUFx12_ASAP7_75t_L`` at 85 um, the partitions' pins
       straight on it; groups balanced on placement estimates in the clock
       stage's own session, the front end 20 ps and the lanes 10 ps after the
       top's registers
     - 419.8 to 507.1 ps, skew 87.3 ps. The stage read each partition pin
       on the trunk about 50 ps late, took a reference that was too late,
       and delayed every group to it (lane 1 got five buffers).
   * - 2
     - The top's register tree in ``BUFx12f_ASAP7_75t_SL`` (estimated
       233 ps deep, where attempt 1's routed 385 ps), a tap buffer at each
       partition pin, the trunk in the same buffer on double-width wires,
       the balance in a session of its own, all offsets 0
     - 402.2 to 490.0 ps, skew 87.8 ps. The estimates read a delay buffer
       at about 20 ps against 26 to 32 ps routed, and lanes 2 and 3 got one
       buffer each that they did not need.
   * - 3
     - Three trunk segments of 110 um, the clock nets above the registers on
       M6 and M7
     - 386.5 to 456.8 ps, skew 70.3 ps. The far end of the middle segment,
       which carries the front end's tap, saw 78.9 ps of transition in the
       flow, over the limit at sign-off's extraction.
   * - 4
     - Three even segments of 105 um in ``BUFx16f_ASAP7_75t_SL``, delay
       buffers counted whole at 27 ps each
     - 357.1 to 456.5 ps, skew 99.4 ps; 74.6 ps of transition at the same
       place. Triple-width trunk wires gave 457.2 ps and 77.4 ps.
   * - 5
     - Four segments of 78.9 um, within the 85 um that keeps the transition
       limit
     - 380.6 to 460.7 ps, skew 80.1 ps; worst clock transition 70.6 ps in
       the flow, on a clk_pass leaf. Run release_1_3 first built this top
       from commit 0dc0755 (the same DEF, 5ed40965), and its sign-off read
       the partial sum from lane 1 into ``u_accumulator.u_pair01.pair_q[31]``
       at -9.8 ps of setup at SS, the four next endpoints the same bus at
       +8.9 to +19.9 ps.
   * - 6
     - Lanes 0 and 1 one delay buffer (27 ps) ahead of the top's registers,
       as a designed offset (released, commit dac7ca8)
     - 357.3 to 469.4 ps, skew 112.1 ps (85.1 ps beyond the
       offsets); lane 3 came 8.7 ps later than in attempt 5, on routing
       alone.
   * - 7
     - The partitions' taps in ``BUFx6f_ASAP7_75t_SL`` in place of the
       trunk's ``BUFx16f`` (commit 1195e63), on release 1.5's RTL and front
       end; run release_1_6
     - 353.2 to 461.0 ps, skew 107.8 ps (86.8 ps beyond the offsets).
       Release 1.5's top had reached 471.1 ps; see *Release 1.6: taps*.

Trunk and taps as routed
------------------------

Arrivals at SS on the released top (late, with the flow's extraction), in
ps. The expected figure is the balance stage's estimate of the mean arrival
at each group's registers before any delay buffer
(``build/aida_mvu/logs/4_cts_align.log``); the routed figures are
``make check-clock-tree``'s means.

.. list-table::
   :header-rows: 1

   * - Group
     - Tap
     - Expected, registers
     - Delay buffers
     - Routed, pin
     - Routed, registers (mean)
   * - top's registers
     - root of their tree at the port
     - 232.9
     - 5
     - 150.6 at the tree's root
     - 409.0
   * - lane 0
     - x = 50.1 um, trunk segment 0
     - 284.3
     - 2
     - 128.4
     - 366.6
   * - lane 1
     - x = 143.3 um, segment 1
     - 313.3
     - 1
     - 149.1
     - 387.1
   * - front end
     - x = 183.5 um, segment 2
     - 378.0
     - 0
     - 152.7
     - 425.0
   * - lane 2
     - x = 223.6 um, segment 2
     - 343.3
     - 1
     - 190.2
     - 428.4
   * - lane 3
     - x = 316.8 um, segment 3
     - 370.7
     - 0
     - 192.7
     - 431.4

The trunk's four stages took 24.3, 26.5, 27.6 and 26.7 ps and its segments'
wires 12.5, 15.0 and 13.9 ps; the taps 18 to 23 ps, and the delay buffers
26 to 40 ps each (the first of a line, which takes the trunk's slower
transition, the longest). Routed, the lanes and the front end came 10 to
20 ps later against the top's registers than the estimates said: the front
end's registers stand 16.0 ps after the top's, lanes 0 and 1 42.4 and
21.9 ps before them (27 ps designed), lanes 2 and 3 19.4 and 22.4 ps after.

Before and after
----------------

Release 1.2 is run release_1_2, release 1.3 run release_1_3; the two
releases' final layouts were measured with the same ``make check-clock-tree``
(release 1.2's at TT and its tree counts for this record). Insertion is the
least / mean / greatest clk_core arrival at the registers, from the level's
clock pin, in ps. Power is sign-off's at TT on the workload, its clock group
and the total; slack is sign-off's, setup WNS at SS (TNS 0 in every run)
and hold at FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - SS
     - TT
     - FF
     - Skew at SS
     - Tree buffers, area
     - Clock / total power
     - Setup / hold
   * - aida_lane
     - 1.2 and 1.3
     - 237.4 / 246.7 / 284.7
     - 172.7 / 180.8 / 211.6
     - 134.8 / 143.2 / 169.6
     - 47.3
     - 212, 49.45 um2
     - 1.89 / 72.2 mW
     - +32.6 / +10.3 ps
   * - aida_fe
     - 1.2
     - 371.6 / 392.3 / 406.2
     - 280.6 / 292.9 / 304.8
     - 226.6 / 236.1 / 247.6
     - 34.6
     - 1,051, 245.18 um2
     - 9.25 / 94.1 mW
     - +19.9 / +8.1 ps
   * - aida_fe
     - 1.3
     - 293.5 / 303.5 / 329.9
     - 211.3 / 220.7 / 242.5
     - 164.4 / 174.4 / 195.5
     - 36.4
     - 1,010, 235.61 um2
     - 9.05 / 94.1 mW
     - +18.7 / +5.1 ps
   * - aida_mvu, every level
     - 1.2
     - 496.4 / 568.2 / 625.8
     - 367.3 / 422.9 / 467.7
     - 292.5 / 340.2 / 378.8
     - 129.4
     - clk_core 233, 54.35 um2 (the top's own)
     - 3.10 / 397.5 mW
     - +10.9 / +10.9 ps
   * - aida_mvu, every level
     - 1.3
     - 357.3 / 415.0 / 469.4
     - 263.8 / 315.1 / 362.9
     - 209.7 / 259.4 / 303.4
     - 112.1
     - clk_core 195, 50.26 um2 (the top's own)
     - 3.62 / 397.9 mW
     - +35.8 / +8.2 ps

At the top, the top's own registers moved from 575.4 / 599.1 / 620.1 ps to
387.4 / 409.0 / 430.5 ps at SS, the front end's from 591.1 / 611.8 /
625.8 ps to 415.1 / 425.0 / 451.4 ps and the lanes' means from 505.7 to
511.9 ps to 366.6 to 431.4 ps. clk_pass reaches its registers in 303.3 to
314.6 ps at SS (405.5 to 441.4 ps before), since its tree is built in the
same faster buffer, and clk_fab in 68.6 to 72.4 ps (92.7 to 94.7 ps); their
trees hold 104 buffers (27.29 um2) and 6 (1.57 um2), against 103 and 7.

The top's clock group rose from 3.10 to 3.62 mW at TT: the trunk's and
taps' BUFx16f buffers, the delay lines and the register tree in the larger
SLVT buffer; the front end's fell from 9.25 to 9.05 mW, and the unit's total
rose from 397.5 to 397.9 mW. The top's setup rose from +10.9 to +35.8 ps at
SS, its worst path now the partial sum from lane 3 into the pair adder of
lanes 2 and 3, and its hold fell from +10.9 to +8.2 ps at FF, inside the
accumulators (``g_thread[0].row_values_q`` to ``g_row[0].current_q`` of
lane 2's accumulator), whose registers hang on branches of the top's tree
43 ps apart; the flow's hold repair keeps 10 ps in hand by its own timing,
whose worst hold on the routed top was +10.1 ps.

The chains that only add delay went from the tree builder's to the clock
stage's own. In release 1.2 the check finds the front end's pin behind a
chain of six buffers, a leaf buffer and the five that the clock stage put
ahead of the pin to meet the top's mean, and one more pair in the top's
tree; in release 1.3 the top's tree holds only the delay lines of the
balance (five buffers at the root of the register tree, two ahead of
lane 0, one ahead of lane 1, one ahead of lane 2). Inside the front end the
tree builder keeps two chains of three of its own, which the check reports.
The front end lost 1.2 ps of setup and 3.0 ps of hold: its repair keeps
5 ps of hold in hand (``hold_margin``), which its worst path now reads
(+5.1 ps, from the issue stage's destination register to a load row
register). Its repair inserted 5,624 hold buffers (4,123 in release 1.2)
and 6,913 buffers for setup (2,982), so its cells grew from 88,463 to
93,522 and its utilization from 61.35% to 62.47%; which paths took them
was not traced.

Release 1.6: taps
-----------------

Release 1.5 rebuilt the top over its new front end, with the clock stage of
release 1.3, and the clock tree check measured 357.1 to 471.1 ps at SS, 1.7 ps
later than release 1.3 at lane 3's registers. The partitions' layouts were
release 1.3's, so the 1.7 ps came from the top's trunk. Timed flat on release
1.5's routed top (SS, the flow's extraction), lane 3's tap put out the clock at
194.0 ps (192.7 in release 1.3). The second trunk segment's wire took 18.8 ps
(15.0 in release 1.3): the router had taken it round M4 four times, past the
short M6 pieces that the pass-through's M7 wires leave in the channel, where
M6 is 50 to 97% full on every track. That segment had 22.5 fF of wire against
16 to 18 fF on the others, and the next trunk buffer's input took a 61.5 ps
transition.

Each tap drives one partition pin beside it and no wire, yet it was the
trunk's buffer. The same routed top was timed again with each tap replaced
(every tap, the wires as routed), in ps at SS:

.. list-table::
   :header-rows: 1

   * - Tap
     - Front end, latest
     - Lane 2, latest
     - Lane 3, latest
   * - ``BUFx16f_ASAP7_75t_SL`` (release 1.5)
     - 442.4
     - 468.6
     - 471.1
   * - ``BUFx12f_ASAP7_75t_SL``
     - 438.6
     - 465.7
     - 467.4
   * - ``BUFx6f_ASAP7_75t_SL``
     - 438.1
     - 462.4
     - 465.3
   * - ``BUFx4f_ASAP7_75t_SL``
     - 439.3
     - 463.1
     - 466.3
   * - ``BUFx8_ASAP7_75t_SL``
     - 446.9
     - 468.8
     - 473.4
   * - ``BUFx10_ASAP7_75t_SL``
     - 444.0
     - 467.1
     - 471.1

``BUFx6f`` has half the input capacitance of ``BUFx16f`` (1.20 against
2.34 fF at SS) on the trunk's far ends and less delay of its own, and put
every partition's registers 4.4 to 5.8 ps sooner. A ``BUFx24`` trunk was
slower: with all four trunk buffers swapped, lane 3 reached 489.4 ps.

Commit 1195e63 gives the taps ``BUFx6f`` and the top was built again from its
clock stage; the partitions' DEFs came out release 1.5's, byte for byte. The
balance estimated lane 3 at 364.3 ps and lane 2 at 337.5 ps, 26.8 ps short of
it, less than one whole delay buffer, so lane 2 had none (one before, which
took 38.6 ps behind the trunk's slow transition). As routed (flat, the flow's
extraction, in ps at SS):

.. list-table::
   :header-rows: 1

   * - Group
     - Delay buffers
     - Tap output
     - Registers, mean / latest
     - Release 1.5, mean / latest
   * - top's registers
     - 4
     - 
     - 386.8 / 412.6
     - 384.1 / 413.0
   * - lane 0
     - 2
     - 124.0
     - 362.4 / 400.5
     - 366.4 / 404.4
   * - lane 1
     - 1
     - 141.7
     - 380.1 / 418.1
     - 390.9 / 428.9
   * - front end
     - 0
     - 143.8
     - 401.6 / 432.3
     - 411.7 / 442.4
   * - lane 2
     - 0
     - 149.5
     - 388.6 / 426.6
     - 430.6 / 468.6
   * - lane 3
     - 0
     - 184.1
     - 423.0 / 461.0
     - 433.1 / 471.1

Of lane 3's 9.9 ps at its tap, 3.5 ps are the tap's own delay; the rest is
the second segment's route, which came out straighter this time (13.9 ps of
wire, 19.4 fF): the segment's route through the channel's M6 varies between
builds by a few ps, which this change does not remove. Lane 2 now sits 1.8 ps
after the top's registers (0 designed, 46.5 ps in release 1.5), lanes 0 and 1
24.4 and 6.7 ps before them (27 ps designed), the front end 14.8 ps after.
The flow read +0.5 / +14.2 ps of setup and hold (+1.9 / +12.7 ps in release
1.5), flat timing +11.3 / +7.0 ps (+7.4 / +7.0 ps).

What limits it
--------------

The last lane's clock pin lies 315 um from the port, and its latest
registers sit 277 to 285 ps behind the pin at SS. Under the 80 ps transition
limit the trunk needs four segments and a tap to reach it, so its pin sees the
clock 184 to 194 ps after the port (release 1.6 and 1.5), and its last
register 460 to 470 ps. Three
segments reached it about 15 ps sooner but broke the transition limit. What
would meet 450 ps is a shallower lane tree or a clock port nearer the
channel's middle, which the specification puts on the west edge; neither
was changed here.
