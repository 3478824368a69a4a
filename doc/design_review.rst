Aida-MVU design review
======================

The plan was reviewed against the requirements before design work by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Findings R1 to R14 came from the first review and
R15 to R18 from a second review of the revised plan. Every fix is now part of
the specification. A run is named by its testbench test (+test=NAME) and, where
it matters, the test program in tests/cases that it runs. A project check is
named by its make target (doc/checks.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Without byte enables every partial word of an unaligned store needs a
       read and a write in its bank. At base 0x1003 with pitch 48 banks 0, 2,
       4 and 6 need 10 cycles each for the eight rows, so the store runs at
       1.25 cycles per row. Base 0x1002 with pitch 33 runs at 1.625, and
       pitch -32 at an unaligned base and every pitch that is a multiple of
       64 at 2.0.
     - serious, open
     - An unaligned store runs at the larger of 1 cycle per row and its
       busiest bank's cycles over the eight rows divided by 8, a partial word
       counting 2 cycles and a whole word 1. Where the rows share no word
       (pitch 48, 64), no schedule of single-port banks without byte enables
       does better. Where they share words, only pitch 32 merges them. The
       specification states the rule and keeps the shortfall as an open
       item.
     - +test=store_rate with store_rate, which times seven store shapes and
       four load shapes (FIGURE store_cycles_per_row_<case> and
       load_cycles_per_row_<case>)
   * - R2
     - A scalar sw to 0x1000 reads bank 0, a strided edge read of the same
       word wins the next cycle, the scalar write lands, and the strided
       write then restores the old bytes. sw was also not treated as a
       partial write of the 8-byte word.
     - serious
     - Every write narrower than 8 bytes is a read-modify-write whose write
       takes the bank in the cycle right after its read, ahead of every
       other requester.
     - +test=strided with strided_busy, +test=dma
   * - R3
     - A DMA beat takes a bank during row 5 of a strided load, rows 5 to 7
       slip and row 7 meets an elementwise write-back in the same bank. With
       the strided unit always first, a DMA beat to banks 0 and 4 can wait
       forever.
     - serious
     - Load rows are elastic (valid, address and row enable), no
       register-writing operation issues while a load writes, the strided
       unit and AXI4 share the banks in round-robin order, a losing scalar
       access replays, and store rows are requested at the drain rate.
     - +test=random with DMA traffic beside the threads, +test=dma with a
       bound of 64 cycles on every AXI4 wait
   * - R4
     - mst m2, (a0) waits on the scoreboard while the next lw t1, 0(a0)
       reads the old data. mld followed by sw is the mirror case.
     - serious
     - Decode holds a thread's scalar access while that thread has a strided
       access queued or in flight. FENCE orders threads and DMA.
     - +test=strided with strided_order, smoke_matrix
   * - R5
     - Fetching after write-back gives 0.8 instructions per cycle, a
       scoreboard on the accumulator gives 4 dot products in 9 cycles, and
       loads and row moves in issue slots give 112 MACs per cycle.
     - serious
     - Fetch in the write-back cycle, no hazard between dot products on one
       accumulator, no lane issue slot for loads and row moves. The peak
       needs two or more threads.
     - +test=workload, FIGURE dot_macs_per_cycle of at least 128
   * - R6
     - With the AXI4 write path's gate enable low or unknown in reset, the
       gated flops never take their reset, so awready and bvalid stay
       unknown or stale. A closed accumulator gate keeps stale sums.
     - serious
     - The clock-gate wrapper enables its gate while the domain's reset is
       asserted, and the gate latch counts in the minimum reset length.
     - make check-reset-x (four-state simulation from unknown state after each
       reset),
       gate-level runs of every test from random start states
   * - R7
     - A reset on one side of the AHB-to-CSR handshake clears data that the
       other side is sampling. A core reset during a read returns cleared
       data with OKAY, and a toggle handshake replays the last write after a
       core reset.
     - serious
     - Four-phase handshake with only request and acknowledge reset, the
       core reset synchronized into clk_fab, ERROR for any transfer that saw
       the core reset, and the CSR block serves a request only after seeing
       it low.
     - +test=reset_core, +test=reset_fab and +test=reset_all, each with a
       reset in every cycle of a CSR read and write at the minimum length
   * - R8
     - A registered-high wready completes a beat at the edge that resets the
       AXI4 slave. An AHB address phase sampled one edge before the slave
       leaves reset is dropped with OKAY.
     - serious
     - AXI4 ready and valid outputs are ANDed with the synchronized core
       reset. AHB transfers during reset are refused with ERROR (see R17).
     - +test=reset_core (transfers at the reset edges), +test=reset_fab
       (an access during and in the first cycle after the reset)
   * - R9
     - Load rows reach the lanes cycles after their operation, and a single
       mask register is overwritten by the next operation before rows 4 to
       7 of the first are written. The row-mask change could then not be
       made in the lane alone.
     - serious
     - The front end sends ld_rowen with every load row and the top sends
       acc_rowen with every accumulator row. Each row slot carries a valid
       bit that alone gates its writes and clears its partial sum, and 25 ps
       of slack is kept on those endpoints.
     - smoke_matrix and its row-mask image, bench runs of the row-mask
       revision with masks changing every operation (make eco-bench with
       rowmask_int8, rowmask_int16 and rowmask_threads) and with every
       single-row mask, 0x00 and 0xFF (rowmask_rows), equivalence of the
       patched lane (make eco-equiv)
   * - R10
     - With one feed point per bump at 50 um pitch, a recorded 2.7% drop at
       1.6 W/mm2 scales to 3.5 to 3.7% at this block's 2 W/mm2, above the
       top's share.
     - serious
     - Bumps modelled as points along the M9 straps under a 16 um pad, wide
       M8 and M9 straps, and the limit shared as 0.5% per partition and 2.5%
       at the top.
     - sign-off ir check at every level and make check-ir for the split
       between the levels
   * - R11
     - An outline sized from pre-scan area reaches 69 to 77% utilization
       after scan, hold buffers and repair, and 12 um lane gaps make the die
       1.53 times wider than tall.
     - serious
     - Utilization is measured on the routed partition, cores are sized
       with scan, hold buffers and 15% growth, lane gaps are 4 um, and the
       outline is fixed from a placed trial with scan.
     - make check-floorplan on every placed and routed level in CI
   * - R12
     - Stitching by location can route a synchronizer's first stage into
       another flop's scan input or end a chain on it, which the crossings
       check rejects.
     - minor
     - The first stage is stitched straight to its second stage, and no
       chain ends on a first stage.
     - sign-off crossings check in both modes, scan shift simulation through
       every chain (make check-scan)
   * - R13
     - At R = 3 the row groups map to banks {0, 1, 2}, {3, 0, 1} and {2, 3},
       and 8 / R is not whole.
     - minor
     - Issue interval ceil(8/R) and read multiplexing below R = 4.
     - not run, because R stays at 4. A bench run at the new R is needed if
       it is lowered.
   * - R14
     - If the row mask were read when the operation issues, a dot product
       waiting on the scoreboard would take a later mrowmask write.
     - minor
     - Mask, base and pitch are copied into the queue entry at decode.
     - smoke_matrix (mrowmask writes behind queued operations, checked
       against its row-mask image), +test=matrix with matrix_hazard
   * - R15
     - maccmv writes its row through the lanes' acc port while another
       thread's elementwise result reaches the same register-file bank in
       the same cycle, so one of the two writes is lost.
     - serious
     - Accumulator row moves come under the same all-thread write-port
       exclusion as loads.
     - +test=matrix with matrix_acc, and the lane assertion that
       at most one write source drives each bank per cycle
   * - R16
     - The core reset's asynchronous assertion was used as ordinary data in
       clk_fab, so the AHB slave's state flops and error flop could resolve
       it in different cycles and disagree about a transfer.
     - serious
     - Each reset synchronizer has two retiming flops behind its two
       asynchronously asserted stages, so every flop sees a reset that is
       synchronous on both edges. The minimum reset lengths were raised to
       cover the two added cycles.
     - +test=reset_core and +test=reset_all at the minimum lengths, sign-off
       crossings check
   * - R17
     - After the fab reset, the AHB slave served an address phase held in
       unreset flops, so random power-up contents could perform a CSR write
       that no master requested.
     - serious
     - An address phase captured before or during the fab reset is never
       served after it. During the reset the slave answers with the
       two-cycle ERROR from response flops that reach idle from any state.
     - +test=reset_fab (an access during the reset and in the first cycle
       after it), gate-level runs from random start states
   * - R18
     - A strided load that waits for register writes to drain can wait
       forever while other threads keep issuing, or collide with a result
       issued while it waited.
     - serious
     - The issue unit stops register-writing operations of every thread,
       drains them, runs the load, and lets the waiting operations issue
       before the next load or move.
     - +test=strided with strided_busy, +test=random

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade, its limits and its work were reviewed against
the budgets and the limits of release 1.3, by reading that release's records,
budgets and constraints. Findings G1 to G5 came from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The partial sums set the lane's slack at +32.6 ps in release 1.3, so
       -41.1 ps at 833 ps. A 25 ps row-mask reserve on the partial-sum
       endpoints would ask for 66 ps that the row-mask change does not need,
       since it leaves the partial-sum data path alone.
     - serious
     - The reserve applies to the endpoints that the change loads (slot and
       row valid bits, mask flops, write enables); the partial sums must only
       close (specification, section *1.2 GHz grade*).
     - make check-eco-paths GRADE=1g2 on both grade revisions; sign-off of
       both grade lanes
   * - G2
     - The front end's IR share fails: release 1.3 read 0.472% against 0.5%,
       and at 1.2 GHz the workload's power and the scaled macro power raise
       it by about 909/833 to 0.515% before any upsizing.
     - serious
     - The grade shares the 3% as 0.75% in each partition and 2.25% at the
       top, and its limits carry the shares.
     - sign-off ir at each grade level; make check-ir GRADE=1g2
   * - G3
     - The reset-gated AXI4 outputs are left 128 ps in the front end
       (808 - 430 - 250), for the input buffer, the gate and the output
       buffer, and no top-level wire time can be traded on them.
     - serious
     - The top stands its core reset register beside the front end's reset
       pin and keeps 150 ps, which leaves 228 ps; in the front end each AXI4
       output gate drives nothing else, and the gated outputs' gates, port
       flops and reset branch stand beside their pins (Port budgets, section
       *Budgets of the 1.2 GHz grade*; record *1.2 GHz grade*).
     - flat timing of both grade tops (make check-timing GRADE=1g2); sign-off
       of the grade's front end
   * - G4
     - One clean release took 3 h 31 min (1.2) and 4 h 4 min in two parts
       (1.3); the grade adds five levels, and a fix in the shared front-end
       flow would force the 1.1 GHz grade to be rebuilt.
     - serious
     - The grade's settings live in files and make includes of its own, every
       stage input of the 1.1 GHz grade stays as at release 1.3, and a fix
       found for the 1.1 GHz flow is listed for a later release. The release
       runs in two parts, the partitions and then the tops.
     - make check-grade-inputs; the release record names each part's commit
   * - G5
     - CI's aim relaxed: the requirements aim CI at 30 minutes.
     - serious
     - CI builds both grades' partitions side by side with pinned threads and
       keeps the 30-minute aim, or says what holds it above.
     - .ci/run timed alone from an empty build folder and HOME
