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

Row-local accumulator and the pins at the west end
--------------------------------------------------

The accumulator was then rewritten so that each row adds its slot's sum beside
its own flops, grouped over the lane whose row move reads it (commit
89af6f7). The overflow halved, and the hot spot moved to the west end of the
channel (x = 0 to 120 um), where three wire groups that reach no partition
pin in the cut counts above also run along the channel: the CSR block's
``ctl_start_pc`` and status nets to the front end's ports over lane 0 (141
wires), and the scan ports of the four lanes, which come from the west edge
(64 wires).

A trial outside the flow moved both groups off the channel: the front end's
``ctl_`` and ``sts_`` ports to its west edge beside the CSR block, and each
lane's ``scan_in`` and ``scan_out`` ports to M7 pins on the top's south edge
under the lane's own pins, on tracks that the pass-through leaves free. The
floorplan check expects these ports on the front end's south edge and the
top's west edge, so the flow keeps them there until the check's pin sides
change.

.. list-table::
   :header-rows: 1

   * - Top, lanes 82.7 um wide
     - Overflow
     - Setup WNS at SS on global routes (ps)
     - Hold WNS at FF (ps)
   * - central accumulator (commit 777b94a)
     - 56,453
     - -779.3
     - -40.7
   * - row-local accumulator (commit 89af6f7)
     - 29,444
     - -572.2
     - -19.6
   * - the same, control and lane scan ports off the channel (trial)
     - 12,270
     - -381.9
     - -1.5

In the trial the rest of the overflow sits at the centre of the channel
(x = 140 to 200 um), where the pair sums meet the four-lane sum. Its worst
paths run from ``u_lane3/psum_data`` into ``u_pair23.pair_q`` (-381.9 ps) and
from ``current_q`` into ``row_values_q`` (-289.3 ps). The pass-through meets
setup in all three runs.

Closing the channel (run signoff_closure)
-----------------------------------------

Each change below was judged at global route and, from the fifth on, at
detailed route, on the same netlists. Overflow is the global router's last
figure; violations are the detailed router's.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Violations
     - Finding
   * - placement spans (regions) for each accumulator part, the CSR start
       addresses over the front end's control pins, scan ports on the south
       edge
     - 1,354,647
     - not routed
     - the global placer keeps every other cell out of the spans; with the
       whole channel covered, the adders and thousands of repair buffers
       landed in the west strip and the lane gaps
   * - spans sized by each part's cells, gates joined to the part whose
       registers they feed, wire-length placement, wide nets split along the
       channel
     - 62,944
     - not routed
     - the west end cleared, the centre got worse; hold repair put 13 buffers
       into each pair adder's path (setup -740 ps)
   * - registers anchored in bit columns during global placement, no spans
     - 15,854 (first route)
     - not routed
     - no better than leaving the placer free
   * - no spans; the front end's ``ctl_`` and ``sts_`` ports on its west edge,
       facing the CSR block
     - 13,628
     - 480
     - 352 shorts on M6 where the ``pass_out`` pins' vias met the lanes at
       the south edge, and the west pins on M6 met the grid's M6 straps
   * - lanes and front end 1.056 um in from the south and north edges, top
       pins on M4 only
     - 13,020
     - 403
     - 213 at the ends of the channel's VSS M5 straps beside the lanes' M5
       pins
   * - channel M5 straps stopping 0.54 um short of the partitions
     - 14,454
     - 15
     - all 15 at the front end's ``accc_`` pins, where the front end's
       abstract reached 0.042 um past its edge: its lane-facing pins were
       centred on the edge
   * - the front end's lane-facing pins placed wholly inside it
     - see the run record *Sign-off closure*
     -
     -

The scan ports stayed on the west edge: on the south edge, the lanes'
``scan_out`` drivers would have had 142 um of M7 each, and sign-off's slew
limit with them (553 ps of slew at the port in the trial).

Open
----

The global router's overflow stays near 14,000 at the centre of the channel,
where the pair sums and the four-lane sums cross (x = 80 to 200 um); the
detailed router resolves it there. The timing of the top (setup -505.6 ps,
hold -40.7 ps in the flow) is open: the worst paths run from the lanes'
``psum_data`` through the pair adders, which the hold repair of the lane
ports lengthens.
