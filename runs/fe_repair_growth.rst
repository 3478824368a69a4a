Front-end repair growth
=======================

Cause
-----

The front end's repair stage of release 1.3 ended with 92,027 cells, 5,019 more
than release 1.2's 87,008, and its core stood at 62.20% after the repair and
62.47% after routing. Release 1.2 was built again from commit ec8dd2c to its
repair stage for the comparison, and repeated its recorded figures exactly
(2,982 setup and 4,123 hold buffers). Both releases start from the same scan
netlist. The cells added and removed by each repair were traced to the paths
that they sit on, from the databases of the clock and repair stages.

Nearly all of the growth is in two classes:

.. list-table::
   :header-rows: 1

   * - Class (cells at the repair stage)
     - Release 1.2
     - Release 1.3
     - Change
   * - repeaters on the scan enable
     - 1,116
     - 4,337
     - +3,221
   * - hold buffers at the SRAM inputs
     - 1,266
     - 3,135
     - +1,869
   * - hold buffers on scan hops
     - 997
     - 986
     - -11
   * - hold buffers at the ports
     - 1,912
     - 1,631
     - -281
   * - other setup buffers
     - 6,462
     - 6,544
     - +82

**The scan enable has no cause.** The flow frees ``scan_en`` from the
constraints' case analysis so that shift paths get hold repair. That also
opens a functional setup path from ``scan_en`` (450 ps outside) through a tree
to all 17,564 scan enable pins, which no sign-off mode times: functional mode
holds it at 0 and shift mode at 1. At the clock stage 14,722 of the 20,433
failing endpoints that the 1.3 repair started from were scan enable pins
(worst -131.0 ps; -100.4 ps in 1.2). Placement had built different trees in
the two releases (4,580 repeaters in 1.2 and 870 in 1.3 after the clock
stage), and the 1.2 repair closed the path by taking 3,463 repeaters out while
the 1.3 repair closed it by adding 3,474. The repair also lengthened the late
port delays by up to 13.5% as for a missed clock (reported in the
stage's log), although every port delay of the front end is an absolute
budget.

**The SRAM input hold buffers have a cause.** With the SRAM clock pins hung
one level above the register leaves, the SRAMs are clocked 12 to 25 ps after
the registers' mean at SS in release 1.3, where release 1.2 clocked them 10 to
21 ps before it. More of the write data and address paths from nearby
registers then miss hold, by more. The routed clocks agree with the
estimates within about 1 ps. The repair pads these paths well past its 5 ps
margin (median hold slack at the SRAM inputs +41.9 ps after the repair), and
the reason for that was not found.

Fix in the 1.2 GHz grade
------------------------

The grade's settings (``flow/grade_1g2.tcl``) cut setup from the scan enable
in the flow alone and keep the port delays as the constraints give them. Tried
on a copy of release 1.3's clock-stage database, placement estimates only:

.. list-table::
   :header-rows: 1

   * - Repair of release 1.3's front end
     - Cells
     - Utilization
     - Setup WNS
     - Hold WNS
   * - as released
     - 92,027
     - 62.20%
     - +9.4 ps
     - +5.2 ps
   * - port delays kept
     - 90,760
     - 61.89%
     - +7.8 ps
     - +5.2 ps
   * - no setup from the scan enable
     - 89,509
     - 61.44%
     - +14.4 ps
     - +5.3 ps
   * - both
     - 88,930
     - 61.28%
     - +11.5 ps
     - +5.4 ps

In the grade's own front end at 833 ps the same two settings took the repair
stage from 91,881 to 89,253 cells (61.92% to 61.25%) and the worst clock
transition from 83.6 to 59.1 ps (attempts 1 and 2 of record *1.2 GHz grade*).
The grade's budgets then spent part of that room on upsizing.

The SRAM clocks were not moved earlier in the grade: hung two levels above the
leaves, the grade's front end read 127.6 ps of clock transition after the
repair, against the 80 ps limit.

Not done
--------

- Both causes lie in the 1.1 GHz grade's flow too. That grade keeps release
  1.3's stage inputs, so the two settings are listed for its next release and
  not made here.
- The padding of the SRAM inputs' hold past the margin is not explained, and
  the repair's options that could bound it were not tried.
- The trials on release 1.3's database were not routed or signed off.
