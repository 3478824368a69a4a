Row-mask change on the routed lane
==================================

The row-mask revision was made on the routed base lane with ``make eco``
(``eco/eco.mk``), which patches copies of ``rtl/`` and ``tb/`` in
``build/eco/``, synthesizes the patched lane, and runs
``flow/aida_lane/eco.tcl`` on ``build/aida_lane/layout/8_final.odb``. The RTL
change holds the operation's row mask in eight flops, sampled every cycle as
the operation fields are, and ANDs each slot's mask bit into the first valid
bit of the slot, and ``ld_rowen`` and ``acc_rowen`` into the load and
accumulator row valid flops.

What the change added
---------------------

The cone copy compares the routed base netlist with the resynthesized one by
random simulation (1,024 patterns on every register and input) and finds
exactly the expected endpoints::

    eco_cones: 8 registers added, 6 endpoints changed
    eco_cones:   changed acc_valid_q$_SDFF_PP0_/D
    eco_cones:   changed g_slot[0].u_slot.valid_read_q$_SDFF_PP0_/D
    ...
    eco_cones:   changed ld_valid_q$_SDFF_PP0_/D
    eco_cones: 14 cells and 8 registers to add

Each cone is cut at the first net whose function the base already has, so the
copy holds only the mask select and the new AND terms. The old gates before
the six rewired inputs (8 cells) were swept. The eight registers joined the
clock leaf of the nearest free-running register and were spliced into one scan
chain ahead of ``u_control.hold_q[18]``, an even count that keeps the chain's
inversion parity. Of the 88 cells added, 66 are hold pads on the new port
paths. No old cell moved.

Figures
-------

The figures are this flow's own, on wires extracted and read back for timing,
with the same constraints and corners before and after.

=========================  ==========  ===========
Figure                     Base        Row mask
=========================  ==========  ===========
Setup WNS at SS            +1.6 ps     +0.4 ps
Setup TNS at SS            0           0
Hold WNS at FF             +8.8 ps     +3.6 ps
Cells added                            88
Cells moved                            0
Cells removed                          8
Router violations          0           0
Sign-off setup slack       not run     +42 ps
Sign-off hold slack        not run     +13.6 ps
Equivalence with its RTL   not run     proved
=========================  ==========  ===========

Fill cells were cleared only in windows around the new cells and placed
again afterwards (1,359 and 1,080). The sign-off frozen check does not count
fill in its figures.

Cause and fix
-------------

The first runs tapped the nets of the reset tree and placed each new gate at
the mean of every pin on its nets, which pulled the gates to the middle of the
lane. The valid-bit paths then missed setup by up to 185 ps. The gates are
now seeded from the drivers of their inputs and the loads of their outputs, a
gate fed by the channel's ports stands at those ports, and any other gate that
feeds an old register stands beside it.

The register-file load and accumulator valid flops sit about 66 um from their
ports, and their window between hold at FF and setup at SS is narrow. Hold
repair padded at the register, which slowed the old, already padded input as
well, and its buffers for old scan paths found room only far off among the
locked fill, which cost a multiplier path 20 ps of setup. The change now pads
only the new and rewired inputs, with buffers beside them and only as many as
setup has in hand, and leaves setup on old paths to sizing in place.

An enable on the mask flops loaded ``op_valid``, an input port whose old path
to ``op_valid_q`` then missed setup by 24 ps. The mask is now sampled every
cycle. This rests on the front end's operation port flops, which hold their
value until the next operation, so the next mask arrives only after the last
row group of the current operation is read. New loads of an input port that
already feeds old logic get a buffer of their own at the port.

The layout tool's ``extract_parasitics`` feeds timing only with
``-for_timing``. Without it the first runs, on a copy of an earlier base,
timed that base without wires and reported +44 ps where it has +0.3 ps.

Sign-off
--------

Sign-off was run on the lane's row-mask revision in two subsets::

    PASS  structure    6 of 6 items passed, 29 s
    PASS  frozen       4 of 4 items passed, 62 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: eco_cells=88

    FAIL  electrical   12 of 13 items passed, 102 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: op_valid, rst_n
    PASS  slack        36 of 36 items passed, 102 s
    PASS  routing      6 of 6 items passed, 123 s
    figures: setup_slack_ns=0.041962 hold_slack_ns=0.013566

The bench of the row-mask revision (``make eco-bench``) passed every run but
one::

    PASS  design       14 of 14 items passed, 23 s
    FAIL  bench        14 of 15 items passed, 49 s
            fail run/test=strided,rowmask: BENCH FAIL, after: 30496038 FAIL [strided]
            store rate aligned: 28 cycles for one store, 100 for five, 2.25 per row against 1.00

The three row-mask programs passed, each in a run of its own. The store-rate
miss is the front end's and fails the same way on the base revision's RTL in
the simulator. The row-mask bench leaves out the pass-through and the two
resets of the clk_fab and clk_pass domains, which have no path into a lane, to
stay within the 12 runs that sign-off allows. The base revision's bench runs
them on the same top-level RTL.

Sign-off's own timing gives +42 ps of setup and +13.6 ps of hold. The
``port_buffers`` miss is the base revision's: the nets of ``op_valid`` and
``rst_n`` in the base's final DEF reach logic straight from the port, and the
change leaves both nets as they are.

What failed or was not checked
------------------------------

- The rest of the lane's sign-off, and all of the top's, was not run here, for
  memory and time.
- The top's GDS around the changed lane was not built, because the top's own
  final DEF was being rebuilt at the time.
- The three row-mask programs were also run in the four-state simulator on
  both revisions (seeds 1 to 3), and matched the base image on the base
  revision and the row-mask image on the row-mask revision.
- The cone copy trusts random simulation to find equal nets. A false match
  would make the equivalence check fail, which it did not.
- The mask is sampled every cycle and so rests on the front end's operation
  port flops holding their value until the next operation, which the frozen
  front end does. The bench covers it, and no assertion checks it.
