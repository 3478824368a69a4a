Timing on extracted wires
=========================

Cause
-----

The routed stages extracted the layout and then reported timing in the same
session, and the partition views were written the same way. The router's
extraction is not handed to the timer by itself, so those reports and views
had no wire delay at all. The final stage's log warned that the placed
design's wires had no parasitics, and the tool notes in ``tools/`` keep the
excerpt.

The first sign was that the front end's final report and the repair on the
routed layout disagreed by more than 300 ps on the same database. Every
routed figure recorded before commit 6db8886 is affected: the lane's
+68.3 ps, +40.2 ps and +14.1 ps, and the front end's -94.6 ps and +3.9 ps.
Those figures are left out of the other records.

Fix
---

The detailed-route and final stages now write the extraction as SPEF and read
it back before they report, and the views of a final stage read the final
SPEF. The same database of the front end, timed both ways:

.. list-table::
   :header-rows: 1

   * - Front end, third netlist, final stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - extraction not read
     - -100.3
     - -897
     - -24.2
   * - extraction read from SPEF
     - -314.7
     - -1,418,581
     - +0.5

With wires the front end is as far from closure as its global-route
estimate said (-225 to -300 ps). The worst paths are the multiplier's
``partial_q`` into ``w_product_q`` and the AXI4 read address into the
scratchpad macros' address pins, both in the RTL. The hold failures at the
``st_data`` inputs were an effect of the missing wires.

The timing views that the top read up to this commit had no wire delay
either, so the top's reports until then are optimistic for every path that
enters or leaves a partition.
