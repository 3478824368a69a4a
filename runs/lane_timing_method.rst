Lane timing method
==================

Cause
-----

The lane had been closed with its stages timed by the router's
crosstalk-aware sign-off aim, while the front end and the top were timed by
the libraries' tables as sign-off times them. On the lane's routed database
of run timing_by_tables the flow's own extracted timing read -49.5 ps at SS,
from the row slots' ``psum_q`` registers to the ``psum_data`` ports, where
sign-off read +36.5 ps on the same database. The pending row
``flow_aida_lane_setup`` carried the gap.

The database was timed again with each part of the aim on its own, on the
flow's extraction and on sign-off's SS extraction:

.. list-table:: Worst setup slack at SS on the psum_data ports
   :header-rows: 1

   * - Timing
     - Flow extraction
     - Sign-off extraction
   * - Tables alone (the aim off, or its crosstalk and fitted terms off)
     - +38.5 ps
     - +38.4 ps
   * - Crosstalk terms only
     - -5.1 ps
     - -3.2 ps
   * - Fitted margin terms only
     - +29.3 ps
     - +29.2 ps
   * - Both (the lane's aim)
     - -49.5 ps
     - -46.6 ps

Of the 88 ps, the crosstalk terms alone take 43.6 ps and the fitted margin on
late data alone 9.2 ps. The remaining 35 ps comes from the two together,
since the margin scales the late edges that the switching neighbours have
already slowed. The extraction accounts for 3 ps. Sign-off times the
libraries' tables on the extracted wires with no crosstalk, and its +36.5 ps
against the tables' +38.4 ps is its own OCV treatment. Under the aim the worst
path moved to ``psum_q[4]`` to ``psum_data[68]``, with 83.7 ps more arrival.

Change
------

The lane's settings time its stages by the tables (``timing_aim tables``),
as the front end and the top are, so every level's flow and its CI bar now
time the database as sign-off does. The lane was laid out again from its
floorplan under that timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lane
     - Flow setup / hold
     - Sign-off setup / hold
     - Cells (SLVT)
     - Cell area
   * - Crosstalk aim, run timing_by_tables
     - -49.5 / +2.8 ps
     - +36.5 / +13.9 ps
     - 37,930 (5,702)
     - 4,939.9 um2
   * - Tables, run pin_pieces
     - +11.0 / +9.5 ps
     - +25.4 / +9.7 ps
     - 34,664 (2,720)
     - 4,650.8 um2

Under the tables the repair stops at the flow's 10 ps setup margin, with
3,266 fewer cells and less than half the SLVT cells, and sign-off still reads
+25.4 ps. The lane's sign-off run of pin_pieces passed every check but the
record of its figures, whose cell area moved by 5.9%; the recorded figures
were renewed from that run. The row ``flow_aida_lane_setup`` is closed.
