Front end on the resized lane
=============================

The lane's resizing to 62% (see the lane outline record) narrowed the front
end to 342.9 um, four lanes and three gaps, and made it 106.7 um tall. The
control and status ports stay on the south edge over lane 0, where the
floorplan check expects them. The run used the netlist of 20:03 (65,409 cells
in synthesis) and was timed on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilization
     - Overflow
     - Router violations
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
   * - lane 86.6 um, control ports on the west edge (trial)
     - 358.488 x 102.060
     - 60.21%
     - 629
     - 0
     - -184.7
     - -733
     - +0.9
   * - lane 82.7 um
     - 342.936 x 106.650
     - 60.34%
     - 379
     - 0
     - -318.3
     - -1,856
     - +0.9

The worst paths of both runs are the same RTL paths: the multiplier's
``partial_q`` into ``w_product_q`` and the AXI4 and scalar paths into the
scratchpad macros' address and write-data pins. The 130 ps between the two
runs is the spread of placement and repair on paths that miss by 20 to 35% of
the period, and not an effect of the outline. The repair on the routed layout
gained 124 ps of setup in the first run. In the second it gained no setup and
mended hold from -21.3 ps (with the macros' extra 20 ps) to +0.9 ps. No SLVT cell
survived repair in the second run, because the SLVT pass ended worse than it
began and was taken back.

The front end is not within 50 ps of closure, so its final stage is a flow
check that gives the top real views, not a hand-off. Its views are in
``build/aida_fe/final/`` and its GDS and picture were made with them.
