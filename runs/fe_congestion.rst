Front-end global-route overflow
===============================

Cause
-----

The front end reached global route with an overflow of 454, almost all of it
horizontal, on M2, M4 and M6. The overflow sits in a band about 20 um tall
just below the scratchpad pairs (y 40 to 60 um) and in the gaps between them.
That is where the store row buffer (``u_mem.u_lsu.u_store``) and the write-data
multiplexers spread one 256-bit row over eight banks, so the wires run along
the band to the pin edges that face each gap::

   congestion: 505 overflow in all, horizontal 496, vertical 9
   congestion: x    260 to  280 um, y     40 to   60 um: 84
   congestion: x    240 to  260 um, y     40 to   60 um: 46
   congestion: x    220 to  240 um, y     40 to   60 um: 41

``flow/scripts/congestion.py`` sums the router's congestion report by area,
as above.

Trials
------

.. list-table::
   :header-rows: 1

   * - Floorplan and placement
     - Netlist
     - Overflow
     - Setup WNS at SS (ps)
   * - scratchpad pairs 18 um apart, density 0.62
     - first
     - 454
     - -283.3
   * - pairs 24 um apart, density 0.58
     - second
     - 520
     - -304.3
   * - pairs 24 um apart, density 0.62, 40% limit beside the pin edges
     - second
     - 505
     - -321.2
   * - the same, lane 1.8 um wider
     - second
     - 534 to 568
     - -299.8

Wider gaps moved the hot spot from the gaps to the band below the row, and a
lower global density only lengthened the wires. The density limit beside the
pin edges is kept, because it leaves the gaps to the wires that turn into the
pins (those bands ended 11 to 21% full).

Outcome
-------

The overflow stayed near 500 tracks, about 0.04% of the demand, and the
detailed router closed it with 0 violations once the lane ports stood on the
M5 tracks (see the record of the pin tracks). The overflow is therefore not
taken as a blocker for the front end. It would be cut further only by
spreading the store row buffer, which is a change of the RTL's structure.
