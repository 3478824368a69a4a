Plan of the 1.2 GHz grade
=========================

The 1.2 GHz grade runs clk_core at 833 ps with 25 ps of setup uncertainty in
release 1.3's outlines, macro placement, pins and clock structure. To plan its
closure, the routed layouts of run release_1_3 were timed at 833 ps at SS with
sign-off's own parasitics (``build/signoff/LEVEL/parasitics``) and the grade's
first constraints, in which every channel port kept 300 ps inside its
partition (508 ps outside), the front end's reset 250 ps and the scan ports
430 ps. Each partition was timed alone and the top flat with its partitions::

    python3 scripts/path_classes.py --constraints _1g2

which lists every failing endpoint (``scripts/failing_endpoints.tcl``) and
sorts it by the class of its path.

Failing endpoints at 833 ps
---------------------------

Setup at SS, worst slack and TNS in ps. Hold at FF fails at one endpoint in
all: the flat top reads -0.5 ps from lane 0's partial sum into the pair adder
(``u_accumulator.u_pair01.pair_q[47]``), which takes the designed 27 ps lead of
lanes 0 and 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Path class
     - Endpoints
     - Worst
     - TNS
   * - lane
     - row adder, products to the partial sum
     - 40
     - -41.1
     - -650.5
   * - lane
     - multiply, operands to partial products
     - 131
     - -40.7
     - -1,952.4
   * - lane
     - lane operation into the ALU
     - 101
     - -33.5
     - -978.7
   * - lane
     - multiply, partial products to the product
     - 132
     - -33.2
     - -1,272.9
   * - lane
     - ALU result select
     - 33
     - -27.9
     - -364.8
   * - lane
     - accumulator rows into the vector register
     - 4
     - -12.7
     - -17.6
   * - lane
     - all
     - 441
     - -41.1
     - -5,236.9
   * - front end
     - execute stage (branch target, redirect, result)
     - 7
     - -32.9
     - -147.2
   * - front end
     - SRAM read into the operand flops (instruction fetch to the multiplier's operands)
     - 67
     - -23.5
     - -762.0
   * - front end
     - AXI4 inputs (``axi_rready`` into the read channel)
     - 1
     - -22.9
     - -22.9
   * - front end
     - reset into the partition's registers
     - 2
     - -16.2
     - -21.3
   * - front end
     - SRAM inputs (AXI4 write buffer into the scratchpad)
     - 4
     - -16.1
     - -39.6
   * - front end
     - reset-gated AXI4 outputs
     - 5
     - -12.0
     - -50.8
   * - front end
     - multiply write-back
     - 1
     - -6.7
     - -6.7
   * - front end
     - scan ports
     - 1
     - -1.5
     - -1.5
   * - front end
     - all
     - 88
     - -32.9
     - -1,052.0
   * - top, flat
     - the lanes' classes above, in four copies
     - 1,764
     - -41.1
     - -20,947.8
   * - top, flat
     - AXI4 inputs through the top
     - 3
     - -32.1
     - -46.8
   * - top, flat
     - pair adders
     - 23
     - -25.0
     - -299.4
   * - top, flat
     - accumulators
     - 33
     - -20.9
     - -311.0
   * - top, flat
     - channel hops of the reduction tree (partial sums into the pair adders)
     - 3
     - -10.5
     - -26.3
   * - top, flat
     - the front end's classes above
     - 79
     - -32.9
     - -956.1
   * - top, flat
     - all
     - 1,905
     - -41.1
     - -22,587.5

No rotator path fails (the row aligner's load rows reach the lanes' pins with
+19.0 ps at 508 ps outside), no lane SRAM read fails, and the reset-gated AXI4
outputs pass flat (+60.1 ps): their miss is one of the front end's budget, not
of the top's wires. Timed flat, every crossing between the front end and the
lanes keeps 388 to 462 ps of slack, the accumulator commands +37.8 ps, and
only the partial sums into the pair adders fail.

Closure plan
------------

Synthesis and the layout stages of the grade run at 833 ps with settings of
their own (``flow/grade_1g2.mk``, ``flow/LEVEL_1g2``, ``flow/grade_1g2.tcl``),
which leave every stage input of the 1.1 GHz grade as at release 1.3.

- The lane's multiply, row adder and ALU classes are cell delay. Synthesis at
  833 ps and repair that may take SLVT cells once RVT and LVT are spent are
  planned to close them, at a few thousand SLVT cells a lane. Of the 25% of
  about 250,000 cells that the standby budget allows, the release 1.3 unit
  used 2.77%, so SLVT is no constraint here. The partial sums' output port
  gets 250 ps inside the lane, so that the top gains 50 ps for the pair
  adders.
- The front end's execute stage, AXI4 input and SRAM read classes take sizing
  and SLVT. The front end's repair of release 1.3 spent about 3,200 cells on a
  repeater tree on the scan enable, which no sign-off mode times against
  clk_core, and grew its port delays with the period of the missed clock; the
  grade cuts setup from the scan enable in the flow alone and keeps the port
  delays absolute, which gives back the room that the upsizing needs.
- The SRAM reads start from a clock one level above the register leaves. Two
  levels would start them about 45 ps earlier, as useful skew, paid for by
  the SRAM inputs' setup (-16.1 ps) and by clock transition; it is tried as
  one of the grade's attempts.
- The reset-gated AXI4 outputs get their own budget (section *Budgets of the
  1.2 GHz grade* of the budget notes): the top stands its reset register
  beside the front end's reset pin and keeps 150 ps, which leaves 228 ps
  inside the front end.
- The top's pair adders, accumulators and partial-sum hops take sizing and
  SLVT. The designed 27 ps lead of lanes 0 and 1 already helps the pair
  adders' setup; a larger lead would cost hold, which already reads -0.5 ps
  flat on lane 0's partial sum, so the offsets stay as in release 1.3.
- The partition budgets for 808 ps of path are derived in the budget notes:
  the lanes' inputs and partial sums give up 50 ps, because their port flops
  stand beside the pins, and the front end's lane outputs take 100 ps, because
  the channel wire between the front end and the lanes needs little of the
  top's share.
