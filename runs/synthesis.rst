First synthesis of every level
==============================

This run gives the first cell counts of the three levels at their full size,
with ROWS_PER_CYCLE = 4. It was made with ``make synth`` on a clean export of
commit 2dd1ebe, and the netlists were identical to those built in the working
checkout. Each level took under 30 seconds with four threads.

Results
-------

=========  ======  ===========  ======  =======  ======  ======  ==========  =====================
Level      Cells   Logic cells  Flops   Buffers  Gates   Macros  Area (um2)  Estimated setup slack
=========  ======  ===========  ======  =======  ======  ======  ==========  =====================
aida_lane  28,919  28,909       3,379   8        8       8       3,864       +3 ps
aida_fe    64,965  64,583       14,848  381      3       12      9,429       -46 ps (one port path)
aida_mvu   13,252  13,234       3,822   16       4       5       1,990       -10 ps
=========  ======  ===========  ======  =======  ======  ======  ==========  =====================

Cells exclude the macros (the top's five are the front end and the four lanes).
Logic cells exclude buffers and ties, as the size check counts them. Gates are
the instantiated clock gates. Area is the standard-cell area alone. Of the
lane's cells 47% are LVT, of the front end's 11% and of the top's 4%, and none
are SLVT.

The whole block holds 28,919 x 4 + 64,965 + 13,252 = 193,893 synthesized cells
before scan, clock tree and repair, against the plan's estimate of 280,000
placed cells. Each level stays well inside the 1.5 times its planned cells that
sign-off accepts (lane 150,000, front end 180,000, top 60,000), and inside the
110,000 cells that one sign-off run fits on this machine.

Sizing parameter
----------------

A lane comes to about 29,000 cells at ROWS_PER_CYCLE = 4, the largest value
that the requirement accepts. A smaller value removes row slots and can only
move the lane further from the 50,000 cells that the plan estimates, so the
parameter stays at 4.

Port delays in synthesis
------------------------

The first runs counted each port delay from the clock source and added the
estimated clock tree (184 ps on the front end) to every input and took it from
every output. Sign-off counts port budgets from the mean clock arrival at the
registers, so the synthesis script now sets the estimated tree latency to zero.
The front end's output sts_running, for example, was needed 98 ps after the
clock before the change and 207 ps after it, which matches its 300 ps share
less the output buffer.

Open points
-----------

The front end misses its clock by 46 ps on one path only: from rst_n through
the reset gating of the AXI4 ready outputs to the port (for example
``rst_n to axi_arready: arrives at 413.351, is needed at 367.804``). The ready
signal also feeds the front end's own handshake registers, so the gate drives
a heavy net as well as the port. The register paths of the front end close to within
20 ps (``x_rs1_value_q[11]`` to ``u_mul.partial_q[0][38]``, -19.8 ps), and the
top's worst path, from the lane pair sums into the four-lane sum, misses by
10 ps. All three figures rest on the synthesis estimate with ideal clocks, and
placement and repair decide them.

The synthesized netlists of all three levels were proved equal to their RTL
(``make equiv``), with scan_en and test_mode held at 0 and the partitions as
black boxes at the top. Scan insertion, which comes after the floorplan, was not
part of this run.
