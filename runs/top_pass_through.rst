Top pass-through on M7
======================

Cause
-----

At the first placement of the top the worst setup slack was -1,287 ps, on the
pass-through outputs. Each ``stage3_q`` flop drove its ``pass_out`` pin through
an ``INVx1``, and the placer was free to put the three flops of a bit anywhere
in the channel. Design repair then cut the 142 um nets over the lanes into
chains of buffers. No cell can stand over a partition, so every buffer pulled
its net back into the channel or a lane gap::

   297.24  297.24 ^ u_pass_through.stage3_q[349]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   ...
   562.11 1421.43 ^ rebuffer4548/Y (BUFx3_ASAP7_75t_L)
   304.08 1725.52 ^ pass_out[349] (out)
  -1287.42   slack (VIOLATED)

Fix
---

The placement stage of the top now stands each bit's cells at the x of its own
pins before global placement and fixes them there: the input gate and
``stage1_q`` in the five rows next to the front end, ``stage2_q`` in the four
rows below them, and ``stage3_q`` with its output inverter in the five rows
next to the lanes. The output inverter is swapped for ``INVx8``. The
``pass_in`` and ``pass_out`` nets are marked don't-touch, so that repair
leaves them unbuffered, and the router is held to M7 for them. Scan chains
are now stitched row by row in turns, because the first stitching hopped back
32 um at the end of each row and loaded some ``stage3_q`` outputs with that
wire.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst pass-through setup (ps)
     - Level WNS (ps)
     - Farthest flop from its pin's x (um)
   * - free, repaired
     - -1,287.4
     - -1,287.4
     - (not placed by bit)
   * - fixed by bit, first stitching
     - -15.5
     - -959.1
     - 0.86
   * - fixed by bit, row stitching, after repair
     - met
     - -75.0
     - 0.97

The level's worst path after the change is the reduction tree from
``u_lane0/psum_data`` into ``u_accumulator.u_pair01``, which belongs to the
accumulator RTL. Hold and routed timing of the pass-through are not measured
yet, because the top has not been routed (see the channel routing record).
