Floorplan
=========

Aida-MVU is laid out at three levels. The lane (``aida_lane``) and the front
end (``aida_fe``) are hardened partitions, and the top (``aida_mvu``) places
them as hard macros from their abstracts, with its own logic in a west strip
and in the channel between the front end and the lanes.

.. code-block:: text

               north: pass_in, clk_pass (M7, over the front end)
   +-------+--------------------------------------------------+
   | west  | aida_fe: I-SRAM pair column and core (west),     |
   | strip | scratchpad pair columns and LSU (east)           |
   |       +--------------------------------------------------+
   |       | channel: pass-through flops, reduction tree,     |
   |       | accumulators                                     |
   |       +-----------+-+-----------+-+-----------+-+--------+
   |       | u_lane0   | | u_lane1   | | u_lane2   | | u_lane3|
   |       | R0        | | MY        | | R0        | | MY     |
   +-------+-----------+-+-----------+-+-----------+-+--------+
               south: pass_out (M7, over the lanes)

The scripts that build it are in ``flow/``: one folder a level with its
settings (``setup.tcl``), floorplan, clock tree and ECO scripts, and the
shared stages in ``flow/lib``. Every macro, partition and port group is
found by query (master name and instance name pattern), so the scripts
follow the netlist.

Sizing
------

Every partition is sized for 62% utilization on the routed partition, counted
as standard cells, taps and macros over the core. The floorplan stage sums
the cell area with every flop counted at the area of its scan twin, scales it
by the growth from scan netlist to routed layout, adds the macros and divides
by 0.62:

.. math::

   A_{core} = \frac{g\,A_{cells,scan} + A_{macros}}{0.62}

The growth g is measured on the routed layout and moves with the netlist and
the flow. The front end's outline is the one frozen at the RTL freeze (core
340.740 x 105.570 um); it spans the four lanes and their three 4.008 um gaps,
so it fixes the lane's width at (342.936 - 3 x 4.008) / 4 = 82.728 um.

Lane outline
~~~~~~~~~~~~

The lane of release 1.1 kept an outline frozen for a netlist that an earlier,
crosstalk-aware repair had grown, and routed at 58.2%. Its routed layout (run
release_1_1) gives what the check counts: 4,650.8 um2 of cells, 46.9 um2 of
taps and 1,872.6 um2 for the eight register-file macros, 6,570.3 um2 in all,
from 4,243 um2 of cells with scan at the floorplan, so g = 1.107 (cells and
taps). At 62% that needs a core of 10,597 um2.

Which side gives it up follows from the data flow and the congestion map.
Every port is on the north edge, and the operand buses come down from it into
the datapath between the two register-file columns; the congested gcells of
the routed lane (10 tracks of overflow at global route) are vertical ones in
that datapath, at x = 39 to 50 um just below the top of the stacks. The
vertical tracks are kept, so the width stays at 80.568 um, which the front end
needs anyway, and the height shrinks. The macro columns keep their place,
orientation, straps and halos: copy 0 against the west edge with its pins
east, copy 1 against the east edge with its pins west, four banks from the
south edge at 28.08 um steps, up to 113.344 um. The channel between the
columns stays 61.7 um wide, with every macro pin and both buses where they
were. What shrinks is the control band above the stacks, from 27.87 um to
19.50 um, which holds the operation decode, the row registers and the port
flops. The north edge still takes the 402 ports at two M5 tracks a pin with
room to spare (it needs 52.5 um of the 80.6 um).

The floorplan stage now derives the height from the netlist at the fixed
width: 10,595 um2 / 80.568 um = 131.50 um, rounded up to 488 rows, 131.760 um,
and refuses a control band under 15 um. The die is 82.728 x 133.920 um.

.. list-table:: Lane outline, judged at global route before detailed routing
   :header-rows: 1

   * - Outline
     - Die (um)
     - Utilization
     - Overflow
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - release 1.1
     - 82.728 x 142.290
     - 58.20% (routed)
     - 10
     - +11.0 (routed)
     - +9.5 (routed)
   * - 62% (first placement)
     - 82.728 x 133.920
     - 62.67% (global route)
     - 16
     - +5.4
     - +10.9
   * - 62%, released
     - 82.728 x 133.920
     - 62.34% (routed)
     - 10
     - +18.3 (routed)
     - +10.4 (routed)

The figures are the flow's own (``summary.txt``); the first placement used
the clock tree of release 1.1, the released one the tree built to the clock
transition limit (*Clock tree*). The row-mask endpoints are named in the run
record *Lane outline for 62%*.

The die follows from the partitions. With lane die width :math:`w`, lane die
height :math:`h`, front-end die height :math:`h_F`, a 12 um west strip,
4.008 um gaps, 1.056 um free rows at the north and south edges and a 12 um
channel:

.. math::

   W = 12 + 4w + 3 \cdot 4.008, \qquad H = 1.056 + h + 12 + h_F + 1.056

rounded to the site and row grids and the front end's y to the track grid.

.. list-table:: Outline (the flow's floorplan logs)
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization (routed)
   * - aida_lane
     - 82.728 x 133.920
     - 62.3%
   * - aida_fe
     - 342.936 x 107.730
     - 61.4%
   * - aida_mvu
     - 354.942 x 255.960
     - partitions and its own cells

The top die is 354.9 x 256.0 um, an aspect of 1.39 (release 1.1: 354.9 x
264.3 um, 1.34), against the specification's target of about 1.4. The
specification's floorplan estimate of 344 x 243 um assumed a front-end core
of 27,000 um2, and the netlist needs 35,900 um2 at 62%.
The partitions have a core margin of 1.08 um (four rows) on every side.

Every partition pin must stay on the M4 and M5 track grids (0.048 um pitch,
M5 tracks at 0.012 um plus whole pitches) in every copy, at the front end's
lane ports and at the top. A pin of a mirrored lane at local x lands at
w - x, so the lane die width w must be an odd number of half pitches
(w = 0.024 mod 0.048 um). The lane floorplan widens its core by whole sites
until it is. The lane gap of 4.008 um is an odd number of half pitches too,
and the west strip of 12.000 um, the lanes' y of 1.056 um and the front
end's y of 146.976 um (the first multiple of 0.048 um at or below the lanes'
top plus 12 um) are whole pitches. The lanes' top is then at 134.976 um and
the channel exactly 12.000 um. The top's die is rounded up to whole
sites and rows, so the front end stops 1.056 um and up to 0.27 um more short
of the north edge, and up to one site short of the east edge.

The figures in this section are printed by the floorplan stage
(``outline:`` lines in ``build/LEVEL/logs/1_floorplan.log``) and move with
the netlists.

Lane
----

The eight ``fakeregfile_64x64`` macros (8.36 x 28 um, all pins on one
vertical M4 edge) stand in two stacks of four against the south edge. Copy 0 stands at the west edge of the core and copy 1 at the east
edge, each with its pin edge towards the centre. Bank 0 is at the top of
the stack, so that the bank nearest the ports is the first row group.

.. list-table:: Lane macros
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_bank{b}.u_copy0``
     - 1.080
     - 1.104 + (3 - b) x 28.08
     - MY
   * - ``u_bank{b}.u_copy1``
     - core right - 8.36
     - 1.104 + (3 - b) x 28.08
     - R0

The stack steps by 28.08 um rather than 28 um. The pins must lie on the M4
tracks (0.048 um pitch), which 28 um is not a whole number of, and the
macros' full-height M4 obstructions need 0.04 um end to end.

Row slot b's datapath sits between the two macros of bank b. The placer is
left free and the placement is checked: in the first placements the cells
of each ``g_slot[b]`` lay at the height of their bank. The 28 um above the
stacks holds the operation decode, the load and accumulator row registers
and the port flops.

Every port is on the north edge, on M5, in groups from west to east. Each
group takes a share of the edge in proportion to its pin count, with its
bits in order.

.. list-table:: Lane port groups, west to east
   :header-rows: 1

   * - Group
     - Ports
   * - operations
     - ``op_*``
   * - load rows
     - ``ld_*``
   * - store rows
     - ``st_*``
   * - clock, reset and scan
     - ``clk_core``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - accumulator rows
     - ``acc_*``
   * - partial sums
     - ``psum_*``

The partial sums end at the east edge, so in the mirrored lanes 1 and 3
they end at the west edge, next to the partner lane that they are first
added to. The core is widened where the edge would hold fewer than one pin
every two M5 tracks.

For the row-mask change, a band 7 um tall across the datapath at the height
of each bank's write-enable pin gets a placement density limit of 50%. The
global placer honours it. Legalization treats a partial blockage as a full
one, so the bands are removed after global placement and their fill is
reported in ``3_place_bands.rpt`` (about 30% in the first placements).

Front end
---------

The twelve ``fakeram_256x64`` macros (16.72 x 42 um, pins on one vertical
M4 edge) stand in six back-to-back pairs in one row against the north edge,
so that every pin edge faces logic. In a pair the west macro is R0 (pins
west) and the east macro MY (pins east). The two instruction SRAM pairs
(``u_imem.i0`` to ``i3``) stand in the west, with the AXI4 slave and the core
beside them. The four scratchpad pairs (``u_spad.b0`` to ``b7``) stand in
the east, 24 um apart, so that the load/store unit's bank wiring spreads
over four gaps. A first floorplan with the scratchpad in two columns two
macros high overflowed global routing by about 12,000 tracks between the
columns. The 60 um below the row hold the rest of the logic and the lane
port registers. Beside the macros, from their bottom edge to the core's top,
the placement density is limited to 40%, so that the gaps are left to the
wires that turn into the pin edges. The global router still reports an
overflow of 500 to 1,800 tracks in the band below the scratchpad row, which
the detailed router closes.

.. list-table:: Front-end SRAM pairs, west to east
   :header-rows: 1

   * - Pair
     - x of the west macro
     - Macros
   * - instruction SRAM
     - core left + 20, then + 53.44
     - i0, i1 and i2, i3
   * - scratchpad
     - core right - 16 - 33.44 - n x 57.44, n = 3 to 0
     - b0, b1 to b6, b7

All macros stand on the M4 track grid (y a multiple of 0.048 um), where
their pins are, so that the router finds an access point at every pin.

Each lane's ``op_``, ``ld_`` and ``st_`` bits stand on the south edge
exactly above that lane's own pin, read from the lane's floorplan, with the
x mirrored for lanes 1 and 3. The wires across the channel are then straight
M5 runs, and each pin stands wholly inside the die: a pin centred on the edge
made the abstract's obstruction reach 0.042 um past the edge, where it
blocked the top's wires to the neighbouring ``accc_`` pins. Control and status
(``ctl_``, ``sts_``) stand on the west edge
below AXI4, facing the CSR block in the top's west strip, so that the 128
start-address bits stay out of the channel. The accumulator commands
(``accc_``) use the free part of the south edge over lane 1, towards the
centre of the channel. AXI4, the reset and scan are on the west edge, on M4.
The clock pin stands on the south edge above the gap between lanes 1 and 2,
in the middle of the channel (*Clock distribution*).

The registers that take each lane's store rows (``st_data_q``) are held by a
placement region to a 6 um band against the south edge under that lane's
``st_data`` pins, since the port budget leaves the front end only 300 ps from
the pin. The row buffer behind them has the next whole cycle.

Top
---

.. list-table:: Partition placement
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_fe``
     - 12.000
     - 146.976
     - R0
   * - ``u_lane0``
     - 12.000
     - 1.056
     - R0
   * - ``u_lane1``
     - 98.736
     - 1.056
     - MY
   * - ``u_lane2``
     - 185.472
     - 1.056
     - R0
   * - ``u_lane3``
     - 272.208
     - 1.056
     - MY

Each pass-through bit has its ``pass_in`` pin on the north edge and its
``pass_out`` pin on the south edge at the same x, on M7, spread evenly over
the M7 tracks from the west strip to the east edge and clear of the M7
straps. Since the partitions use M1 to M6, each bit runs straight down over
the front end to its three flops in the channel, and on over a lane.

The placement stage stands each bit's cells at the x of its pins before
global placement and fixes them: the input gate and ``stage1_q`` in the five
full rows next to the front end, ``stage2_q`` in the four rows below them,
and ``stage3_q`` with its output inverter in the six rows next to the lanes.
Within its band each group takes the row where it lands nearest its pin, so
no flop is more than about 1.2 um from its bit's x. The last flop is swapped
for ``SDFHx4`` and the output inverter for ``INVx8``, because they drive
134 um of M7 over a lane with no buffer (142 um in release 1.1). The ``pass_in`` and ``pass_out``
nets are don't-touch for every repair and are routed on M7 alone. The
pass-through clock and reset enter on the north edge above the west strip.
AXI4 enters on the west edge at the front end's height, and the AHB-Lite
slave, the interrupt, clk_fab, the resets and scan below it, next to the CSR
block and the reset synchronizers in the west strip. clk_core enters on the
west edge at the middle of the channel (*Clock distribution*).

The channel is 12.00 um tall, so it holds about 450 horizontal tracks on M2,
M4 and M6 after the router's reserve, and every bus that runs along it must
fit in them. Only M7 crosses the partitions, and it runs north to south.
Signals that reach a partition from the west edge therefore run the length of
the channel, among them the lanes' scan ports; the front end's control and
status ports face the west strip for that reason. The run record *Top channel routing* gives
the measured demand.

The lanes stand 1.056 um above the south edge and the front end as far
below the north edge. The pass-through's M7 pins take the vias of their pin
access there, clear of the partitions' M6; with the partitions flush against
the edges those vias shorted to the partitions' obstructions. All other top
pins are on M4 (horizontal edges: M5), since pins on M6 at the west edge met
the grid's M6 straps. The channel's M5 straps stop 0.54 um short of the
partitions' edges, where the partitions' M5 pins are reached.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails on every row
     - rails on the strip and channel rows
   * - M4
     - macro rails, joined to M5
     - (inside the partitions)
   * - M5
     - 0.12 um straps, 4.32 um pitch; over the SRAM macros (the lane's
       register files and the front end's SRAMs) also 0.216 um straps,
       1.92 um pitch
     - the same, outside the partitions
   * - M6
     - 0.288 um straps, 4.32 um pitch, block pins in 4.32 um pieces
     - the same, outside the partitions
   * - M7
     - not used
     - 0.544 um straps, 10.8 um pitch, joined to the partitions' M6 pins
   * - M8, M9
     - not used
     - 2 um straps, 6 um pitch, M9 as the pins

The register-file macros draw most of a lane's current. With the core's M5
straps alone, each macro stack fed its current through one M5 strap and its
vias to the M6 straps, about 1 mA a via, and the lane's drop was 0.97%.
Macro straps of their own every 1.92 um spread it over four times as many
vias (run record *Lane macro straps*).

Each partition's supply pins are its M6 straps, cut into pieces at the M5
strap pitch. The cuts fall where no M7 strap of the top lands, for the front
end and for every lane in either orientation (VDD at 0.49 um and VSS at
1.57 um from the partition's origin, then every 4.32 um), so each landing
keeps its whole via. The pieces are the same metal as whole straps, but an
analysis that feeds a block's current in at the centre of each pin shape
then spreads it along the straps, as the partition's own M5 straps do. With
whole straps it entered every strap at the partition's centre, and nearly
all of the front end's current climbed through the two M7 straps nearest
that point (run record *Partition pin pieces*). ``make check-supply-pins``
holds the cuts to the top's straps.

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default via arrays break the kit's via spacing rules.
The static drop limit of 3% is shared as 0.5% in each partition and 2.5% at
the top.

What follows the shorter lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid does not depend on the lanes' height: its M7 straps stand at
x = 2.16 um plus multiples of 10.8 um and its M8 and M9 straps at a 6 um
pitch over the whole die, and the partitions' pin pieces are cut by x, so the
lanes' x and the cuts are unchanged. ``make check-supply-pins`` finds every
M7 landing inside one piece (217 to 248 a net on each lane, 800 on the front
end). The pin edges follow the front end's y: AXI4 stays at its height on the
west edge, the rest below it.

The modelled bumps are a 50 um grid for each rail, 16 um pads, the ground grid
half a pitch from the power grid in x and y (the spacing may not fall under
40 um a rail). Counted from the die's south-west corner, the 8.4 um shorter
die lost its northern row of ground bumps, above the front end's SRAMs (24
ground bumps against 35 power bumps). The two grids together are now centred
on the die (first bump at 14.97, 15.48 um), which gives 35 bumps to each rail
and both rails a row along every edge. ``make power-sources`` writes them
from the routed DEF.

The static drop in run release_1_3 was 0.333% in the lane, 0.472% in the
front end and 0.874% in the top's grid (VDD; VSS 0.73%), 1.345% for the front
end and the top together against 3% (``make check-ir``; run release_1_2:
0.838% at the top, 1.316% together). Release 1.1, with
the corner-counted grid on the taller die, had 0.825% on VSS and 0.59% on
VDD: the centred grid moves the worst drop to VDD and raises it by 0.013
points, well inside the top's 2.5%.

Scan chains
-----------

Flops are swapped for ``SDFH`` scan flops after the floorplan, keeping name,
place and nets. ``SDFHx1`` has only a QN output, so every chain inverts at
each flop. After global placement the flops of each clock domain are
stitched by location: they are sorted by x into one strip a chain, and each
chain runs down the west half of its strip and back up the east half, so
that both ends lie near the scan ports. Within a half strip the chain takes
the rows in turn, west to east and back. At the top, where most flops stand
in the channel, it takes 2 um columns in turn instead, so that each chain
crosses the channel's width only once. The first stage of a synchronizer
(``*_sync.stage1_q``) is followed directly by its second stage, so that no
chain ends on a first stage, and the reset synchronizers stay out of the
chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Domain
     - Chains
   * - aida_lane
     - clk_core
     - scan_in/out[7:0]
   * - aida_fe
     - clk_core
     - scan_in/out[15:0]
   * - aida_mvu
     - clk_core
     - scan_in/out[57:48]
   * - aida_mvu
     - clk_pass
     - scan_in/out[62:58]
   * - aida_mvu
     - clk_fab
     - scan_in/out[63]

Clock tree
----------

Each level's tree is built by the tree builder from ``BUFx12_ASAP7_75t_L``
in the partitions, with its wires estimated on M5 and a skew limit of 25 ps.
The partitions' trees take wide wires on their upper levels. The SRAM clock
pins load about 25 fF each, so they are taken off their nets before the tree
is built and fed afterwards by a buffer of their own, taken off the tree one
level above the nearest register leaf. For hold repair the SRAM clock pins
get 20 ps of extra hold uncertainty, because their models are typical only.

The constraints limit the transition at every clock-tree pin to 80 ps, at
every corner and in both modes. 80 ps is an index point of the libraries'
tables, which are characterised from 5 to 320 ps, so the registers'
clock-to-output, setup and hold are read inside the tables rather than
extrapolated, and it is under a tenth of the 909 ps period, which keeps the
tree's skew and its spread between corners small. The tree builder aims its
leaves at 62 ps (its share of the limit) but does not bound its own trunk
nets, and three places broke the limit at SS:

* In the lane, the four register-file buffers of a macro column hung on one
  level-2 net, which then ran 84 um down the column, and its far loads saw
  144 ps. Hung one level above the register leaves, each buffer sits on a
  local net.
* In the front end, whose tree now starts in the middle of its south edge,
  the instruction SRAMs' buffers hung two levels up saw 95 ps at their
  inputs. They hang one level above the leaves, as in the lane.
* At the top, the register tree runs the length of the channel. The clock
  stage gives every tree net that reaches beyond 70 um a tree buffer halfway
  to each of its loads beyond 35 um. At 85 um a net with eight loads spread
  82 um east and 27 um west of its driver saw 79.5 ps after routing.

``make check-clock-slew`` measures every clock pin against the limit at SS,
TT and FF in both modes, at every level and in the row-mask revision.

Clock distribution
------------------

clk_core reaches about 34,000 registers in six trees: the top's own (2,312
registers in the channel and the west strip), the front end's (17,576) and
one in each lane (3,477). The partitions' trees are deep, because they are
wide: a lane's registers sit 237 to 285 ps behind its pin at SS and the
front end's about 270 to 300 ps. Every level exchanges data with every other
in one cycle (the front end's row ports to each lane, the partial sums into
the top's pair adders, the accumulator rows back, the accumulator commands
and the CSR block's control), so the design keeps one time for all of them:
each group's mean arrival at SS is the same, and the distribution above the
partitions' pins is made as short as the floorplan allows, since whatever it
adds comes on top of their own trees.

The distribution is designed from the outline as follows.

#. **Port.** clk_core enters on the west edge, as every interface but the
   pass-through does, at the middle of the channel (y = 140.988 um). AXI4
   keeps the front end's height of the west edge and the AHB-Lite slave, the
   interrupt, clk_fab, the resets and scan keep the part below the channel.
   From there the channel is a straight, free path east to every partition.
#. **Front end's pin.** The front end's clock pin moved from its west edge
   to the middle of its south edge, at x = 171.468 um in the front end
   (183.468 um at the top), above the gap between lanes 1 and 2. Its tree
   then spans half the width, and its registers sit 100 ps nearer their pin:
   the tree builder reported 385.6 to 393.3 ps from the west edge and 296.7
   to 308.6 ps from the south edge, and the routed front end's mean fell from
   358.4 ps to 255.2 ps (the flow's figure, midway between early and late).
#. **Trunk.** Four ``BUFx16f_ASAP7_75t_SL`` buffers stand along the middle
   of the channel from the port, 78.9 um apart, on wires of twice the width
   and spacing. 85 um is the longest segment that keeps the 80 ps
   transition limit with its taps at SS after sign-off's extraction, which
   reads the channel's long nets up to 11% slower than the flow: three
   segments of 105 um reached the last lane 4 to 10 ps sooner, but the far
   end of the segment that carries the front end's tap saw 74.6 ps in the
   flow. As routed, each trunk stage takes 24 to 27 ps at SS and each
   segment's wire 11 to 14 ps more; on placement estimates the same trunk
   in ``BUFx12_ASAP7_75t_L`` put the last lane's pin 56 ps later.
#. **Taps.** Each partition's clock pin has a tap buffer beside it in the
   channel, on the trunk segment that passes it: lane 0 at x = 50.1 um,
   lane 1 at 143.3 um, the front end at 183.5 um, lane 2 at 223.6 um and
   lane 3 at 316.8 um. The tap keeps the partitions' pins off the trunk:
   with them on it, the timer read every load after each pin 16 ps later,
   which no routed measurement showed, and the balance went wrong by it.
#. **The top's registers.** The tree builder builds their tree from the
   port, in ``BUFx12f_ASAP7_75t_SL``. In ``BUFx12_ASAP7_75t_L`` the routed
   tree put them 385 ps behind its root at SS (record *Clock distribution*,
   attempt 1); in the faster buffer the balance stage estimates 233 ps.
#. **Balance.** A stage of its own (``flow/lib/clock_align.tcl``) then
   times each group at SS on the placed database: the top's registers by
   their mean arrival, each partition by the arrival at its tap's output
   plus the mean latency that its view stage wrote. The latest group,
   against its offset, is the reference. Every other group gets as many
   ``BUFx4_ASAP7_75t_L`` delay buffers as fit whole into its shortfall, at
   27 ps each (26 to 32 ps in the routed delay lines; placement estimates
   read them at about 20 ps), in a delay line at the root of the top's
   register tree or ahead of a partition's tap. These are the only buffers
   in the distribution that drive no wire. They balance named paths: the
   lanes' partial sums into the top's pair adders and the accumulator rows
   back, the front end's row ports to each lane, and the accumulator
   commands and control between the front end and the top. The designed
   offsets are 0 but for lanes 0 and 1, which run one delay buffer (27 ps)
   ahead of the top's registers: the pair adder of their partial sums
   stands towards the channel's middle, and with the lanes level with the
   top sign-off read the partial sum from lane 1 into
   ``u_accumulator.u_pair01.pair_q[31]`` at -9.8 ps of setup at SS.

Expected delays at SS, from the balance stage's estimates on the placed
top of the release (``build/aida_mvu/logs/4_cts_align.log``), as each group
leaves the trunk, before any delay buffer: the top's registers 232.9 ps
(their tree from the port), lane 0 at 284.3 ps, lane 1 at 313.3 ps, lane 2 at
343.3 ps, lane 3 at 370.7 ps and the front end at 378.0 ps, all for the mean of
their registers. The front end sets the reference; the top's registers get
five delay buffers, lane 0 two, lane 1 one and lane 2 one.

The release figures of the distribution (expected and routed delay of each
tap, the buffers added, insertion and skew at SS, TT and FF) are in the run
record *Clock distribution*. The previous release balanced the top's
registers against the front end's by the tree builder alone, which gave
chains of up to 16 buffers with a fanout of one and 496 to 626 ps of
insertion at SS.

Partition timing views are written without the router's own sign-off margins,
so that the top times each partition as the partition's sign-off does.

Layout stages
-------------

``make layout-LEVEL`` runs a level to its GDS, views and picture;
``make layout-LEVEL-place`` and ``make layout-LEVEL-route`` stop after
placement and global route. Each stage saves a database and a DEF in
``build/LEVEL/layout``, and reruns only when the content of its inputs
changes. The partition views that the top reads come from the final stage
unless ``LAYOUT_VIEW_STAGE`` names an earlier one.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Contents
   * - 1_floorplan
     - outline, macros, pins, taps, power grid
   * - 2_scan
     - scan flop swap
   * - 3_place
     - global placement, scan stitch, design repair, legalization
   * - 4_cts
     - clock tree, SRAM clock feed
   * - 5_repair
     - setup and hold repair, SLVT allowed and held to 25% of the cells
   * - 6_grt
     - global route, repair on routed estimates, final global route
   * - 7_drt
     - detailed route, repair on the extracted layout, faster flavours for
       the hold buffers of input-port paths that still miss setup
   * - 8_final
     - fill, DEF, netlist, SPEF, extracted timing

Reports for each stage are in ``build/LEVEL/reports``, and
``summary.txt`` there gives size, utilization, setup at SS, hold at FF and
the router's overflow. The tools that run each stage are listed in
``tools/README.rst``.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade keeps release 1.3's outlines, macro places, pins and clock
structure, so that it drops into the same slot; what its floorplan and
placement add follows from the shorter cycle (record *1.2 GHz grade*).

- The lane's outline is fixed at release 1.3's 82.728 x 133.920 um, whatever
  area the grade's netlist asks for (``flow/aida_lane_1g2/floorplan.tcl``). It
  fills 62.50% of it.
- The front end's and the top's floorplans run as for the 1.1 GHz grade and
  then move every signal pin to its place in release 1.3's layouts, from the
  lists in ``flow/aida_fe_1g2/pins.txt`` and ``flow/aida_mvu_1g2/pins.txt``
  (written by ``scripts/pin_positions.py``). The pin placer works from the
  netlist, and for the grade's netlists it put 562 of the front end's pins
  and 496 of the top's elsewhere. The lane's pins are placed in a fixed order
  and come out where release 1.3 had them.
- Before global placement the front end and the top stand each port buffer
  in the free row space nearest its pin. The buffers are weak and fixed, and
  left to the placer the front end's AXI4 read data buffers stood up to 156 um
  inside, so that each drove that wire to its pin.
- In the front end each gate that drives an AXI4 output drives nothing else,
  and the reset-gated ready and valid outputs take the reset from a branch of
  their own beside the reset pin. Their gates, port flops and the branch stand
  beside their pins, which are within 12 um of the reset pin on the west edge,
  so the 228 ps that the budget leaves them hold only cells.
- The top stands its core reset register in the west strip beside the front
  end's reset pin, so that the top's 150 ps share of that path is the
  register's clock to output and a short wire. The top's output port buffers
  are ``BUFx4f_ASAP7_75t_R``.
- The front end's tree is built in ``BUFx16f_ASAP7_75t_L``: with the port
  buffers at their pins, ``BUFx12_ASAP7_75t_L`` built nine levels and 84 ps of
  transition at the east SRAMs' feeds, against eight levels and 72.3 ps.
