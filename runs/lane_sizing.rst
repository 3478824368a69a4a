Lane outline for 62% utilization
================================

Cause
-----

The lane outline is sized from the synthesized cell area with scan, times a
growth factor for the clock tree, hold buffers and repair, plus the macros,
over 0.62. The factor of 1.28 was measured on the first netlist. With the
netlist of commit 0c69577 the lane grew only 18% (4,243 um2 of cells with
scan became 5,015 um2 routed), so the routed lane came out at 58.6%, outside
the floorplan check's 62 +/- 2%.

Fix
---

The growth factor is now 1.20. The outline rule that keeps the die an odd
number of half M5 pitches wide then adds up to seven sites.

Results
-------

Both runs with the same netlist and flow, timed on extracted wires.

.. list-table::
   :header-rows: 1

   * - Growth
     - Die (um)
     - Utilization
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router violations
   * - 1.28
     - 86.616 x 142.290
     - 58.59%
     - 38,853
     - +11.5
     - +8.5
     - 6
     - 0
   * - 1.20
     - 82.728 x 142.290
     - 63.62%
     - 41,100
     - +1.6
     - +8.8
     - 8
     - 0

The smaller lane needed 2,200 more repair cells, and its setup margin fell to
1.6 ps. SLVT cells are 1,459 of 41,100 (3.5%). The front end and the top
follow the lane's width, so both were run again.
