Partition pin pieces
====================

Cause
-----

Run timing_by_tables failed the top's static IR share, 3.76% on VDD and 3.37%
on VSS against 2.5%, the worst at ``u_fe`` (183.45, 209.94). That point is the
mean of the front end's supply pin shapes: 12.0 um (the instance's x) plus the
middle of its M6 stripes, which run from 1.08 to 341.82 um. The ir check's
voltage file gives each partition one node::

   Instance,Terminal,Layer,X location,Y location,Voltage
   u_fe,VDD,M1,183.4500,209.9360,0.673664
   u_lane0,VDD,M1,53.3640,72.9440,0.682251

and its current file shows where the current enters. Every one of the front
end's 25 VDD stripes carries about 5.4 mA out of the point at x = 183.45 um
and almost nothing elsewhere, so the solver feeds each stripe's share in at
the stripe's centre::

   Node0 Layer,Node0 X,Node0 Y,Node1 Layer,Node1 X,Node1 Y,Current
   M6,165.2480,209.9360,M6,176.0480,209.9360,2.706e-04
   M6,176.0480,209.9360,M6,183.4500,209.9360,1.980e-03
   M6,183.4500,209.9360,M6,186.8480,209.9360,3.407e-03
   M6,186.8480,209.9360,M6,197.6480,209.9360,2.936e-04

From there the current climbs through the two M7 straps on either side.
``scripts/ir_columns.py`` sums the M6-to-M7 cuts over the front end column by
column: of 138.7 mA, the straps at x = 176.05 and 186.85 um carried 44.7 and
76.1 mA (87%), their neighbours 4.7 and 3.1 mA, and the other 28 columns
under 1 mA each. Silicon has no such path. The front end's cells draw their
current through the M5 straps every 4.32 um along each stripe, and every M7
strap of the top lands on every stripe.

The split of the 26.3 mV at the node follows from the solver's segment
currents and the layers' resistance (0.38 ohm per square on M6, 8.2 ohm a cut
on V6, 28 cuts a landing):

.. list-table::
   :header-rows: 1

   * - Path
     - Drop
   * - 3.4 um of the 0.288 um pin stripe, 3.4 mA, to the M7 strap at 186.85 um
     - 15.3 mV (58%)
   * - the V6 cuts of that landing, 3.1 mA
     - 0.9 mV
   * - M7 to the M8 crossing and its V7 cuts
     - 0.6 mV
   * - the M8 and M9 mesh to the bumps, 121 mA through two columns (the rest)
     - 9.5 mV

Both parts come from the single entry point. Widening the M8 and M9 straps
(the first attempt) cut the second part only, and M7 at half the pitch (the
second) put more straps beside the entry point.

Change
------

- Each partition's supply pins on M6 are cut into pieces at the M5 strap
  pitch (4.32 um) right after the power grid is built. The pieces tile the
  stripes, so the metal is the same; the solver now feeds a partition's current
  in along each stripe, where its own M5 straps deliver it. The cut points
  (VDD at 0.49 um, VSS at 1.57 um, then every 4.32 um) lie where no M7 strap
  of the top lands on the front end or on any lane in either orientation, so
  every landing keeps its whole 4 x 7 via. A trial with 10.8 um pieces had cut
  the vias of all 231 VSS landings on ``u_lane1``; ``make check-supply-pins`` now holds
  every landing inside one piece, with its planted faults.
- The partitions' own figures are unchanged: the lane's run reads 0.333% on
  VDD and 0.20% on VSS with whole stripes and with the pieces, on the same
  layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst node
     - Front end's node
   * - timing_by_tables, whole stripes
     - 3.76% (26.3 mV)
     - 3.37% (23.6 mV)
     - ``u_fe`` (183.45, 209.94)
     - 0.673664 V
   * - pin_pieces, 4.32 um pieces
     - 0.58% (4.09 mV)
     - 0.82% (5.76 mV)
     - a clk_pass leaf buffer in the channel
     - 0.698683 V

With the pieces, the M6-to-M7 columns over the front end carry between 0.7%
and 6.2% of its current each. The larger shares fall every fifth column,
about the 50 um bump pitch, nearest the bumps. The worst node is now a cell of
the channel, between the partitions and away from the bumps. Total power was
397 mW. These figures come from an ir run of the top of pin_pieces with the
front end's power set to its last recorded 94.0 mW, before the front end's
own run of the same layout had finished. Run release_1_0 read the same, 0.58%
on VDD and 0.82% on VSS, in both revisions, with the front end's own
0.479%, also as before.

The DRC markers of the memory macros' LEF rails (the tool row) are unchanged,
since the change touches only the partitions' pin shapes.
