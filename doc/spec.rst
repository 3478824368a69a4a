Aida-MVU specification
======================

Design
------

Aida-MVU is the matrix-vector execution unit of the embedded media processor.
It runs four hardware threads of RV32IM code, and each thread issues matrix
instructions to four identical 64-bit lanes. The unit is built in ASAP7 for
1.1 GHz and is signed off at SS 0.63 V 100 C, with hold also checked at FF.

The block has two hardened levels below a thin top.

============  ==========  ========  =================  =====================
Level         Module      Placed    Cells (estimate)   Macros
============  ==========  ========  =================  =====================
Top           aida_mvu    once      20,000 own         none
Front end     aida_fe     once      60,000             12 fakeram_256x64
Lane          aida_lane   4 times   50,000 each        8 fakeregfile_64x64
============  ==========  ========  =================  =====================

The front end holds the barrel pipeline, the 8 KB instruction SRAM, the 16 KB
scratchpad with its strided load/store unit, and the AXI4 slave through which
DMA fills both memories. Each lane owns a 64-bit slice of every 256-bit matrix
row (lane k holds bits 64k+63 to 64k). It holds that slice of the matrix
register file and a partitioned SIMD ALU and multiply-accumulate pipe per row
slot. The top holds the reduction tree that adds the four lanes' partial sums,
the per-thread accumulators, the AHB-Lite control slave with the CSR block,
the interrupt and the 576-bit pass-through of a neighbouring block.

Data flow
~~~~~~~~~

A thread's instruction passes fetch, decode, execute, memory and write-back.
Scalar instructions finish in the pipeline. Decode copies a matrix
instruction, with its scalar operands and the thread's row mask, into a
four-entry queue of that thread. The matrix issue unit takes one operation
per issue slot from the queues in round-robin order, checks it against the
scoreboard and sends it to all four lanes on their op ports.

Elementwise results are written back inside each lane. A dot product leaves
each lane as one 32-bit partial sum per row, the top adds the four lanes'
sums and accumulates them into the thread's accumulator. A strided load
streams eight scratchpad rows to the lanes on the ld ports, a strided store
collects eight rows from the st ports into a row buffer and writes them to
the scratchpad. An accumulator row move copies the thread's eight
accumulators, as one 256-bit row, back into a matrix register through the acc
ports.

The sizing parameter ROWS_PER_CYCLE (R) sets how many rows a lane reads and
computes per cycle. It is 4 in this implementation and accepted from 1 to 4.
Every figure below is given for R = 4 unless it is stated as a formula of R.

Clocks and resets
-----------------

=========  =========  ===========================================================
Clock      Frequency  Contents
=========  =========  ===========================================================
clk_core   1.1 GHz    front end, lanes, reduction tree, accumulators, CSR block,
                      AXI4 slave, irq
clk_fab    400 MHz    AHB-Lite slave
clk_pass   1.0 GHz    pass-through
=========  =========  ===========================================================

The three clocks are mutually asynchronous. The only functional crossing is
the AHB-Lite slave to the CSR block, a four-phase request and acknowledge
handshake through two-flop synchronizers (aida_sync2). Only the request and
acknowledge flops are reset. The held address, write data and read data are
not, so that a reset on one side never changes data that the other side is
sampling.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset port (core_rst_n, fab_rst_n, pass_rst_n) is active low and
asynchronous. It enters its own domain through aida_reset_sync, which has two
flops that assert asynchronously and release on the clock, followed by two
plain retiming flops. The output is therefore synchronous on both edges. It
asserts at the second rising edge after the port falls and releases at the
fourth rising edge after the port rises. No other flop in the design has an
asynchronous reset, because ASAP7 has no scan flop with one.

The core reset also enters clk_fab through its own aida_reset_sync, so that
the AHB slave can refuse and end transfers while the CSR block is in reset.
The partitions receive the synchronized core reset as an ordinary input.

A clock gate is enabled while its domain's reset is asserted, so gated flops
take their synchronous reset.

What each reset does
~~~~~~~~~~~~~~~~~~~~

==========  ==================================================================
Reset       Effect
==========  ==================================================================
core_rst_n  Stops every thread, empties the matrix queues, the issue unit, the
            load/store unit and the lane pipelines, clears the accumulators,
            the CSR block (START_PC, IRQ_EN, IRQ_STATUS, performance
            counters), the row masks (to 0xFF), irq and the AXI4 slave. The
            AXI4 ready and valid outputs are low while it is asserted. The
            SRAM contents are kept, except that a write in flight may be lost.
            Integer and matrix registers are left undefined. The AHB slave
            answers ERROR to every CSR transfer during which it sees this
            reset.
fab_rst_n   Resets the AHB slave. Transfers during the reset are answered with
            the two-cycle ERROR response and never reach the CSR block. A
            transfer in progress also ends with ERROR, and its access may or
            may not have been performed. Nothing in clk_core is reset.
pass_rst_n  Clears the three pass-through stages, so pass_out is zero from the
            third clk_pass edge after the port falls until the seventh edge
            after it rises. Nothing else is affected.
==========  ==================================================================

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted long enough for every clock, pipeline and handshake
that it has to clear.

==========  ===========================================  ==================
Reset       Minimum low time at the ports                At nominal clocks
==========  ===========================================  ==================
core_rst_n  max(8 clk_core cycles, 3 clk_fab cycles)     7.5 ns
fab_rst_n   8 clk_fab cycles                             20 ns
pass_rst_n  8 clk_pass cycles                            8 ns
==========  ===========================================  ==================

The core figure is derived as follows. The synchronized reset is low for the
port's low time plus two clk_core cycles. One cycle resets every flop, one
more lets each gate latch open so that the gated flops reset too, and the
rest of the 8 cycles is margin. In clk_fab, the CSR block's ready flag falls on the third clk_core
edge after the port falls and reaches the AHB slave through two clk_fab
flops. The clk_fab copy of the core reset releases at the fourth clk_fab edge
after the port rises, and it must release after that stale ready flag has
been replaced, or the slave could start a request that the CSR block will
never arm for. Three clk_fab cycles of low time cover this with one cycle of
margin for the phase between the clocks.

The fab and pass figures allow four cycles for the synchronizer and the rest
for the slave's response flops or the three pass-through stages.

Modes
~~~~~

Mode func runs all three clocks at their frequencies with scan_en and
test_mode at 0. Mode shift holds scan_en and test_mode at 1 and runs every
clock at 100 MHz. test_mode forces every clock gate on.

Programming model
-----------------

Threads
~~~~~~~

The four threads share one pipeline, which issues one instruction per cycle
from the threads in turn, so one thread issues at most one instruction every
four cycles. You start thread t by writing its start address into START_PCt
and then 1 to bit t of CTRL. A thread halts on ECALL, EBREAK or any illegal
instruction. A halting instruction first waits, like FENCE, until the thread's
matrix operations have completed, then the thread stops and sets its bit in
IRQ_STATUS. A running thread ignores a start.

A thread starts with undefined integer registers (x0 aside), undefined matrix
registers and an accumulator that holds whatever the last reset or the
previous program left in it. You must write every register before you read
it, and clear the accumulator with maccz before the first mdot.

Address spaces
~~~~~~~~~~~~~~

=====================  ============================  =====================
Space                  Thread view                   AXI4 address
=====================  ============================  =====================
Instruction SRAM 8 KB  PC bits 12:0                  0x0000_0000-0x0000_1FFF
Scratchpad 16 KB       data address bits 13:0        0x0001_0000-0x0001_3FFF
=====================  ============================  =====================

Threads fetch only from the instruction SRAM and load and store only to the
scratchpad. Higher address bits are ignored, so a strided row that runs past
0x3FFF continues at 0x0000. A misaligned halfword or word access goes to its
aligned containing unit (the low address bits are ignored). A jump or branch
to an address that is not a multiple of 4 is not supported.

The scratchpad has eight banks interleaved on 8-byte words (bank = address
bits 5:3, word = bits 13:6).

Memory ordering
~~~~~~~~~~~~~~~

Within a thread, every access takes effect in program order. A scalar load or
store waits while the thread has a strided access queued or in flight, and a
strided access sees every earlier scalar store of the thread. Between threads
and DMA, the order is free except through FENCE. FENCE waits until the
thread's matrix queue is empty, its matrix operations have completed and its
strided accesses are done. A program that hands data from one thread to
another must store the data, then store a flag, and the reader must see the
flag before it reads the data.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Zicsr instructions (CSRRW, CSRRS, CSRRC and their immediate forms) access
these registers. Every other CSR number reads 0 and ignores writes. Writes to
the read-only registers are ignored.

=======  ===========  ======  =====  ==============================================
Number   Name         Access  Reset  Meaning
=======  ===========  ======  =====  ==============================================
0x800    mrowmask     RW      0xFF   bits 7:0, row mask of this thread (bit r for
                                     row r), copied into each matrix operation at
                                     decode. It is kept from one program to the
                                     next and set to 0xFF only by the core reset.
                                     Bits 31:8 read 0.
0xB00    mcycle       RO      0      free-running 32-bit clk_core cycle counter
0xC00    cycle        RO      0      same counter
0xF14    mhartid      RO      --     thread number 0 to 3
=======  ===========  ======  =====  ==============================================

Note that the reference model returns its own instruction count for cycle and
mcycle. A test program may store a value derived from them only inside a
range that it declares with .measure, which the testbench excludes from the
comparison.

Instruction set
---------------

The base set is RV32I with the M extension. FENCE is supported, FENCE.I is
not. Every encoding that is not listed here or in RV32IM, including every
SYSTEM instruction other than ECALL, EBREAK and the six CSR instructions, is
illegal and halts the thread.

Matrix registers
~~~~~~~~~~~~~~~~

Each thread has eight matrix registers m0 to m7 of eight rows. A row is 256
bits. In int8 operations a row holds 32 elements, element i at bits 8i+7 to
8i. In int16 operations it holds 16 elements, element i at bits 16i+15 to 16i.
Each thread also has an accumulator of eight 32-bit values, acc[0] to acc[7],
one for each matrix row.

Row r of register g of thread t lives in lane register-file bank r mod 4 at
address {t, g, r div 4}.

Matrix encodings
~~~~~~~~~~~~~~~~

Matrix instructions use the custom-0 opcode (0001011) in R-type format
(funct7 bits 31:25, rs2 24:20, rs1 19:15, funct3 14:12, rd 11:7). A field
that names a matrix register uses its low three bits, and its upper two bits
must be zero or the instruction is illegal. Fields that an instruction does
not use are ignored.

======  ================  ===========================  ================================
funct3  funct7            Assembler form               Fields
======  ================  ===========================  ================================
000     0000000           mld md, (rs1), rs2           rd = md, rs1 = base, rs2 = pitch
001     0000000           mst ms, (rs1), rs2           rd = ms, rs1 = base, rs2 = pitch
010     op << 1 | size    madd.b md, ms1, ms2 (etc.)   rd = md, rs1 = ms1, rs2 = ms2
011     op << 1 | size    msll.b md, ms1, rs2 (etc.)   rd = md, rs1 = ms1, rs2 = scalar
100     vrow << 1 | size  mdot.b ms1, ms2, vrow        rs1 = ms1, rs2 = ms2
101     0000000           maccz
101     0000010           maccmv md, row               rd = md, rs2 bits 2:0 = row,
                                                       bits 4:3 ignored
======  ================  ===========================  ================================

The size bit is 0 for int8 (suffix .b) and 1 for int16 (suffix .h). For
funct3 010 the op field selects madd, msub, mmin, mmax, mminu, mmaxu, mmov and
mmac (0 to 7). For funct3 011 it selects msll, msrl and msra (0 to 2), and
op values 3 to 7 are illegal. Other funct7 values, and funct3 110 and 111,
are illegal.

Matrix semantics
~~~~~~~~~~~~~~~~

Every operation reads all its source rows before it writes any result row, so
a destination may also be a source. All arithmetic wraps at the element
width unless stated otherwise.

=======  =============================================================================
Op       Result for every row r = 0 to 7 (element j)
=======  =============================================================================
mld      md[r] = 32 bytes from scratchpad address x[rs1] + r * x[rs2], any alignment,
         any pitch (negative and zero included)
mst      32 bytes at x[rs1] + r * x[rs2] = ms[r], rows written in order, so where rows
         overlap the later row wins
madd     md[r][j] = ms1[r][j] + ms2[r][j]
msub     md[r][j] = ms1[r][j] - ms2[r][j]
mmin     signed minimum
mmax     signed maximum
mminu    unsigned minimum
mmaxu    unsigned maximum
mmov     md[r] = ms1[r] (ms2 is not read, but its field must still be legal)
mmac     md[r][j] = md[r][j] + ms1[r][j] * ms2[r][j], low bits of the product
msll     md[r][j] = ms1[r][j] shifted left by x[rs2] mod element width
msrl     logical right shift by x[rs2] mod element width
msra     arithmetic right shift by x[rs2] mod element width
mdot     acc[r] = acc[r] + sum over j of ms1[r][j] * ms2[vrow][j], signed products,
         sum modulo 2^32
maccz    acc[0..7] = 0
maccmv   md[row] = {acc[7], ..., acc[0]}, acc[i] at bits 32i+31 to 32i, and the other
         rows of md are kept
=======  =============================================================================

Row mask
~~~~~~~~

The base revision ignores mrowmask. In the row-mask revision a row r whose
mask bit is 0 is written by neither mld, an elementwise or shift operation,
nor maccmv (for maccmv the bit of the destination row counts), and it adds a
zero partial sum to acc[r] in mdot. mst, maccz and the vector row of mdot are
not masked. The mask is the value of mrowmask when the instruction is
decoded, so a later write to mrowmask never changes a queued operation.

Performance
-----------

Issue interval and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue unit sends at most one operation to the lanes per issue interval.
Edges are counted from the edge E0 that launches op_valid from the front end.

================  ================  ======================================================
Operation         Issue interval    Result
================  ================  ======================================================
madd to mmov      ceil(8/R) = 2     rows 0 to 3 written at E7, rows 4 to 7 at E8
msll, msrl, msra  ceil(8/R) = 2     as madd
mmac              2 ceil(8/R) = 4   as madd, md is read again at E4 and E5
mdot              ceil(8/R) = 2     psum of rows 0 to 3 at E6, rows 4 to 7 at E7,
                                    accumulator of rows 4 to 7 updated at E10
mst               8                 row r read at E(2+r), leaves the lane at E(4+r)
mld               no lane slot      each row written at the second edge after the front
                                    end launches it on the ld port
maccmv            no lane slot      written at the fourth edge after the front end
                                    launches the move
maccz             no lane slot      applied at the first edge after launch
================  ================  ======================================================

An operation that reads a register issues at least 6 cycles after an
operation that writes it. A clear or move of a thread's accumulator is
launched at least 10 cycles after that thread's last mdot. An mdot that
follows another mdot on the same accumulator waits for nothing, because the
one-cycle accumulates land in order.

Dot-product throughput and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At R = 4 an mdot issues every 2 cycles and each of the 4 lanes multiplies 4
rows of 8 int8 elements per cycle, which gives 128 int8 multiply-accumulates
per cycle (64 in int16). One thread issues at most one instruction every four
cycles, so the peak needs two or more threads issuing mdot. You measure the
sustained rate with the performance counters as PERF_GROUPS x R x 32 /
PERF_WINDOW.

The latency is counted from t0, the edge that clocks the last row group's
read address into the register-file macro (E3 for R = 4).

==========  =============================================  =========
Edge        Step                                           Owner
==========  =============================================  =========
t0+1        macro data into operand flops                  lane
t0+2, t0+3  multiply, two stages                           lane
t0+4        row sum into the lane's psum output flops      lane
t0+5        sums of lanes 0 and 1 and of lanes 2 and 3     top
t0+6        four-lane sum                                  top
t0+7        accumulator updated                            top
==========  =============================================  =========

The accumulator therefore updates 7 cycles after the read of the last row, and
the accumulate itself completes in one cycle.

Strided store rate
~~~~~~~~~~~~~~~~~~

The scratchpad banks have no byte write enable, so every write of less than a
whole 8-byte word is a read-modify-write, whose write takes the bank in the
cycle after the read. The rate of back-to-back eight-row stores without
competing traffic depends on their alignment.

.. list-table::
   :header-rows: 1

   * - Store
     - Rate
   * - Every row starts on an 8-byte boundary
     - 1 row per cycle (8 cycles)
   * - Pitch 32, unaligned base
     - 1 row per cycle (a lone store adds 2 edge-word reads)
   * - Other unaligned, overlapping rows included
     - The larger of 1 cycle per row and the busiest bank's cycles over the
       eight rows divided by 8. Each row's words count on their own, a
       partial word 2 cycles and a whole word 1. Base 0x1003 with pitch 48
       needs 10 cycles on banks 0, 2, 4 and 6 (1.25 cycles per row), and
       every pitch that is a multiple of 64 takes 2 cycles per row.

Stores that take more than 1 cycle per row fall short of the one row per
cycle that the requirements ask for. Where the rows share no word (pitch 48 or
64, for example), no schedule of single-port banks without byte enables does
better. Where they share words, only pitch 32 merges them.

Strided loads move one row per cycle at any alignment and pitch, also from one
load to the next, because a 32-byte row touches four or five consecutive words
in different banks. A run of back-to-back loads therefore takes 8 cycles for
each further load.

Scratchpad arbitration and the write port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratchpad serves, in this priority, the write of a read-modify-write,
then a scalar access, then the strided unit and AXI4 in round-robin order. A
scalar access that loses replays in its thread's next slot. A strided row or
AXI4 beat that has waited 8 cycles holds its banks against new scalar
accesses and takes the round-robin turn, unless the other side has also
waited 8 cycles. This bounds an AXI4 beat's wait at the scratchpad to 12
cycles even under a stream of scalar stores to one bank. A store's eight rows
leave the lanes at one row per cycle into an eight-row buffer in the front
end, and the strided unit writes them from there at the rates given above.
Each bank has a three-entry queue of store words. A row enters the queues when
every bank that it needs has a free entry at the start of the cycle, so a bank
that is busy with a read-modify-write holds back the rows behind it only once
its queue is full. A store is accepted while the previous store is still
taking its rows, and its rows go to a second eight-row buffer wherever their
slot in the first is still occupied. Up to four stores can be in flight while
their words are written. A strided load is held until every earlier store has
written all its words.

Load rows and accumulator row moves use the register-file write port that
elementwise results use. Before a load or a move writes, the issue unit stops
issuing register-writing operations from every thread and waits until those
in flight have written back. mdot continues meanwhile. mst continues while a
move waits, but no mst issues while a load waits or is in flight. While loads
hold the write port, the next exclusive head in round-robin turn follows at
once if it is a load, so loads follow one another without a gap while no
register writer or store waits. At most two loads are in flight. The second
waits in the strided unit's command flops and starts its row walk in the cycle
in which the first requests its row 7. Each load's destination register is
released in the scoreboard when that load is done. When the loads or the move
are done, the register-writing operations that were waiting issue before the
next load or move may start, so a waiting register writer still issues between
two loads and neither side can starve.

Memory map and registers
------------------------

The AXI4 map is given under Address spaces. The CSR block is reached through
the AHB-Lite slave. Its registers, the port lists and the outcome of
colliding requests are specified in the interface specification.

Floorplan
---------

The front end spans the die's width above the four lanes, which stand in a
row. A 12 um west strip holds the west-edge port buffers, the AHB slave, the
CSR block, irq and the reset synchronizers. A 12 um channel between the front
end and the lanes holds the pass-through flops, the reduction tree, the
accumulators and the clock trunks. The lanes stand 4 um apart. All these are
plain channels.

The accumulator rows that lane k's row move reads (rows 2k and 2k+1 of every
thread) stand in the channel above lane k, each with its own adder. Only the
four-lane sums of the row slots and an 11-bit command run along the channel to
them, so a row update and a row move stay local to their lane.

Outline
~~~~~~~

Each partition is sized for 62% utilization, measured on the routed partition
as cells, taps and macros over the core area. The core area is the
synthesized cell area, with every flop counted at the area of its scan twin,
times the growth through placement, clock tree, hold buffers and repair, plus
the macros, all divided by 0.62. The growth is 1.107 in the lane, measured on
its routed layout, and 1.14 in the front end.

The front end spans the four lanes and keeps the outline fixed at the RTL
freeze, which sets the lane width. The lane height follows from the lane's
core area at that width, and it must be at least 125 um to hold a stack of
four 28 um register-file macros with the control band. With lane die width w,
lane die height h and front-end die height H_F, all in um, the die is

.. code-block:: text

   W = 12 + 4 w + 3 x 4.008
   H = 1.056 + h + 12 + H_F + 1.056

rounded up to the site and row grids. The lane is 82.728 x 133.920 um and the
die 354.942 x 255.960 um, an aspect of 1.39. The Floorplan document (section
Sizing) derives both.

Macros
~~~~~~

In each lane the eight register-file macros (8.36 x 28 um, all pins on one
vertical edge on M4) form two abutted stacks of four. Copy 0 stands at the
west edge and copy 1 at the east edge, each with its pin edge toward the
centre, and bank b of both copies stands at the same height. Row slot b's
datapath lies between them, so operands run straight in and results straight
back. Lanes 1 and 3 are mirrored, which puts each lane's psum pins next to the
lane that it is first added to. In the front end the SRAMs (16.72 x 42 um)
stand in back-to-back pairs with their pin edges toward the logic.

A density limit of 50% is kept in a band around each row slot's write-enable
and partial-sum logic, so that the row-mask change fits without moving
macros, pins or the clock tree.

Layers and pins
~~~~~~~~~~~~~~~

==========  ==========================  ===========================================
Level       Signal layers               Supply
==========  ==========================  ===========================================
Partitions  M1 to M6                    straps on M5 and M6, power pins on M6
Top         M1 to M7 (M7 vertical)      grid on M8 and M9
==========  ==========================  ===========================================

The AXI4, AHB-Lite and interrupt ports, clk_core, clk_fab, their resets and
the scan ports are on the west edge. pass_in, clk_pass and pass_rst_n are on
the north edge and pass_out on the south edge. Each pass-through bit drops on
M7 over the front end to its three flops in the channel and leaves through the
south edge over a lane at the same x. The front end drives an op, ld and st
port group directly above each lane, and each lane has all its ports on its
north edge.

Power
~~~~~

The static IR-drop limit of 3% is shared as 0.5% inside each partition and
2.5% at the top, because the drops of the levels add. The analysis takes
1.5 mW per fakeregfile_64x64 and 2.5 mW per fakeram_256x64 (78 mW of macros in
all). The bumps are modelled for each rail on a 50 um grid, the two rails
offset by half a pitch, each bump 16 um wide and fed as points along the M9
straps under it.

Timing plan
-----------

Setup is checked at SS 0.63 V 100 C and hold at SS and FF, each with 5% OCV.
The SRAM macros take an extra 10% derate because their views are typical
only, so figures that rest on them are estimates.

==========  ============  ===================  ================
Clock       Period        Setup uncertainty    Hold uncertainty
==========  ============  ===================  ================
clk_core    909 ps        27.3 ps              8 ps
clk_fab     2.5 ns        75 ps                8 ps
clk_pass    1.0 ns        30 ps                8 ps
shift       10 ns         300 ps               8 ps
==========  ============  ===================  ================

Every partition port is a flop output or feeds a flop, with at most buffering
between, so each boundary budget follows from one register-to-register path.
A channel crossing between two levels is one cycle, of which each end keeps
300 ps. The Port budgets document derives the external delay of every port
group at every level from this rule and from the top-level port delays of the
requirements (AXI4 410 ps, AHB-Lite 1.0 ns, pass-through 500 ps, irq 360 ps).

The known long paths are the macro read (218 ps before derate) into operand
flops placed at the pin edge, the 16x16 multiply (two stages), the row rotator
(two stages), the AXI4 inputs and the channel hops of the reduction tree (one
cycle each). Synthesis maps to RVT and LVT cells, and only repair may use
SLVT, which must stay at or below 25% of all cells. The base closure keeps at
least 25 ps of setup slack on the lane's write-enable and partial-sum
endpoints for the row-mask change.

1.2 GHz grade
~~~~~~~~~~~~~

A second grade of the same design runs clk_core at 1.2 GHz, with the same
RTL, testbench and cycle behaviour, in release 1.3's outlines, macro
placement, pins and clock structure, so that it drops into the same slot.
Its levels are aida_lane_1g2, aida_fe_1g2 and aida_mvu_1g2, with the
row-mask revisions aida_lane_1g2_eco and aida_mvu_1g2_eco.

==========  ============  ===================  ================
Clock       Period        Setup uncertainty    Hold uncertainty
==========  ============  ===================  ================
clk_core    833 ps        25 ps                8 ps
==========  ============  ===================  ================

clk_fab, clk_pass, the shift mode and every port delay at the top are as
above, in picoseconds. The partition budgets for the 808 ps of path are
derived in the Port budgets document, section *Budgets of the 1.2 GHz
grade*. SLVT stays at most 25% of all cells and utilization 62% in both
partitions. Macro power for the static IR analysis scales with the clock
(1.64 mW per fakeregfile_64x64 and 2.73 mW per fakeram_256x64), and the 3%
limit is shared as 0.75% in each partition and 2.25% at the top. The row-mask
change's 25 ps reserve applies to the endpoints that the change loads (the
slot and row valid bits, the mask flops and the write enables); the
partial-sum data endpoints, which the change leaves alone, must only close.

Scan and clock gating
---------------------

Every flop except the four flops of each reset synchronizer is a scan flop.
Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. Each chain stays in one clock domain and one level.
The first stage of a two-flop synchronizer is stitched straight to its second
stage, and no chain ends on a first stage.

========================  ========  ========================================
Top scan ports            Chains    Contents
========================  ========  ========================================
scan_in/out[8k+7:8k]      8 each    lane k (k = 0 to 3)
scan_in/out[47:32]        16        front end
scan_in/out[57:48]        10        top clk_core flops
scan_in/out[62:58]        5         top clk_pass flops
scan_in/out[63]           1         top clk_fab flops
========================  ========  ========================================

Clock gates use the ICG cell behind aida_clock_gate. There is one per lane row
slot and per multiply-accumulate pipe, one per accumulator thread in each of
the four lane groups of accumulator rows, and one
each for the load/store unit, the divider and the AXI4 write path. The
pass-through is not gated.

Test programs
-------------

Each test program is an assembly file tests/cases/NAME.s. The case generator
(model/gen_cases.py) assembles it, runs it on the reference model
(model/aida_model.py) in the base and the row-mask revision and writes the
images that the testbench loads. Run ``python3 model/gen_cases.py`` after you
change a program, and commit the program with its generated files. ``python3
model/gen_cases.py --check`` regenerates every case in a temporary folder and
fails if a committed file differs.

==========================  =================================================
File                        Contents
==========================  =================================================
NAME.imem.hex               1024 lines, 64-bit instruction SRAM words
                            (word w holds bytes 8w to 8w+7, little-endian)
NAME.dmem.hex               2048 lines, initial 64-bit scratchpad words
NAME.start.hex              4 lines, start PC of each thread, FFFFFFFF for a
                            thread that is not started
NAME.expect.hex             2048 lines, final scratchpad words in the base
                            revision
NAME.expect_rowmask.hex     final scratchpad words in the row-mask revision,
                            written only when they differ from the base
NAME.info                   one-line summary of the threads, instructions
                            per thread, halt causes and matrix operation counts
==========================  =================================================

Every generated file starts with a ``//`` line that names the generator, which
$readmemh skips. The testbench loads the images by AXI4, starts the threads
through the CSRs, waits until every started thread has halted and STATUS
shows idle, then compares the scratchpad with the expected image.

The generator fails a case that does not assemble, that reads an integer
register before writing it, that stores a matrix row built from undefined
data, or that does not halt within 2,000,000 instructions. It also runs every
case with the threads interleaved in reverse order and in three seeded random
bursts, and fails it if the final scratchpad differs from the round-robin
result, except in the ranges declared with .measure. A program must therefore
leave the same memory whatever the order of its threads.

Assembler syntax
~~~~~~~~~~~~~~~~

One statement is written per line. Comments start with ``#`` or ``//``. A
label is a name followed by a colon, and it takes the address in the current
section (an instruction address in .text, a scratchpad address in .data).
Numbers are decimal, 0x hexadecimal or 0b binary. Operands can be expressions
of numbers and symbols with ``+ - * / % << >> & | ^ ~`` and parentheses, and
``%hi(x)`` and ``%lo(x)`` for lui and addi pairs.

==========================  ===================================================
Directive                   Effect
==========================  ===================================================
.thread T LABEL             thread T starts at LABEL (threads without one are
                            not started)
.text [ADDR]                assemble into the instruction SRAM, from 0 or ADDR
.data [ADDR]                assemble into the scratchpad image, at ADDR
.word, .half, .byte V, ...  store values in the current section
.space N [, FILL]           reserve N bytes
.align N, .balign N         align to 2^N bytes, or to N bytes, with zeros
.equ NAME, V (or .set)      define a constant
.measure ADDR, SIZE         scratchpad bytes that hold measurements, which the
                            interleaving check skips
==========================  ===================================================

Integer registers are x0 to x31 or their ABI names, matrix registers m0 to m7.
CSR operands are a number or one of mrowmask, mcycle, cycle and mhartid. Loads
and stores take ``offset(register)`` or ``(register)``.

The sized matrix instructions need the suffix .b (int8) or .h (int16), for
example ``madd.h m3, m0, m1``, ``msra.b m2, m1, t0`` and ``mdot.b m0, m1, 3``.
mmov also takes two operands (``mmov.b m4, m2``). The unsized forms are
``mld m1, (a0), a1``, ``mst m2, (a0), a1``, ``maccz`` and ``maccmv m6, 5``.

The pseudo-instructions are li and la (one addi when the value is known in
the first pass and fits 12 bits, else lui and addi), mv, not, neg, seqz, snez,
nop, j, jal LABEL, call, jr, jalr RS, ret, beqz, bnez, bltz, bgez, blez, bgtz,
bgt, ble, bgtu, bleu, csrr, csrw, csrs, csrc, csrwi, csrsi, csrci and rdcycle.

``python3 model/asm.py NAME.s`` prints the listing, and ``python3
model/aida_model.py NAME.s --trace`` prints every executed instruction with
its result. ``--rowmask`` selects the row-mask revision, ``--dump`` prints the
final matrix registers and accumulators, and ``--random SEED`` interleaves
the threads in random bursts.

Open items
----------

An unaligned strided store whose busiest bank needs more than 8 cycles for
its eight rows runs slower than one row per cycle (see Strided store rate).
The row-mask revision is specified here and in the reference model, and it is
made as a change to the lane alone.
