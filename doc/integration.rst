Aida-MVU integration notes
==========================

Aida-MVU is handed over as one hard macro, ``aida_mvu``, with a die of
354.942 x 255.960 um. It holds the front end and four copies of the lane as
hardened partitions, and it is routed on M1 to M9: M1 to M6 inside the
partitions, M7 for the top's signals, and M7 to M9 for the top's power grid.
The chip places it with the west edge towards its AXI4 and AHB-Lite masters,
the north edge towards the neighbouring block whose 576-bit bus crosses it,
and the south edge towards the memory controller that takes that bus.

The block comes in two revisions, base and row-mask, that differ only inside
the lanes. ``make handoff`` builds the views of both after ``make signoff``
(see *Hand-off views* below).

Pins
----

Every signal pin lies on the die's edge. The pins of the west edge are on M4,
those of the north and south edges on M5, except the pass-through bits, which
are on M7 so that they run straight over the partitions.

=====================================  =====  ======  ======================================
Pins                                   Edge   Layer   Notes
=====================================  =====  ======  ======================================
axi_* (394)                            west   M4      at the front end's height
ahb_* (113), irq                       west   M4      below the AXI4 group
clk_core                               west   M4      y = 140.988 um, middle of the channel
clk_fab, core_rst_n, fab_rst_n         west   M4      next to the reset synchronizers
scan_in (64), scan_out (64),           west   M4
scan_en, test_mode
pass_in (576)                          north  M7      spread over the M7 tracks, clear
                                                      of the M7 power straps
clk_pass, pass_rst_n                   north  M5      above the west strip
pass_out (576)                         south  M7      each bit at the x of its pass_in bit
VDD, VSS                               top    M9      2 um straps at a 6 um pitch
=====================================  =====  ======  ======================================

The exact places are in the LEF abstract. The chip's router must reach the
M7 pass-through pins from above or along M7, since the block's own M7 straps
stand between them.

Supply and IR drop
------------------

The block has one supply, VDD at 0.7 V, and one ground, VSS. Both are pins on
the M9 straps over the whole die, and the chip connects them to its bumps.
The block's own analysis assumes bumps on a 50 um grid for each rail, the
ground grid half a pitch from the power grid in x and y and both centred on
the die (35 for each rail, each a 16 um pad), fed at points along the M9 straps
under each pad. ``signoff/aida_mvu_power.toml`` lists those points; it is
generated from the routed DEF by ``make power-sources``. Another bump plan
must be analysed again with its own feed points.

The requirements allow a static drop of 3% on each rail. The block takes it
from ideal supplies at the bump points, shared as 0.5% inside each partition
and 2.5% in the top's grid. What the chip's bumps, package and board drop
comes on top of the figures in the README, so the chip's own grid and bumps
must stay within what those figures leave of its budget. The unit draws
about 400 mW on the sign-off workload at TT.

Clocks and timing views
-----------------------

===========  =========  ============  ===================================
Clock        Period     Pin           Registers
===========  =========  ============  ===================================
clk_core     909 ps     west, M4      core, AXI4 slave, CSR block
clk_fab      2.5 ns     west, M4      AHB-Lite slave
clk_pass     1.0 ns     north, M5     the pass-through stages
===========  =========  ============  ===================================

Each clock has its own tree inside the block, and the trees are built and
timed as propagated clocks. The port budgets of the constraints count from
the mean arrival of each clock at its registers, not from the clock pin. The
constraints call ``at_mean_arrival`` of the sign-off command's SDC helpers
for that reference. The hand-off's effective SDC files hold each budget
resolved to a register's clock pin at each corner, which a chip-level timer
can read without the helper. The constraints limit the clock transition to
80 ps on every clock, and every clock pin of the block meets it at SS, TT and
FF (``make check-clock-slew``).

clk_core enters the west edge at the middle of the channel, and a trunk
along the channel feeds a tap at each partition's clock pin and the tree of
the top's own registers (*Clock distribution* in the floorplan document).
The trunk balances the top's registers and the partitions' against one
another, so the block has one clk_core insertion for the chip's tree to
balance, from the clock pin to the registers of every level
(``make check-clock-tree``, run release_1_6, in ps):

===========================  =======================  =======================  =======================
Registers                    SS                       TT                       FF
===========================  =======================  =======================  =======================
every level (34,525)         353.2 / 395.3 / 461.0    261.4 / 299.8 / 355.7    207.6 / 246.3 / 296.5
the top's own (2,312)        374.2 / 386.8 / 412.6    284.5 / 293.8 / 316.0    232.7 / 242.8 / 263.8
front end (18,305)           395.5 / 401.6 / 432.3    298.0 / 304.6 / 328.9    242.4 / 250.6 / 271.5
lane 0 (3,477)               353.2 / 362.4 / 400.5    261.4 / 269.6 / 300.4    207.6 / 216.1 / 242.5
lane 1 (3,477)               370.9 / 380.1 / 418.1    278.9 / 287.1 / 317.9    225.5 / 234.0 / 260.4
lane 2 (3,477)               379.3 / 388.6 / 426.6    288.5 / 296.7 / 327.5    236.8 / 245.2 / 271.6
lane 3 (3,477)               413.7 / 423.0 / 461.0    316.7 / 324.9 / 355.7    261.6 / 270.1 / 296.5
===========================  =======================  =======================  =======================

Each entry is the least, mean and greatest insertion.

The chip's tree must deliver clk_core to the pin so that the block's
registers keep time with the chip's registers that talk to its AXI4 slave
and its interrupt, whose budgets count from the mean arrival at the top's
own registers (386.8 ps at SS, 293.8 ps at TT, 242.8 ps at FF). clk_fab
reaches its 88 registers after 68.9 to 71.1 ps at SS and clk_pass its 1,732
after 261.7 to 297.3 ps. Lanes 0 and 1 are clocked 27 ps ahead of the rest
by design. At SS the mean arrival at lane 0's registers is 24.4 ps before
the top's own and at lane 1's 6.7 ps before it, so the spread over all
levels is 107.8 ps, and 86.8 ps with the designed offsets taken out.

The Liberty views carry the insertion: each clock pin of the top's view has
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, indexed by the
transition at the pin, which a chip-level clock tree builder reads as the
block's sink latency. They are written from the top with its partitions'
views, so they can differ by a few ps from the flat figures above; where the
two differ, the flat figures are the measured ones.

The block's budgets outside the die are 410 ps for AXI4 (input and output),
1.0 ns for AHB-Lite, 500 ps for the pass-through bus, 360 ps for irq, and 30%
of the clock for the scan ports. Every port is timed with a BUFx2 driver and a
10 fF load, and every minimum delay is 0 ps.

Use the views as follows:

=============================  ==================================================
View                           Use
=============================  ==================================================
LEF abstract                   placement, pin access and blockages
Liberty at SS, TT, FF          chip-level timing with the block as a cell; its arcs
                               come from the routed layout and its own extraction
Routed netlist and SPEF        flat chip-level timing, or a check of the Liberty
(SS, TT, FF)                   arcs; the SPEF files are sign-off's own
SDC of each mode               the block's own constraints; the effective files are
                               resolved at each corner
GDS                            the chip's merge; it holds both partitions' GDS
DEF and ODB                    an ECO on the block, or a look at the layout
=============================  ==================================================

The SS view is for setup and the FF view for hold. The TT view is given for
power and typical timing only. The top's views are written from the top's
netlist with the partitions' views, and on short input paths into a
partition they read hold better than flat timing does: up to 63 ps on the
scan inputs into the front end (*Scan-input hold at the front end* in the
run records). The top keeps 50 ps more hold on those inputs, and flat timing
meets them, so a chip-level hold check on the block's views is sound, but
keep 10 ps of margin on any partition input that you time from the views
alone. The SRAM macros inside the partitions have a
typical view only, so paths through them carry a 10% derate and are
estimates.

Pass-through
------------

pass_out is pass_in delayed by exactly three clk_pass cycles, with no logic
between the stages but a buffer and an inverter. Its input and output
budgets are 500 ps each of the 1.0 ns period, counted from the mean arrival
of clk_pass at the stages. The neighbouring block and the memory controller
can therefore each count on 500 ps between their registers and this block's
pins. pass_out is zero from the third clk_pass edge after pass_rst_n falls.
After pass_rst_n rises, the first word sampled from pass_in is the one at the
fifth edge, and it appears on pass_out after the seventh.

Resets
------

Each reset is active low and asynchronous at the pin, and each is released
inside the block through its own synchronizer.

==========  ==========  ==============================  ===============
Reset       Clock       Minimum low time                At nominal
                                                        clocks
==========  ==========  ==============================  ===============
core_rst_n  clk_core    8 clk_core and 3 clk_fab        7.5 ns
                        cycles, the longer
fab_rst_n   clk_fab     8 clk_fab cycles                20 ns
pass_rst_n  clk_pass    8 clk_pass cycles               8 ns
==========  ==========  ==============================  ===============

The resets may be asserted alone or together, in any order. What each one
does to the ports is given in the specification (*Clocks and resets*). The
AXI4 and AHB-Lite slaves accept no transfer while the logic behind them is in
reset.

Scan and test
-------------

Every flop except the four flops of each reset synchronizer is a scan flop.
The 64 chains each stay in one clock domain:

======================  ========  ====================
Pins                    Chains    Contents
======================  ========  ====================
scan_in/out[8k+7:8k]    8 each    lane k (k = 0 to 3)
scan_in/out[47:32]      16        front end
scan_in/out[57:48]      10        top, clk_core
scan_in/out[62:58]      5         top, clk_pass
scan_in/out[63]         1         top, clk_fab
======================  ========  ====================

In shift mode scan_en and test_mode are 1 and every clock runs at 100 MHz.
test_mode forces every clock gate on. In functional mode both are 0, and the
chip must hold them there.

Revisions
---------

The base revision is the one the RTL describes. The row-mask revision adds
the row mask to the lane's row moves, as the specification gives it, made as
a change to the routed lane alone (``eco/rowmask.patch`` for the RTL and
``make eco`` for the layout). Its top is the base top's layout with the
changed lanes, so the pins, outline, power grid and the LEF abstract are the
same in both. The chip takes one revision's folder of the hand-off as a whole
(``build/handoff/base`` or ``build/handoff/rowmask``), since the Liberty
views, the netlists, the SPEF and the GDS differ between them.

Hand-off views
--------------

``make handoff``, after ``make signoff`` in the same checkout, writes each
revision's folder with every level's routed DEF, ODB, GDS, netlist, SPEF at
SS, TT and FF, Liberty at the three corners, the LEF abstracts, the SDC of
each mode (as written and as sign-off resolved it), each level's sign-off
report, and the row-mask patch. Its ``MANIFEST`` gives each file's SHA-256,
its size, where it was built, and the commit. None of it is committed.

Open items
----------

The items that are not met stand in ``signoff/pending`` with their figures,
and the README's release section lists them.

The 1.2 GHz grade
-----------------

The block also comes in a 1.2 GHz grade: the same RTL and the same cycle
behaviour, with clk_core at 833 ps, in the same outline, with the same pins,
macro places and supply pins, so that it drops into the same slot. clk_fab,
clk_pass and every budget outside the die are as above. Use the grade's views
where the chip runs clk_core above 1.1 GHz, and time the chip's side of the
AXI4 slave and the interrupt at 833 ps.

``make handoff GRADE=1g2`` builds the grade's views in ``build/1g2/handoff``,
one folder for each revision as for the 1.1 GHz grade. You tell the grades
apart by:

- the manifest, whose second line names the speed grade and its clk_core
  period (``# speed grade 1g2: clk_core at 833 ps``);
- the timing views, whose library names carry the grade
  (``aida_mvu_1g2_ss``, ``aida_fe_1g2_ff``) while the cells keep their names,
  so that a chip library can hold both grades' views;
- the functional constraints, ``aida_mvu_1g2.sdc`` and the partitions'
  ``LEVEL_1g2.sdc``; the shift mode's are the 1.1 GHz grade's.

The LEF abstracts, GDS cell names and pins of the two grades are the same.
The grade's clk_core insertion at each corner, and the mean arrival at the
top's own registers that the chip's tree must meet, are given with the
grade's release run (record *Release 1.4*).
