Top channel routing
===================

Cause
-----

The first global route of the top overflowed by 59,323 tracks, 98% of them
horizontal and all of them in the channel between the front end and the lanes
(y 142 to 154 um), evenly from x = 20 to 280 um::

   M2              143044         79662           55.69%             8 /  0 / 28089
   M4              232117        117265           50.52%             4 /  0 / 15019
   M6              149367         72200           48.34%             3 /  0 / 13930
   congestion: x     80 to  100 um, y    140 to  160 um: 5918
   congestion: x    140 to  160 um, y    140 to  160 um: 5140

The channel is 11.98 um tall, so it holds about 450 horizontal tracks on M2, M4
and M6 after the router's reserve. Counting the nets that lie wholly in the
channel and cross a vertical cut gives 350 to 470 at every cut between x = 100
and 260 um, before the partitions' pins are counted:

.. list-table::
   :header-rows: 1

   * - Nets crossing a cut at x = 120 to 200 um
     - Count
   * - accumulator, reduction tree and other logic
     - 307 to 387
   * - scan chains
     - 41 to 64
   * - clock trees
     - 19 to 24

Most of the logic crossings come from the accumulator. Its 1,024 row flops
(``u_accumulator.g_thread[*].row_values_q``) are spread from x = 20 to 272 um,
because each lane's accumulator row move reads rows 2k and 2k+1 over lane k,
while the row update reads every row through one central multiplexer
(``slot_current``) into four adders and writes the sums back to all of them. The
128-bit read bus and the 128-bit write bus therefore both run the length of
the channel, beside the pair sums coming in from the lane gaps.

Changes in the flow
-------------------

Two changes leave more horizontal tracks to the data buses. The top's scan
chains are stitched in 2 um columns along the channel, so that a chain
crosses each cut once instead of once a row, and the top's clock trees take
single-width wires. A trial global route with no reserve on any layer showed
how close the channel is to its raw capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells (synthesis)
     - Overflow
   * - first route
     - 13,421
     - 59,323
   * - next netlist
     - 13,894
     - 71,727
   * - scan in columns, clock wires single width
     - 13,894
     - 58,722
   * - first netlist, no routing reserve (trial)
     - 13,421
     - 1,437

A trial detailed route of the third run, outside the flow, confirmed the
estimate: it left 41,292 violations after the first routing and 69,802 after
the first repair pass, and was stopped there.

The flow's own detailed route of the resized floorplan (lanes 82.7 um wide,
partition views with wire delay, commit 777b94a) ended the same way after all
its rounds: 46,825 violations, 45,374 of them in the channel (20,101 shorts,
14,080 end-of-line keep-outs). Extraction then refused the layout for its
6,629 open or shorted connections, so the stage stopped before saving, and
no final stage, GDS or routed picture of the top exists.

.. list-table::
   :header-rows: 1

   * - Top at commit 777b94a
     - Figure
   * - global-route overflow
     - 56,453
   * - setup WNS at SS on global routes
     - -779.3 ps (``current_q`` into ``row_values_q``)
   * - hold WNS at FF on global routes
     - -40.7 ps
   * - router violations
     - 46,825

Open
----

The channel needs about a quarter fewer horizontal wires before the top can be
routed with the usual reserve. The flow can't win that, because the 12 um limit
on the channel and the layers are fixed, so the remedy is in the accumulator's
structure. Adding each row's sum beside that row's own flops (eight adders per
update instead of four, with the slot chosen by the row group) removes the
central read bus, and leaves one 128-bit four-lane sum running along the
channel. Placing the accumulator rows of lanes 2k and 2k+1 above lane k then
keeps the row moves local too.
