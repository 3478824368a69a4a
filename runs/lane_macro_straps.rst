Lane macro straps
=================

Cause
-----

Run signoff_final left the lane 0.5% over its share of the static drop:
0.97% on VDD and 0.94% on VSS, always at the supply terminal of a register-file
macro, while the rest of the lane stayed under 0.2%. The solver's current file
showed why: every M5-to-M6 via on one M5 strap over each macro stack carried
about 1 mA, the largest currents in the lane (x = 6.84 um over the west stack
and 75.96 um over the east stack, at every M6 strap). The macros draw about
60 of the lane's 73 mW, and with the core's straps at a 4.32 um pitch their
whole current went through one M5 strap a stack and its vias.

Change
------

The lane's grid (``flow/aida_lane/grid.tcl``) gives the macros M5 straps of
their own, 0.216 um wide at a 1.92 um pitch, joined to the macros' M4 rails
and to the M6 straps. The core's straps are unchanged. The same run also has
the detailed-route stage's new step, which gives the hold buffers of an input
port's path a faster flavour of the same footprint where that path still
misses setup (four buffers in the lane).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - IR drop VDD / VSS
     - Setup at SS
     - Hold at FF
     - Cells (SLVT)
     - Utilization
     - Verdict
   * - signoff_final (commit 8a9311a)
     - 0.97% / 0.94%
     - -0.067 ps
     - +7.4 ps
     - 38,932 (3,487)
     - 61.41%
     - FAIL (slack, ir)
   * - signoff_closure
     - 0.33% / 0.20%
     - +36.5 ps
     - +13.9 ps
     - 37,930 (5,702)
     - 60.76%
     - SIGNOFF PASS

With more vias under each macro the repair changed too: the router's
global-route overflow fell from 16 to 5, and the setup miss on the ld_valid
port path disappeared. The flow's own extracted timing still reads -49.5 ps,
on the psum_q registers to the psum_data ports, where sign-off reads the
whole lane at +36.5 ps; that difference stays listed as flow_aida_lane_setup.
The sign-off log's verdict lines are in ``runs/signoff_closure.rst``.
