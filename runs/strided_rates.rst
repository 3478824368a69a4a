Strided load and store rates
============================

The locked testbench's store_rate run times eleven cases: seven store shapes
and four load shapes, each as one operation and five back to back, against the
rates of the specification (*Strided store rate*) with one cycle of margin.
The RTL of release 1.3 failed every load case and three store cases.

Cause
-----

Loads ran one at a time. The strided unit took a load only while no other
was in flight, and the issue unit held the register-file write port from a
load's handshake to its done, then went back through idle and the drain
before it fired the next. From one handshake to the next took 16 cycles,
8 of them for the rows and 8 for the pipeline and handshakes.

Stores stalled behind a busy bank. Each bank had a two-entry word queue, and
a row entered only when every bank that it needed had its tail entry free at
the start of the cycle. A head that its bank took in that cycle freed its place
only a cycle later, so a bank that was busy for two cycles with a
read-modify-write stopped every row behind it while the other banks ran dry.

Fix
---

Commit dd261da lets the strided unit take a load while one other is in
flight. The next load waits in the command flops and takes the row walk in
the cycle that the current load requests its row 7, and each row carries its
load's thread, register and row enable through the pipeline. The issue unit
keeps its loads in flight in two slots, releases each load's register in the
scoreboard at that load's done, and, while loads hold the write port, lets the
next exclusive head in turn follow at once if it is a load and no register
writer or store waits. Each bank's store queue has a third entry, so the
admission still starts at flops and a row enters whenever its banks have room.

Figures of the four-state simulator (``make sim TEST=store_rate``) with the
current program, on release 1.3's RTL (the RTL of commit dd261da's parent) and
on dd261da, in cycles per row:

=====================================  ============  ==========  ====
Case                                   Release 1.3   dd261da     Rate
=====================================  ============  ==========  ====
mst 0x1000 pitch 32                    1.000         1.000       1.0
mst 0x1403 pitch 32                    1.000         1.000       1.0
mst 0x1803 pitch 64                    2.000         2.000       2.0
mst 0x1100 pitch 55                    1.250         1.000       1.0
mst 0x1E02 pitch -54                   1.250         1.000       1.0
mst 0x2005 pitch 12 (overlapping)      1.250         1.000       1.0
mst 0x2403 pitch 48                    1.250         1.250       1.25
mld 0x0000 pitch 32                    2.000         1.000       1.0
mld 0x0403 pitch 33                    2.000         1.000       1.0
mld 0x0A05 pitch -40                   2.000         1.000       1.0
mld 0x0C07 pitch 0                     2.000         1.000       1.0
=====================================  ============  ==========  ====

Shapes probed beside the bench, each at its busiest bank's cycles over eight
rows: base 0x1106 pitch 2 1.25 and pitch 30 1.125,
0x1003 pitch 48 1.25, 0x1002 pitch 33 1.625, pitch -32 at 0x1803 2.0, 0x1001
pitch 1 and 0x1007 pitch 63 1.875, 0x1004 pitch -7 1.0. Four threads that
issue eight loads each end within 252 to 276 cycles. The workload run takes
3,949 cycles (4,090 on release 1.3's RTL). Every run of the testbench passes.

Front end layout
----------------

The first layout of the changed front end read -63.0 ps at SS at
``ld_data[222]``, a load row bit of lane 3. Its port buffer stood 194 um in
from its pin, and the weak buffer drove that wire (161 ps in the buffer and
102 ps of wire). A two-pin net gives the placer no reason to keep the buffer
at the pin. The front end now stands every port buffer beside its pin
(commit 1b9f170), with the procedures that the 1.2 GHz grade had used,
moved to ``flow/lib/stand.tcl``.

The top built on that front end read -18.1 ps at ``axi_rdata[88]``, where the
front end's own budget left +86.5 ps. The read data registers stood 50 to
130 um in from their west-edge pins, so the wire came after the register.
Commit 40fec72 stands each AXI4 output's register and its inverter beside its
port buffer (141 registers, at most 4.08 um away), and the wire now lies
ahead of the register. The top's stages had not been redone on the new
front end's views, because only its floorplan stamped them and that
floorplan came out the same. Commit 35649a6 stamps the views at every top
stage.

==========================  =========  =========  ======  =======  =========
Development build           Setup      Hold       Util.   Cells    Overflow
==========================  =========  =========  ======  =======  =========
FE, release 1.3 settings    -63.0 ps   +10.1 ps   63.29%  93,473   324
FE, port buffers at pins    +3.2 ps    +9.6 ps    63.85%  95,385   2,396
FE, AXI4 registers at pins  +6.1 ps    +7.9 ps    63.99%  97,052   264
Top on the last FE          +1.9 ps    +12.7 ps   92.96%  18,541   4,258
==========================  =========  =========  ======  =======  =========

These are the layout flow's figures at SS and FF. Sign-off's timing of the
last front end reads +26.5 ps of setup at SS and +7.2 ps of hold at FF.
The lane's layout is release 1.3's, byte for byte (DEF 9e1b0d0b).

Mutants
-------

The bench's mutants check on the changed RTL passed at every level. Two new
survivors came from the change. At the top, a mutant that never loaded the
address of a bank's third queue entry survived because the timed stores wrote
the same data again and again and rows 4 to 7 of their source register were
zero. The store_rate program now loads eight rows of nonzero data and ends
with four single pitch-64 stores whose edge words pass through the third entry
of every bank on lines that no later row writes (commit 708e7bb). Written in
by hand for bank 3 and for bank 6, the mutant now fails the run, which passes
on the RTL in both simulators.

At the front end, a mutant that loads the row walk's row mask in every cycle
gives the earlier load's last rows the next load's mask. The base revision's
lanes don't read ``ld_rowen``, so no bench of the base revision can see it.
Written in by hand, it fails the row-mask revision's rowmask run
(rowmask_int8), which passes without it.
