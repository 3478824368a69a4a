1.2 GHz grade
=============

The 1.2 GHz grade is the design of release 1.3 implemented for clk_core at
833 ps (record *Plan of the 1.2 GHz grade*). Its levels build with
``make GRADE=1g2`` in ``build/1g2`` from settings of their own
(``flow/grade_1g2.mk``, ``flow/grade_1g2.tcl``, ``flow/LEVEL_1g2``,
``flow/constraints/LEVEL_1g2.sdc``), so that the 1.1 GHz grade's stage inputs
stay as at release 1.3 (``make check-grade-inputs``). The attempts below were
development builds on this machine at four to six threads; their figures are
the flow's own at SS and FF on extracted parasitics, and sign-off's timing
(``signoff run ... --only timing``) where the table says so. None of them is
a release run.

What the grade changes
----------------------

- Synthesis and every layout stage run on the grade's constraints: 833 ps,
  25 ps of setup uncertainty, and the port budgets of the budget notes
  (section *Budgets of the 1.2 GHz grade*).
- The lane keeps release 1.3's outline whatever area its netlist asks for;
  the front end's and the top's floorplans move every signal pin to its place
  in release 1.3's layouts (``flow/LEVEL_1g2/pins.txt``), because the pin
  placer works from the netlist and moved 562 of the front end's and 496 of
  the top's pins for the grade's netlists.
- The repair keeps the port delays absolute, and the scan enable's setup gets
  the 10 ns shift cycle in the flow alone (record *Front-end repair growth*).
- The front end and the top stand each port buffer beside its pin, the front
  end gives each AXI4 output gate no other load and the reset-gated ready and
  valid outputs a reset branch of their own beside their pins, and the top
  stands its core reset register beside the front end's reset pin.
- The front end's clock tree is built in ``BUFx16f_ASAP7_75t_L``.

Lane
----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup / hold (flow)
     - Sign-off timing
     - Utilization, cells, SLVT
   * - 1
     - synthesis and layout at 833 ps, the 1.1 GHz grade's settings, 300 ps
       inside at every channel port
     - +8.4 / +9.6 ps
     - +30.3 / +0.8 ps (hold at an accumulator row input against its budget)
     - 63.54%, 36,296, 2,644
   * - 2
     - the grade's settings; inputs and partial sums keep 250 ps
     - -7.1 / +11.5 ps
     - +23.1 / +11.4 ps
     - 62.69%, 35,576, 1,783
   * - 3
     - the scan enable's setup on the shift cycle instead of cut
     - +20.3 / +10.3 ps
     - +35.4 / +10.0 ps
     - 62.50%, 35,225, 1,817

The row-mask change on the lane of attempt 3 added 58 cells and moved none,
at +20.1 ps setup and +5.5 ps hold in the flow. On the lane of attempt 2, with
the scan enable's setup cut, the change's hold padding divided by an
unbounded setup slack and stopped, and with that setup kept in the change
alone its timing read -1,034 ps, since the lane's scan enable had no tree for
it; the shift-cycle setup of attempt 3 serves both.

Front end
---------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup / hold (flow)
     - Sign-off timing
     - Utilization, cells, SLVT, clock transition
   * - 1
     - synthesis and layout at 833 ps, the 1.1 GHz grade's settings
     - -38.4 / +9.3 ps
     - -37.5 / +4.9 ps (instruction fetch into the multiplier's operands)
     - 62.42%, 93,865, 6,729, 77.1 ps (85.7 ps after the clock stage)
   * - 2
     - the grade's settings (port delays kept, no setup from the scan enable)
     - -41.7 / +8.9 ps (reset into the AXI4 ready outputs at 250 ps)
     -
     - 61.71%, 91,153, 4,343, 56.6 ps
   * - 3
     - the grade's budgets
     - +9.3 / +8.6 ps
     - +26.5 / +7.0 ps
     - 62.26%, 92,983, 4,037, 70.4 ps
   * - 3b
     - SRAM clocks two levels above the register leaves
     - stopped after the repair (+2.4 / +6.3 ps)
     -
     - 61.47%, 89,828, 127.6 ps of clock transition
   * - 4
     - release 1.3's pins
     - +5.6 / +10.2 ps
     - +5.5 / +9.2 ps
     - 62.34%, 93,310, 2,870, 69.3 ps
   * - 5, 6
     - port buffers beside their pins (attempt 5 judged the row pieces wrongly
       and stood them up to 327 um away)
     - -125.1 ps; -89.6 ps at global routing (reset into the AXI4 ready
       outputs through the shared reset tree)
     -
     -
   * - 7
     - AXI4 output gates without other loads, a reset branch of their own
     - +22.7 / +10.2 ps
     -
     - 62.45%, 93,939, 2,962, 84.0 ps of clock transition
   * - 8
     - the tree in ``BUFx16f_ASAP7_75t_L`` (eight levels, 251.6 ps to the
       registers against nine and 292.1 ps)
     - -64.4 / +9.1 ps (repair strung six cells between the reset branch and
       the gates)
     -
     - 62.18%, 91,976, 4,298, 69.9 ps
   * - 8b
     - a 60 um limit on unrepeated tree nets instead
     - +26.8 / +7.9 ps
     -
     - 63.00%, 96,837, 4,538, 84.1 ps, ten levels
   * - 9
     - the reset-gated outputs' gates, port flops and branch beside their pins
     - +10.5 / +9.7 ps
     - +8.0 / +9.8 ps (store rows from the lanes into their registers)
     - 62.88%, 94,607, 3,054, 72.3 ps

Top
---

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup / hold (flow)
     - Worst path
   * - 1
     - the grade's top on the front end of attempt 1, pins left to the placer
     - -96.0 / +9.2 ps
     - the front end's AXI4 read data through the top
   * - 2
     - on the partitions of attempt 3 (lane 2, front end 3); stopped after
       global routing
     - -111.7 ps at global routing
     - the same, the front end's pins elsewhere than the top's
   * - 3
     - release 1.3's pins at both levels (front end 4), the core reset register
       beside the front end's reset pin
     - -101.8 / +9.7 ps
     - the same: the front end's view read 32.7 fF and 291 ps of transition
       at ``axi_rdata[2]``, whose port buffer stood 156 um in
   * - 4
     - on the front end of attempt 9 and the lane of attempt 3, the top's port
       buffers beside their pins
     - -15.5 / +10.7 ps
     - ``axi_rdata[17]``: the front end's registers launch 58 ps after the
       top's mean, and the BUFx2 port buffer takes 64 ps into 10 fF
   * - 5
     - the top's output port buffers in ``BUFx4f_ASAP7_75t_R``
     - -127.2 / +10.1 ps
     - the accumulators: ``u_accumulator.u_sum.pair_q[23]`` into lane 2's
       row registers, +0.3 ps after the repair and -86.5 ps after global
       routing, where two inverters on the broadcast net took 114 and 207 ps

   * - 6, 7
     - the gaps between the lanes kept free of cells by placement blockages,
       and 30 ps of setup margin in the top's repair
     - stopped at global routing, whose placement check refused the
       blockages over the gaps' fixed end caps
     -
   * - 8
     - the same, each blockage between the end caps
     - -4.6 / +7.9 ps
     - unroutable: 32,551 overflows after global routing and 23,411 router
       violations, with 1,511 SLVT cells and 242 more cells in the channel
   * - 9
     - attempt 4's settings again, the output buffers and the margin taken
       back
     - -15.5 / +10.7 ps
     - attempt 4's, to the figure (the layout is deterministic)

Sign-off's own timing read the top of attempt 4 at +3.6 ps setup and
+10.5 ps hold at SS and FF. The top is not closed: the sum register's
broadcast to the sixteen row accumulators crosses the whole channel, in
which global routing leaves about 6,800 overflows (8,191 in release 1.3), and
the estimate after the repair does not foresee the detours, so the class
reads anywhere from passing to -127 ps between builds that differ only in
the output buffers. Keeping the repair's buffers out of the lanes' gaps
and asking it for more margin removed the detours but filled the channel
beyond routing (attempt 8). Release 1.3's layout already read this class at
-20.9 ps flat at 833 ps (record *Plan of the 1.2 GHz grade*). The top's
closure, and the flat timing and checks of both grade tops, come with the
release's second part.

Timed flat on the development build of attempt 9 with the partitions of the
release (``make check-timing-aida_mvu GRADE=1g2``, the flow's parasitics),
clk_core reads +13.6 ps of setup at SS (``axi_rready`` into the front end's
read channel), clk_fab +947.7 ps and clk_pass +161.8 ps, and every crossing's
setup passes (the partial sums into the pair adders +29.6 to +66.9 ps). Hold
fails by 7.0 ps at FF on two endpoints, the accumulator rows into lane 3
(``u_accumulator.g_lane[3].acc_data_q[6]`` to ``u_lane3/acc_data_q[6]``):
lane 3's registers stand 15 ps after the top's, against a designed 0 ps. Shift mode meets setup and misses the same two holds by the same 7.0 ps.
This is not a release figure.

Partitions of the release
-------------------------

The lane of attempt 3, the front end of attempt 9 and the row-mask change on
that lane are the partitions of release 1.4 (commit 0737cd8), whose first
part builds and signs them off from a clean checkout (record
*Release 1.4*).
