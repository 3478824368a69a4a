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

Both revisions of the lane passed every sign-off check in run release_1_0::

   PASS  frozen       4 of 4 items passed
           note: clock_tree: frozen.except allows 8 changes
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS aida_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record check wrote the revision's figures in place of comparing them,
since the base lane had changed. The top of the revision is in the release
record.

The bench
---------

The revision's bench is the base bench on the patched RTL, with the three
row-mask programs (int8, int16 and four threads at once), whose expected
images come from the reference model with the mask. Each program writes a new
mask before every matrix operation (loads, row moves, elementwise operations,
multiply-accumulate) from a sequence that steps as 5 x mask + 59 mod 256 from
a seed per thread, after operations under the reset mask 0xFF. Masked rows
must keep their old contents and add no partial sum, which the images check.

What failed or was not checked
------------------------------

- The bench does not run mask 0x00, nor five of the eight single-row masks
  (only 0x04, 0x08 and 0x10 occur in the int8 and int16 sequences); the
  sequences give about 60 other masks. A directed program for those masks is
  not written yet.
- The cone copy trusts random simulation to find equal nets. A false match
  would make the equivalence check fail, which it did not.
- The mask is sampled every cycle and so rests on the front end's operation
  port flops holding their value until the next operation, which the frozen
  front end does. The bench covers it, and no assertion checks it.
