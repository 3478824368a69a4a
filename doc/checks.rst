Project checks
==============

The sign-off command judges most targets. The checks below cover the rest:
the scan shift, the state of the control outputs after reset, timing across
the hierarchy, and the targets that the command does not measure. Each one is
a make target that prints its progress, ends in a line with PASS or FAIL and
exits with a matching status.

You run them all with ``make checks``, or one at a time with the targets in
the table. Their work files go to ``build/checks/``. The checks of the 1.2 GHz
grade are described in their own section below.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 28

   * - Check
     - What it measures
     - Command
     - Result
   * - Scan shift
     - Traces every chain of a level's final netlist from ``scan_in[i]`` to
       ``scan_out[i]`` (buffers, inverters, scan flops and, at the top, the
       partitions' own chains), then shifts 0011 repeated with a marker of
       four ones and the chain number through every chain at 100 MHz with
       ``scan_en`` and ``test_mode`` at 1. Every sample from the traced length
       on must equal the input, inverted where the chain has an odd number of
       QN outputs and inverters. Every scan flop must lie on a chain.
     - ``make check-scan-LEVEL``, ``make check-scan``
     - PASS at every level (run release_1_5): the lane's 8 chains, the
       front end's 16 and the top's 64, through all 4,118 of the top's
       own scan flops and the partitions' chains.
   * - Reset from X
     - Runs the top's RTL in the four-state simulator from an unknown state
       through the core, fab and pass resets alone and all three together,
       each at the minimum length that the specification gives at nominal clocks (7.5, 20 and 8 ns), read from its table.
       From the release of a reset to the end of the run, irq and the AXI4
       ready, valid, bresp, rresp and rlast outputs (core), ahb_hreadyout and
       ahb_hresp (fab) and pass_out (pass) must never be unknown.
     - ``make check-reset-x``
     - PASS in all four cases (run release_1_5).
   * - Flat timing
     - Times a level's final netlist and parasitics with every partition
       placed in it (``read_spef -path`` for ``u_lane0`` to ``u_lane3`` and
       ``u_fe``) under the level's own constraints, setup at SS and hold at
       FF, in both modes. It gives WNS and TNS per clock and the worst path
       through each partition's boundary.
     - ``make check-timing`` (top), ``make check-timing-LEVEL``
     - PASS at the top in both modes and both revisions (run release_1_5).
       In func, clk_core keeps +7.4 ps of setup at SS, on the path from
       ``axi_rready`` into the front end's read counter, and +7.0 ps of hold
       at FF, the same in the row-mask revision. clk_pass gives
       +152.7 / +11.8 ps and clk_fab +959.3 / +12.6 ps. The run's first top
       had read -4.6 ps at ``axi_rready``, which commit 0f64ae5 mended. Run
       release_1_3 gave clk_core +26.0 / +4.4 ps.
   * - Row-mask paths
     - Times the lane's final netlist of each revision with the parasitics
       that sign-off extracted for SS and FF, setup at SS and hold at FF under
       the lane's func-mode constraints. It gives the worst slack, the path
       count and the worst path into the register files' ``wen_in`` pins, the
       ``psum_q`` flops, the slots' valid flops, ``ld_valid_q`` and
       ``acc_valid_q``, and in the revision the ``rowmask_q`` flops. It fails
       on negative slack, on a group whose pin count differs from the
       lane's, or on a loaded net without parasitics. With ``--logs DIR`` it
       judges the logs of an earlier run again without timing.
     - ``make check-eco-paths``
     - PASS in both revisions (run release_1_5, on the lane of release
       1.2). The closest are the partial sums' setup at +32.6 ps in both
       revisions and the row valid flops' hold at +8.1 ps in the revision,
       from the lane's inputs, as in run release_1_3.
   * - SLVT share
     - Counts the SLVT cells (``*_SL``) among the standard cells of each final
       netlist, fill, tap and decap cells left out, and over the unit with
       each lane counted four times. The limit is 25% everywhere.
     - ``make check-slvt``
     - PASS (run release_1_5): lane 0.01%, front end 6.47%, top 1.60%,
       the unit 2.58% of 255,253 cells (run release_1_3: front end 7.12%,
       top 1.63%, the unit 2.77%).
   * - Pass-through
     - Follows every ``pass_in`` bit of the top's final netlist to its
       ``pass_out`` bit. The path may hold only buffers, inverters and gates
       whose other input is the clk_pass reset flop, with exactly three flops
       clocked from ``clk_pass``, and must arrive uninverted.
     - ``make check-pass``
     - PASS (run release_1_5): every bit through exactly three clk_pass
       flops, 1,728 in all, and only buffers and its reset gate besides.
   * - IR split
     - Reads ``ir_drop_pct`` from each level's sign-off report
       (``build/signoff/LEVEL/report.json``) and holds it to the level's
       share, which is ``limits.ir_drop_pct`` in the level's locked limits
       (0.5% in each partition and 2.5% at the top). The worse partition
       plus the top may drop at most 3%.
     - ``make check-ir``
     - PASS in both revisions (run release_1_5): lane 0.333%, front end
       0.480%, top 0.864%, and the front end and top together 1.344% of 3%
       (run release_1_3: front end 0.472%, top 0.874%).
   * - DRC markers on the memory macros
     - Reads the top sign-off run's DRC markers of rule M4.W.3 and places the
       kit's register-file macros from the lane's final DEF into each lane,
       and its SRAM macros from the front end's final DEF into the front end,
       of the top's final DEF. Every marker must lie on one of those macros:
       the top's run takes the macros' LEF supply rails (0.096 um tall, twice
       the rule's minimum width) into its layout, while each partition's own
       run passes the same macros. A marker anywhere else fails it.
     - ``make check-drc-markers``
     - PASS in both revisions: all 4,628 markers of the 188 windows drawn lie
       on the 44 macros (run release_1_5, against 4,874 in run release_1_3).
   * - Supply pins
     - Reads each partition's LEF abstract and the top's final DEF. Every
       stripe of a partition's VDD and VSS pins on M6 must be cut into pieces
       that tile it without a gap or an overlap, none longer than 8.64 um,
       and every M7 strap of the top that lands on a partition must land
       inside one piece of its net on each stripe it crosses, so that its via
       is whole.
     - ``make check-supply-pins``
     - PASS (run release_1_5): 2,000 pieces a net in the front end, 589 and
       620 in the shorter lane, the longest 4.32 um, and every one of the
       top's 800 landings a net on the front end and 217 to 248 on each lane
       inside one piece.
   * - Row-mask top
     - Compares the row-mask revision's top DEF with the base top's final
       DEF, which must be equal, since only the lanes change. It stands in for
       sign-off's frozen check at that level, which refuses to compare a
       layout with itself.
     - ``make check-eco-top``
     - PASS (run release_1_5): the two DEFs are equal.
   * - Clock-path slew
     - Looks for ``set_max_transition -clock_path`` in every constraint file
       (every one limits every clock to 80 ps). Where one is set, it reads the
       slew at every clock-network pin (tree buffers, clock gates, register
       and macro clock pins) of the final layout with its extracted
       parasitics, the top flat with its partitions, at SS, TT and FF in that
       mode, in the base revision and with the row-mask lane, and fails on any
       pin over the limit. A constraint file without a limit is reported and
       measures nothing.
     - ``make check-clock-slew``
     - PASS (run release_1_5), 30 timing runs. Worst at SS: lane 64.5 ps,
       front end 64.3 ps, top clk_core 64.5 ps (inside lane 0), clk_pass
       64.9 ps and clk_fab 44.4 ps, the same in the row-mask revision (run
       release_1_3: front end 66.5 ps, clk_pass 69.7 ps).
   * - Clock insertion and skew
     - Times each final layout with its extracted parasitics at SS, TT and
       FF in func mode, the top flat with its partitions' netlists and
       parasitics, and reports the late clock arrival at every rising-edge
       register: the least, mean and greatest insertion delay and the skew
       between them, for the level's own registers and for each partition
       copy inside it, and each tree's buffers and inverters with their
       area. At the top it fails where clk_core reaches a register more than
       450 ps after the clock port at SS (``clock_insertion``), where the
       skew over all levels, each group's designed offset from the top's
       mean taken out, exceeds 129.4 ps (``clock_skew``), and where the
       top's tree holds three or more buffers in a row that each drive only
       the next over less than 1 fF of wire, unless the clock stage placed
       them (``clock_chain``; the trunk, taps and delay lines). It fails too
       where no clock reaches a register or the run breaks. The tables go to
       ``build/checks/clock_tree/clock_tree.csv`` and ``clock_cells.csv``.
     - ``make check-clock-tree``
     - PASS with one open item (run release_1_5). clk_core at SS: lane
       237.4 to 284.7 ps (skew 47.3 ps), front end 282.2 to 319.1 ps
       (36.9 ps); flat at the top 357.1 to 471.1 ps over all 34,525
       registers (``clock_insertion``, open), skew 101.2 ps beyond the
       designed offsets (lanes 0 and 1 27 ps ahead) and 114.0 ps in all; the
       top's own 2,312 between 369.9 and 413.0 ps, the front end's mean
       411.7 ps and the lanes' means 366.4 to 433.1 ps. clk_pass 265.2 to
       302.3 ps and clk_fab 68.8 to 71.0 ps at the top. No chain of the
       top's tree but the balance's delay lines.

The planted clock-path limit showed a worst lane clock pin of 101 ps at SS
and 79 ps at FF, on the views of commit 110ace3.

Trial on the unrouted top
~~~~~~~~~~~~~~~~~~~~~~~~~

To try the top-level paths before the top's final netlist exists, the checks
were run on a netlist written from its placed and repaired database (stage
5_repair), with the partitions' final views. The scan shift passed on all 64
chains, the pass-through trace passed on all 576 bits with 1,728 flops, and
the SLVT share was 7.47% over the unit. Flat timing ran in 7 minutes and
6.9 GB, without parasitics for the top's own nets, so its figures are no
result: clk_core setup -41.2 ps over 5 endpoints, the worst through a
partition boundary -5.6 ps from the partial sums of ``u_lane1`` into the
accumulator pair sums, and clk_core hold -50.4 ps at FF from the core reset
synchronizer into ``u_fe``.

Open items and failures
-----------------------

A check fails when it can't run: a missing netlist, parasitics file or
report, a crash or a simulator error is never a pass, and the message names
what was missing. An item listed in ``signoff/pending`` under a key without a
colon is printed as OPEN instead of FAIL, with its figure, and the check then
passes with that item open. The keys are:

================================  ==================================================
Key                               Item
================================  ==================================================
``scan_shift_LEVEL``              a chain of that level
``reset_x_CASE``                  an unknown output in that case (core, fab, pass
                                  or all)
``flat_timing_LEVEL_CLOCK``       negative slack of that clock
``flat_timing_LEVEL_boundary``    negative slack through a partition port
``eco_paths``                     negative slack in a row-mask path group
``slvt_share_LEVEL``              a level's share above 25%
``slvt_share_total``              the unit's share above 25%
``pass_through``                  the pass-through structure
``ir_split_LEVEL``                a level's drop above its share
``ir_split_total``                the worse partition and the top above 3%
``clock_slew_LEVEL_MODE``         a clock pin over the limit
``clock_insertion``               clk_core later than 450 ps at a register at SS
``clock_skew``                    skew beyond the designed offsets above 129.4 ps
``clock_chain``                   a chain of tree buffers that drives no wire
================================  ==================================================

Each key holds for the 1.1 GHz grade. An item of the 1.2 GHz grade takes the
same key with the suffix ``_1g2`` (``clock_insertion_1g2``), and a row without
the suffix never opens it.

Planted faults
--------------

Every check has a test that plants a fault in a copy of its input and
expects that check to fail on it. You run them all with ``make check-faults``.

=================  ==========================================================
Check              Planted fault
=================  ==========================================================
Scan shift         The scan enable of the lane's first scan flop tied to 0
Reset from X       The reset of ``irq_en_q`` and ``irq_status_q`` removed
Flat timing        The lane's clk_core period cut to 600 ps
Row-mask paths     The lane's clk_core period cut to 600 ps. Recorded logs
                   (``tests/cases/eco_paths``) with the slot valid flops at
                   +18.2 ps, which must fail the 25 ps reserve, and the partial
                   sums at -1.5 ps, which must fail although they need not
                   keep the reserve
SLVT share         Every LVT cell of the lane turned into SLVT
Pass-through       ``pass_in[6]`` connected in place of ``pass_in[5]``
IR split           The top's drop raised to 2.7% (``tests/cases/ir_split``). The
                   front end's drop at 0.6%, which must fail the 1.1 GHz grade's
                   share and pass the 1.2 GHz grade's, and at 0.8%, which must
                   fail the 1.2 GHz grade's even with the 1.1 GHz grade's key
                   listed. The grade's limits without ``ir_drop_pct``
Clock-path slew    A 20 ps clock-path limit added to the lane's constraints
Clock tree         The lane's clock port held at 0 by case analysis; at the top,
                   200 ps of source latency on clk_core, no buffer declared as
                   placed by design and the front end's offset stated as
                   -200 ps (insertion, chains and skew). Release 1.3's
                   insertion of 469.4 ps (``tests/cases/clock_tree``) judged
                   for the 1.2 GHz grade, which only ``clock_insertion_1g2``
                   may open
DRC markers        An M4.W.3 marker added in the channel, away from every macro
Supply pins        The lane's pin pieces merged into whole stripes, and every cut
                   moved 0.5 um east
Row-mask top       One component of a copy of the DEF moved
=================  ==========================================================

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the same design at clk_core 833 ps, built with
``make GRADE=1g2`` in ``build/1g2``. You run its checks with
``make checks GRADE=1g2``, or one at a time with ``make check-X GRADE=1g2``,
and you can point them at another build of the grade with ``BUILD``
(``make check-timing GRADE=1g2 BUILD=build/1g2x``). They read the grade's
final layouts in that folder and the sign-off runs of its configurations
(``build/signoff/aida_lane_1g2`` to ``build/signoff/aida_mvu_1g2_eco``), and
their work files go to ``build/checks/1g2/``. Without ``GRADE`` every check
runs on the 1.1 GHz grade as before.

Each check measures the grade as the table below says, and in every other way
as for the 1.1 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - In the 1.2 GHz grade
   * - Flat timing, clock-path slew, clock insertion and skew
     - The grade's functional constraints (``flow/constraints/LEVEL_1g2.sdc``)
       and the 1.1 GHz grade's shift-mode constraints.
   * - Floorplan
     - The level's settings are read from ``flow/LEVEL/setup.tcl``,
       ``flow/LEVEL_1g2/setup.tcl`` and ``flow/grade_1g2.tcl`` in that
       order, and a later setting wins. The lane keeps the outline of release
       1.3 (``flow/aida_lane_1g2/floorplan.tcl``), so its utilization follows
       the grade's netlist. It must still lie within 2 points of 62%.
   * - IR split
     - The shares come from the grade's locked limits: 0.75% in each
       partition and 2.25% at the top, 3% in all.
   * - Row-mask paths
     - The endpoints that the row-mask change loads (write enables, slot and
       row valid flops, mask flops) must keep 25 ps of setup slack. The
       partial sums, whose data path the change leaves alone, and every hold
       check must keep 0 ps.
   * - Clock insertion and skew
     - The grade builds release 1.3's clock stage, so the designed offsets
       are release 1.3's (lanes 0 and 1 27 ps ahead) and the insertion target
       is 450 ps at SS.
   * - IR split, row-mask paths, DRC markers
     - A sign-off run counts only if its report lists the final DEF of the
       build being checked among its inputs. Because ``BUILD`` can name a
       folder other than the one that was signed off, a run of another
       build fails the check.

A check that reads a sign-off run fails with ``missing input`` until that run
exists.

Results on the grade's development layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks were run on the development build ``build/1g2x``, which holds the
final layouts of the grade's lane and front end and a top that had not yet
reached its final stage, with no sign-off run of its own and no row-mask
revision. The checks of the top failed with ``missing input``, and so did
every check that reads a sign-off run. The runs of ``build/1g2`` in
``build/signoff`` are refused for this build, because their reports list
``build/1g2``'s layouts.

=====================  ==========================================================
Check                  Result on ``build/1g2x``
=====================  ==========================================================
Floorplan              PASS: lane 62.69% and front end 62.26% on the routed
                       partitions, the lane at release 1.3's outline; the top
                       checked at placement
Layout results         FAIL: the lane's layout summary gives setup -7.1 ps at SS
                       (``flow_aida_lane_setup_1g2``); no summary of the top
Flat timing            lane +17.6 ps setup at SS and +10.8 ps hold at FF, front
                       end +33.0 / +7.5 ps in func, both met in shift; the top
                       and the row-mask top missing
SLVT share             lane 5.01%, front end 4.34%; the top missing
Scan shift             PASS in the lane and the front end; the top missing
Clock-path slew        every pin within 80 ps: lane 66.5 ps and front end 70.3 ps
                       at SS; the top and the row-mask lane missing
Clock insertion        lane 246.0 to 286.6 ps at SS (skew 40.6 ps), front end
                       294.3 to 332.9 ps (38.6 ps); the top missing
Pass-through, supply   missing input (the top's final netlist and DEF)
pins, row-mask top
IR split, row-mask     missing input, or a sign-off run of another build
paths, DRC markers
=====================  ==========================================================

The grade's own build ``build/1g2`` later held a final top as well. On it
the SLVT share (4.19% over the unit, the top 1.63%), the pass-through trace,
the supply pins, the top's scan shift through all 64 chains and the floorplan
check passed. The top's layout summary gave setup -127.2 ps at SS
(``flow_aida_mvu_setup_1g2``). Measured flat at SS, clk_core reached the
registers 370.2 to 480.0 ps after the port, the latest in the last lane,
which fails the 450 ps target (``clock_insertion_1g2``), with 82.8 ps of skew
beyond the designed offsets.

On ``build/1g2``, whose lane and row-mask lane had sign-off timing runs,
``make check-eco-paths GRADE=1g2`` passed. The partial sums kept +38.7 ps of
setup in both revisions, and the closest loaded group was the mask flops'
setup at +28.3 ps against the 25 ps reserve. The accumulator row valid flop's
hold was +0.36 ps in the revision.

Limits of the checks
--------------------

The reset run is on RTL, where an ``if`` on an unknown condition takes the
``else`` branch. A register that loses its reset but is written in every
cycle can therefore look known here, so the gate-level runs of the sign-off
command remain the check for that case. The design's assertions are held off
for the first four core cycles, because the synchronized reset is itself
unknown until then.

Flat timing uses the one parasitics file that each final layout has at both
corners, and applies the same 10% derate to the SRAM macros as the partition
constraints do. The scan shift runs the kit's cell models without delays, and
takes the LVT and SLVT cells as their RVT models, which have the same
function.

Results on the clean-checkout run
---------------------------------

In run release_1_5 (``make signoff`` from a clean checkout of commit
2caa190, the top built and signed off again at 0f64ae5), every project
check passed in both revisions: the scan shift, the reset run from X, flat
timing, the row-mask paths, the SLVT share, the pass-through trace, the IR
split, the clock-path slew, the clock tree (with its insertion item open),
the DRC markers, the supply pins and the row-mask top. ``make check-faults``
last ran in run release_1_3, on that run's layouts, and caught every planted
fault. In run release_1_2 the clock-path slew check measured the
constraints' new 80 ps limit for the first time; before, no constraint file
set one. In run release_1_0 flat timing had failed in func mode on two scan
inputs into the front end.
