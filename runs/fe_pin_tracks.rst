Front-end lane ports on the track grid
======================================

Cause
-----

The first detailed route of the front end left 2,412 violations, all along the
south edge. The lane ports there stand exactly above each lane's own pin, at
x = k (w + g) + x_lane, mirrored for lanes 1 and 3. With the lane die width
w = 86.184 um and the gap g = 3.996 um, 522 of the 848 M5 ports lay between
M5 tracks, and the router reached them with off-grid M4 jogs::

      565 violation type: Lef58EolKeepOut
      560 violation type: RightWayOnGridOnly
      522 violation type: Outside Die
      289 violation type: Metal Spacing

The top has the same fault, since it stands the partitions at the same
offsets, and the west strip of 11.988 um put every lane pin 0.012 um off the
top's M5 tracks.

Fix
---

A pin at x stays on the M5 grid (0.012 + n x 0.048 um) in every copy when:

* the lane die width is an odd number of half M5 pitches (w = 0.024 mod 0.048),
  which the lane floorplan now keeps by widening its core by whole sites,
* the gap is also an odd number of half pitches (4.008 um),
* the west strip and the front end's y are whole pitches (12.000 um, and
  154.272 um, the first multiple of 0.048 at or below the lane height plus
  12 um).

The front-end floorplan snaps any port that would still fall between tracks and
says so in its log. None did in the run below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Off-track M5 ports
     - Global-route overflow
     - Router violations
   * - as before
     - 522 of 848
     - 568
     - 2,412
   * - on tracks
     - 0
     - 534
     - 0

The detailed route took 26 s. The global-route overflow of about 500 did not
stop the router, so timing, not the overflow, decides the front end. The
timing that this run's final stage printed had no wire delay in it (see the
record of routed timing) and is not given here.
