Row-mask change on the routed lane
==================================

The row-mask revision is made on the routed base lane with ``make eco``
(``eco/eco.mk``), which patches copies of ``rtl/`` and ``tb/`` in
``build/eco/``, synthesizes the patched lane, and runs
``flow/aida_lane/eco.tcl`` on ``build/aida_lane/layout/8_final.odb``. The RTL
change holds the operation's row mask in eight flops, sampled every cycle as
the operation fields are, and ANDs each slot's mask bit into the first valid
bit of the slot, and ``ld_rowen`` and ``acc_rowen`` into the load and
accumulator row valid flops. The top's layout is the base top's, with the
changed lane in all four places, and its GDS is merged again around it.

The figures below come from run release_1_0, on the base lane of that run
(final DEF b92ca371), which this session's change of the lane's timing method
made anew; the change was redone by its script on it.

What the change added
---------------------

The cone copy compares the routed base netlist with the resynthesized one by
random simulation and finds the expected endpoints: 8 registers added and 6
inputs rewired. The eco log::

   eco: before setup_wns_ps_ss 11.0 setup_tns_ps_ss 0.0 hold_wns_ps_ff 9.5 hold_tns_ps_ff 0.0
   eco: 22 instances added, 8 of them registers, 6 inputs rewired
   eco: 8 dead cells removed
   eco: rowmask_q\[0\]$_DFF_P_ clocked by clknet_leaf_27_clk_core beside u_control.op_q\[14\]$_DFF_P_
   eco: 8 registers spliced into a chain ahead of u_control.op_q\[14\]$_DFF_P_
   eco: 12 inputs padded for hold, 73 buffers so far
   eco: 95 cells added, 0 moved, 0 resized, 8 removed, fill 2766 cleared and 2466 placed

The eight mask registers join an existing clock leaf (``clknet_leaf_27``)
beside the operation registers and are spliced into an existing chain, an
even count that keeps the chain's inversion parity. Of the 95 cells added, 73
are hold buffers on the new and rewired inputs. No old cell moved, against the
300 cells per lane that the requirements allow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base lane
     - Row-mask lane
   * - Cells added / moved / removed
     -
     - 95 / 0 / 8 (sign-off figure eco_cells 95)
   * - Flow setup WNS at SS / hold WNS at FF
     - +11.0 / +9.5 ps
     - +11.0 / +9.5 ps
   * - Sign-off setup / hold
     - +25.4 / +9.7 ps
     - +25.4 / +9.7 ps
   * - Cell area, power at TT
     - 4,650.8 um2, 72.16 mW
     - 4,659.7 um2, 72.18 mW
   * - Static IR drop
     - 0.333%
     - 0.333%
   * - Router violations
     - 0
     - 0
   * - Equivalence
     - with the RTL
     - with the patched RTL (sign-off equiv and rtl)

The lane's worst paths before and after are the multiplier's operand
registers, which the change does not touch. The endpoints that hang on the
valid bits were timed on their own with ``make check-eco-paths``, on each
revision's final netlist with the parasitics that sign-off extracted for SS
and FF, setup at SS and hold at FF under the lane's func-mode constraints.
Every group meets both checks on every endpoint (run release_1_0):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Pins
     - Base setup / hold
     - Row-mask setup / hold
   * - Register-file write enables (``wen_in``)
     - 8
     - +382.1 / +51.7 ps
     - +381.3 / +51.7 ps
   * - Partial sums (``psum_q``)
     - 128
     - +33.3 / +36.8 ps
     - +33.3 / +36.8 ps
   * - Slot valid flops (five stages a slot)
     - 20
     - +208.2 / +36.8 ps
     - +104.4 / +37.2 ps
   * - Load and accumulator row valid flops
     - 2
     - +49.0 / +33.2 ps
     - +91.9 / +11.0 ps
   * - Mask flops (``rowmask_q``)
     - 8
     -
     - +28.5 / +44.8 ps

The partial sums are limited by the multiplier's product registers through
the row adder, not by the valid bits, and the write enables have over 380 ps
to spare, so the change leaves both where they were. The new logic is limited
by the channel budgets at the lane's inputs: ``op_rowmask`` into the mask
flops, and ``rst_n`` into ``valid_read_q``, which now passes the reset
inverter that the change loaded with its new gates (193 ps slew at SS). The
accumulator row valid flop keeps the least hold margin, because the change's
AND gate drives it from ``acc_valid`` through one pad buffer where the base
lane had three hold buffers. From the check's report::

   rowmask  row_valid     hold       2      2     10.95        0  acc_valid -> acc_valid_q$_SDFF_PP0_/D
   rowmask  row_mask      setup      8      8     28.50        0  op_rowmask[5] -> rowmask_q[5]$_DFF_P_/D

The check was seen to fail on a copy of the constraints with clk_core cut to
600 ps (``tests/eco_paths_fault.sh``): the partial sums at -275.7 ps over 119
endpoints in both revisions, and the mask flops at -280.5 ps, among seven
failing groups. The hold figures rest on the one extraction that sign-off
wrote for every corner, since its SS and FF files are the same.

Sign-off
--------

Both revisions of the lane passed every sign-off check in run release_1_1,
on the same lane layouts as in run release_1_0, and the revision's record
check compared its figures with those that release_1_0 had written::

   PASS  frozen       4 of 4 items passed, 129 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  bench        14 of 14 items passed, 564 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aida_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The revision's top, the base top with the changed lane in all four places,
ended OPEN on the two tool items (DRC on the memory macros, and the frozen
check that refuses an unchanged layout), with 27 checks passed, +6.0 ps
setup and +9.3 ps hold (record *Release 1.1*).

The bench
---------

The revision's bench is the base bench on the patched RTL. With ``+rowmask``
each program is compared with its row-mask image (``NAME.expect_rowmask.hex``)
where the reference model's mask changes the result. Masked rows must keep
their old contents and add no partial sum. Two runs hold the row-mask
programs:

.. list-table::
   :header-rows: 1

   * - Run
     - Programs
     - Masks
   * - ``+test=rowmask +rowmask``
     - rowmask_int8, rowmask_int16, rowmask_threads
     - a new mask before every matrix operation, from a sequence that steps
       as 5 x mask + 59 mod 256 from a seed per thread
   * - ``+test=case +case=rowmask_rows +rowmask``
     - rowmask_rows
     - every single-row mask from 0x01 to 0x80, 0x00, 0xFF, 0x55, 0xAA, 0x0F,
       0xF0, 0x7E and 0x81, on both widths, from each of the four threads

The sign-off allows twelve bench runs, so the bench patch adds the run
``rowmask``, which runs the three sequence programs one after another in
place of their three ``+test=case`` runs, and the directed program has a run
of its own.

In rowmask_rows each thread steps through the sixteen masks, starting at
entry 4t of the table, so that operations from different threads reach the
lanes with different masks. Under each mask it runs an int8 block and an
int16 block. Each block masks a load, an elementwise operation (madd.b or
msub.h), a shift (msll.b or msra.h), a multiply-accumulate, a dot product
and four accumulator row moves (rows 0, 2, 5 and 7 in the int8 block, 1, 3, 4
and 6 in the int16 block). The destinations are copied from source registers
under 0xFF before every block, and a dot product under 0xFF leaves every
accumulator nonzero after the clear, so any write to a masked row or partial
sum of a masked row changes the image. Each block's destinations are added
into m7 under 0xFF. The stores and the clear run under 0x00, since neither is
masked. The program runs 1,764 instructions a thread and 1,712 matrix
operations, and its threads halt after 12,229 cycles (rowmask_threads takes
9,833).

The sign-off's bench check on the patched sources passes::

   PASS  bench        16 of 16 items passed, 45 s
   pass run/test=rowmask,rowmask | BENCH PASS
   pass run/test=case,case=rowmask_rows,rowmask | BENCH PASS

The design check passes with the eleven runs at both levels (``14 of 14
items passed``), and the bench check at the lane's level passes too.

Faults that the bench catches
-----------------------------

The row-mask bench was run in the four-state simulator, seed 1, on copies of
the RTL that are not committed: the unpatched base RTL, and the patched RTL
with one fault each. Every run ends ``BENCH FAIL`` except where the table
says PASS.

.. list-table::
   :header-rows: 1

   * - RTL
     - rowmask_rows
     - rowmask run (int8, int16, threads)
   * - Base, without the row mask
     - 304 words differ
     - 228, 200 and 404 words differ
   * - Slot 1 ignores its mask bit
     - 118 words differ
     - 44, 48 and 114 words differ
   * - Load valid ignores ``ld_rowen``
     - 224 words differ
     - 56, 64 and 48 words differ
   * - Slots take mask 0x00 as 0xFF
     - 156 words differ
     - PASS

The base and the slot 1 runs print::

   FAIL [case] case rowmask_rows: scratchpad word 00000080 (byte 00000400) is 85224ae38b6de527, expected 40257c8096316310
   FAIL [case] case rowmask_rows: 304 scratchpad words differ
   BENCH FAIL

   FAIL [case] case rowmask_rows: scratchpad word 00000080 (byte 00000400) is dccfa4b596316310, expected 40257c8096316310
   FAIL [case] case rowmask_rows: 118 scratchpad words differ
   BENCH FAIL

The last fault is caught by the directed program alone, because the
sequences never give 0x00.

Hold of the mask at the lane
----------------------------

A check of the lane's ``op_rowmask`` input was bound into every lane from the
bench: after the edge that takes ``op_valid``, the mask must not change for
the edges at which the lane samples it for the later row groups (one edge at
R = 4). It passed in all eleven runs on the patched design and failed in both
simulators on a front end that reloads the mask every cycle::

   %Error: aida_tb.sv:2178: Assertion failed in aida_tb.dut.u_lane0.u_rowmask_hold.g_group[1]: ... op_rowmask changed while the operation's row groups were read

The sign-off's design check refuses a bench that reaches inside the design,
and a bound check does::

   fail bench/inside: 1 places where the bench reaches inside the design: build/eco/tb/aida_tb.sv:2151 bind aida_lane

The check was therefore taken out of the bench patch, and the mask's hold is
still checked only through the results.

What failed or was not checked
------------------------------

- The cone copy trusts random simulation to find equal nets. A false match
  would make the equivalence check fail, which it did not.
- The mask is sampled every cycle and so rests on the front end's operation
  port flops holding their value until the next operation, which the frozen
  front end does. The bench covers it through the results, and no assertion
  in the sign-off's bench checks it, since the sign-off refuses a check
  inside the design.
- rowmask_rows masks madd.b, msub.h, msll.b, msra.h and mmac. The other
  elementwise and shift operations are masked only by the sequence programs,
  which never give 0x00.
- rowmask_rows adds every block's results into one register, so a failure
  shows as differing words of that sum and does not name the mask or the
  operation. The reference model's trace of the program finds them.
- The fault runs were made in the four-state simulator. The sign-off's
  coverage, mutants and gate-level checks were not run with the new runs,
  only its design and bench checks.
