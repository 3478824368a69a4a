Aida-MVU interface specification
================================

Aida-MVU is reached through three interfaces. DMA fills and reads the
instruction SRAM and the scratchpad through a 128-bit AXI4 slave, the host
starts threads and reads status through a 32-bit AHB-Lite slave, and one
interrupt tells the host that a thread has halted. A 576-bit pass-through bus
of a neighbouring block crosses the unit without touching its logic. This
document gives every port, the behaviour of both slaves, the CSR map, the
partition ports, and the outcome wherever two requests can meet on one
address or resource.

Top-level ports
---------------

Every port is driven by BUFx2_ASAP7_75t_R and loads 10 fF. Every output comes
from a flop.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

===========  ===  =====  =========  =============================================
Port         Dir  Width  Clock      Meaning
===========  ===  =====  =========  =============================================
clk_core     in   1                 1.1 GHz core clock
clk_fab      in   1                 400 MHz AHB-Lite clock
clk_pass     in   1                 1.0 GHz pass-through clock
core_rst_n   in   1      async      core reset, active low
fab_rst_n    in   1      async      AHB-Lite slave reset, active low
pass_rst_n   in   1      async      pass-through reset, active low
scan_en      in   1      shift      scan shift enable, 0 in mode func
test_mode    in   1      shift      forces the clock gates on, 0 in mode func
scan_in      in   64     shift      scan chain inputs
scan_out     out  64     shift      scan chain outputs
===========  ===  =====  =========  =============================================

AXI4 slave
~~~~~~~~~~

All AXI4 ports are on clk_core.

============  ===  =====  ===================================================
Port          Dir  Width  Meaning
============  ===  =====  ===================================================
axi_awid      in   4      write burst ID
axi_awaddr    in   32     write start address
axi_awlen     in   8      beats minus one
axi_awsize    in   3      bytes per beat, 2^size, at most 16
axi_awburst   in   2      FIXED (0), INCR (1), WRAP (2)
axi_awvalid   in   1
axi_awready   out  1
axi_wdata     in   128
axi_wstrb     in   16     byte enables
axi_wlast     in   1
axi_wvalid    in   1
axi_wready    out  1
axi_bid       out  4      ID of the burst
axi_bresp     out  2      OKAY (0) or DECERR (3)
axi_bvalid    out  1
axi_bready    in   1
axi_arid      in   4      read burst ID
axi_araddr    in   32     read start address
axi_arlen     in   8
axi_arsize    in   3
axi_arburst   in   2
axi_arvalid   in   1
axi_arready   out  1
axi_rid       out  4
axi_rdata     out  128
axi_rresp     out  2      OKAY (0) or DECERR (3)
axi_rlast     out  1
axi_rvalid    out  1
axi_rready    in   1
============  ===  =====  ===================================================

AHB-Lite slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ========  ==========================================
Port           Dir  Width  Clock     Meaning
=============  ===  =====  ========  ==========================================
ahb_hsel       in   1      clk_fab   slave select
ahb_haddr      in   32     clk_fab   bits 7:2 select the register
ahb_htrans     in   2      clk_fab   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite     in   1      clk_fab
ahb_hsize      in   3      clk_fab   must be 2 (word)
ahb_hburst     in   3      clk_fab   not used
ahb_hprot      in   4      clk_fab   not used
ahb_hwdata     in   32     clk_fab
ahb_hready     in   1      clk_fab   bus ready
ahb_hreadyout  out  1      clk_fab
ahb_hresp      out  1      clk_fab   OKAY (0) or ERROR (1)
ahb_hrdata     out  32     clk_fab
irq            out  1      clk_core  level, high while IRQ_STATUS & IRQ_EN is
                                     nonzero
=============  ===  =====  ========  ==========================================

Pass-through
~~~~~~~~~~~~

=========  ===  =====  ========  ==============================================
Port       Dir  Width  Clock     Meaning
=========  ===  =====  ========  ==============================================
pass_in    in   576    clk_pass  enters on the north edge
pass_out   out  576    clk_pass  pass_in delayed by exactly three clk_pass
                                 flops, leaves on the south edge
=========  ===  =====  ========  ==============================================

pass_out is zero from the third clk_pass edge after pass_rst_n falls. After
pass_rst_n rises, the first word sampled from pass_in is the one at the fifth
edge, and it appears on pass_out after the seventh.

AXI4 behaviour
--------------

The slave decodes each burst from its start address.

=========================  ===========================================
AXI4 address               Target
=========================  ===========================================
0x0000_0000-0x0000_1FFF    instruction SRAM (8 KB)
0x0001_0000-0x0001_3FFF    scratchpad (16 KB)
anything else              DECERR, writes are dropped, reads return 0
=========================  ===========================================

The slave takes one write burst at a time. It accepts an address only on an
idle address channel, where it offers ready every other cycle. A write address
channel is idle from the B handshake of its previous burst, and a read address
channel from its previous burst's last read of the SRAM, so up to five beats
of earlier read bursts can wait for axi_rready. INCR, WRAP and FIXED bursts of
the lengths that AXI4 allows and sizes of 1 to 16 bytes are supported, with
the byte lanes that AXI4 gives for a narrow or unaligned beat. Bytes whose
strobe is 0 are not written, and strobes outside a beat's byte lanes are
ignored, so a master that sets them writes only the lanes of the beat. A beat
that writes less than a whole 8-byte word is a read-modify-write inside the
memory, which the master does not see. The write response follows the last
beat's write into the SRAM. Responses are OKAY or DECERR, and the response ID
is the burst's ID. Exclusive access is not supported.

Every AXI4 input is registered at the front end's edge, except axi_rready and
axi_bready. Those two also select whether the R and B output registers hold
their beat, because a slave that registered them could not tell whether its
beat was taken. Their budget is therefore the same 410 ps, with a short path
inside the front end.

While the core reset is asserted, every AXI4 ready and valid output is low. A
burst in progress when the core reset asserts is abandoned. The slave sends
no further beats or responses, and write data already accepted may or may not
reach the SRAM. The master must end its own transfers at that reset too. A
master may present a transfer in the first cycle after the synchronized core
reset releases (the fourth clk_core edge after core_rst_n rises), and the
slave accepts it within two cycles.

AHB-Lite behaviour
------------------

Every NONSEQ or SEQ transfer with ahb_hsel and ahb_hready high is one word
access to the CSR block. Bursts are served as a sequence of single transfers.
IDLE and BUSY transfers get a zero-wait OKAY. The slave inserts wait states
(ahb_hreadyout low) while the access crosses to clk_core through the
four-phase handshake. At nominal clocks and with no reset asserted it must
answer within 16 clk_fab cycles, counted from the edge that samples the
address phase to the edge that ends the data phase. Read data is valid in the
last cycle of the data phase.

A transfer is refused with the two-cycle ERROR response (ahb_hreadyout low
and ahb_hresp high, then both high), and never forwarded, when any of these
holds:

* ahb_hsize is not 2,
* the synchronized fab reset is asserted,
* the core reset, as seen through its clk_fab synchronizer, is asserted.

A synchronized reset asserts at the second edge of its clock after the reset
port falls and releases at the fourth edge after it rises. A transfer in
progress ends with ERROR as soon as the slave sees either reset (the ERROR
response starts at the first clk_fab edge that samples the synchronized reset
asserted), even if an acknowledge is on its way. Such a transfer may or may
not have been performed in the CSR block. The response flops are not reset
but follow the reset's own ERROR and idle states, so a transfer in progress
gets its two ERROR cycles, and they are idle from the third clk_fab edge that
sees the reset. After the fab reset the slave answers the first transfer
normally. After a core reset the CSR block takes a request only once it has
seen the request line low, so a request left over from before the reset is
never served.

CSR map
-------

The registers are 32 bits wide and sit at ahb_haddr[7:0]. The other address
bits are ignored. Offsets not listed read 0 and ignore writes, as do the bits
that a register doesn't list, with OKAY.

======  ===========  ======  ==========  ======================================
Offset  Name         Access  Reset       Meaning
======  ===========  ======  ==========  ======================================
0x00    ID           RO      0x4D565531  identification
0x04    CTRL         WO      0           write 1 to bit t to start thread t at
                                         START_PCt, reads 0
0x08    STATUS       RO      0           bits 3:0 running, bit 4 idle (no
                                         matrix operation queued or in flight
                                         in any thread, load/store unit idle)
0x0C    IRQ_EN       RW      0           bits 3:0, interrupt enable per thread
0x10    IRQ_STATUS   RW1C    0           bit t set when thread t halts, write
                                         1 to clear
0x20    START_PC0    RW      0           start address of thread 0
0x24    START_PC1    RW      0           start address of thread 1
0x28    START_PC2    RW      0           start address of thread 2
0x2C    START_PC3    RW      0           start address of thread 3
0x30    PERF_CTRL    WO      0           write 1 to bit 0 to clear
                                         PERF_GROUPS and PERF_WINDOW, reads 0
0x34    PERF_GROUPS  RO      0           mdot row groups accumulated since the
                                         clear (each group is R rows)
0x38    PERF_WINDOW  RO      0           cycles from the first to the last such
                                         accumulation, inclusive, 0 if none
======  ===========  ======  ==========  ======================================

START_PCt holds 32 bits. The PC keeps them (AUIPC and JAL see them), and
fetch uses bits 12:0. irq is registered in clk_core one cycle after
IRQ_STATUS or IRQ_EN changes. The sustained int8 rate is PERF_GROUPS x R x
32 / PERF_WINDOW multiply-accumulates per cycle.

Partition ports
---------------

Both partitions run on clk_core alone. Every partition output comes straight
from a flop, and every input goes into a flop with at most buffering before
it. Edges below are counted from the edge E0 that launches op_valid from the
front end, for R = 4.

Common ports
~~~~~~~~~~~~

==========  ===  =====  ========================================================
Port        Dir  Width  Meaning
==========  ===  =====  ========================================================
clk_core    in   1
rst_n       in   1      synchronized core reset from the top, an ordinary input
scan_en     in   1
test_mode   in   1
scan_in     in   N      N = 8 for aida_lane, 16 for aida_fe
scan_out    out  N      tied 0 in RTL, connected when the chains are stitched
==========  ===  =====  ========================================================

aida_lane
~~~~~~~~~

===========  ===  =====  ======================================================
Port         Dir  Width  Meaning
===========  ===  =====  ======================================================
op_valid     in   1      one operation, at most one per issue interval
op_code      in   4      ADD 0, SUB 1, MIN 2, MAX 3, MINU 4, MAXU 5, MOV 6,
                         MAC 7, SLL 8, SRL 9, SRA 10, DOT 11, STORE 12
op_size      in   1      0 int8, 1 int16
op_thread    in   2
op_rd        in   3      destination register
op_rs1       in   3      first source (matrix of DOT, source of STORE)
op_rs2       in   3      second source (vector register of DOT)
op_vrow      in   3      row of op_rs2 that holds the DOT vector
op_shamt     in   4      shift amount, already reduced to the element width
op_rowmask   in   8      the operation's row mask, unread in the base revision
ld_valid     in   1      one load row
ld_thread    in   2
ld_reg       in   3
ld_row       in   3
ld_rowen     in   1      row enable, unread in the base revision
ld_data      in   64     this lane's 64 bits of the row
st_valid     out  1      one row of a STORE
st_row       out  3
st_data      out  64
acc_valid    in   1      accumulator row move
acc_thread   in   2
acc_reg      in   3
acc_row      in   3
acc_rowen    in   1      row enable, unread in the base revision
acc_data     in   64     {acc[2k+1], acc[2k]} for lane k
psum_valid   out  1      one DOT row group
psum_thread  out  2
psum_row     out  3      row of slot 0, slot b carries row psum_row + b
psum_data    out  32 R   slot b's partial sum at bits 32b+31 to 32b, zero for a
                         slot that is not valid
===========  ===  =====  ======================================================

The op_ fields other than op_valid hold their value from one operation until
the next. The row-mask revision samples op_rowmask in every cycle as the other
fields are, so it relies on this.

The lane captures an operation at E1 and reads rows 0 to 3 at E2 and rows 4
to 7 at E3 (MAC reads its destination again at E4 and E5). Elementwise
results are written at E7 and E8. DOT partial sums leave the lane at E6 and
E7. STORE reads row r at E(2+r) and sends it on the st port at E(4+r). A read
sees a write only if the read edge is later than the write edge. Load rows
are captured at L1 and written at L2, counted from the edge that launches
ld_valid. ld_thread, ld_reg, ld_row and ld_rowen come with every row, and the
rows of two loads can follow on consecutive cycles. Accumulator rows are
captured at A3 and written at A4, counted from the edge that launches the
front end's accc command.

aida_fe
~~~~~~~

The AXI4 ports of the front end are the top's AXI4 ports. The lane port
groups are separate copies per lane, with lane k's bits at the positions
given.

==============  ===  =====  ===================================================
Port            Dir  Width  Meaning
==============  ===  =====  ===================================================
ctl_start       in   4      one-cycle pulse, start thread t
ctl_start_pc    in   128    START_PCt at bits 32t+31 to 32t
sts_running     out  4      thread t is running
sts_halt        out  4      one-cycle pulse, thread t halted
sts_idle        out  1      no matrix operation queued or in flight, load/store
                            unit idle
accc_valid      out  1      accumulator command to the top
accc_op         out  1      0 clear, 1 move a row into a register
accc_thread     out  2
accc_reg        out  3
accc_row        out  3
accc_rowen      out  1      mask bit of the destination row
op_valid        out  4      bit k for lane k
op_code         out  16     bits 4k+3 to 4k
op_size         out  4
op_thread       out  8
op_rd           out  12     bits 3k+2 to 3k, as op_rs1, op_rs2 and op_vrow
op_rs1          out  12
op_rs2          out  12
op_vrow         out  12
op_shamt        out  16
op_rowmask      out  32     bits 8k+7 to 8k
ld_valid        out  4
ld_rowen        out  4
ld_thread       out  8
ld_reg          out  12
ld_row          out  12
ld_data         out  256    the whole row, lane k takes bits 64k+63 to 64k
st_valid        in   4
st_row          in   12
st_data         in   256    lane k's 64 bits at bits 64k+63 to 64k
==============  ===  =====  ===================================================

A clear or move of thread t's accumulator is launched at least 10 cycles
after the last DOT of thread t. The top applies a clear at A1 and samples the
accumulator for a move at A2.

Colliding requests
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, a test must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Scratchpad bank wanted by several requesters in one cycle
     - The write of a read-modify-write goes first, then a scalar access, then
       the strided unit and AXI4 in turn. A losing scalar access replays, a
       losing row or beat waits.
   * - Narrow write (sb, sh, sw, partial AXI4 beat, unaligned row edge) and
       any other write to the same word
     - Atomic per 8-byte word, because the write takes the bank in the cycle
       right after its read. Between requesters the order is free.
   * - Scalar access after the same thread's mld or mst
     - The scalar access waits until the strided access is done.
   * - mld or mst after the same thread's scalar store
     - The strided access sees the store.
   * - DMA and a thread's strided or scalar access to the same bytes
     - Order free. Use a flag and FENCE when the order matters.
   * - DMA write beat and fetch on the instruction SRAM
     - The DMA beat wins and the fetch replays. A thread that runs code being
       written may fetch old or new words.
   * - AXI4 read and write to the same address
     - Order free between the channels. A read issued after the write
       response sees the write.
   * - AHB clear of IRQ_STATUS bit t and a halt of thread t in the same cycle
     - Set wins, the bit stays 1.
   * - PERF_CTRL clear and an mdot accumulation in the same cycle
     - The clear wins, that group is not counted, and PERF_WINDOW starts at
       the next accumulation.
   * - AHB CSR write and a thread's mrowmask write
     - No interaction, because they are separate registers (mrowmask is per
       thread in the front end).
   * - CTRL start of a running thread
     - Ignored, also when the thread halts in the same cycle.
   * - START_PCt write while thread t runs
     - The running thread is unaffected, and the value applies at the next
       start.
   * - mrowmask write after a queued matrix operation
     - The queued operation keeps the mask that it had at decode.
   * - Load or accumulator move and elementwise write-back on the register
       file write port
     - Register-writing operations of all threads stop and drain before the
       load or move. The waiting ones issue before the next load or move.
   * - Core reset during a CSR transfer
     - ERROR. A write that reached the CSR block is cleared by the reset.
   * - AHB transfer during the fab reset
     - Two-cycle ERROR, never forwarded.
   * - AHB transfer during the core reset
     - Two-cycle ERROR, never forwarded.
   * - AXI4 transfer during the core reset
     - Not accepted (ready low). A burst in progress is abandoned.
   * - Two threads storing to the same bytes
     - Order free.
