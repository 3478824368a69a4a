Release 1.4
===========

Release 1.4 is the 1.2 GHz grade of the unit (record *1.2 GHz grade*), built
and signed off as ``make signoff GRADE=1g2`` does it, in two parts. This
record holds the first part, the partitions. The 1.1 GHz grade stays as
released in release 1.3 (run release_1_3): every one of its stage inputs and
every command that make runs for it are as at commit dac7ca8
(``make check-grade-inputs``).

Part 1: the partitions
----------------------

Run release_1_4, part 1, started from a clean checkout of commit 0737cd8 with
an empty build folder, on this machine (15 cores), six threads a layout tool
and seven a sign-off run. It built the grade's lane and front end
(``make GRADE=1g2 final-aida_lane final-aida_fe``, 3 minutes), the row-mask
change on that lane, and then ran the sign-off of the lane and the row-mask
lane beside that of the front end, each with ``--record``, since the grade has
no record yet.

- The lane passed (SIGNOFF PASS, 27 checks).
- The row-mask lane failed one item: ``electrical: port_buffers: 1 ports meet
  logic with no buffer or pad between: acc_rowen``. The change buffers the
  new loads of a port that already feeds old logic, and acc_rowen, which only
  the change reads, had taken a buffer in the 1.1 GHz grade only from the
  change's hold padding, which the grade's lane did not need there. Commit
  6a510ee gives the grade's change a script of its own
  (``flow/aida_lane_1g2/eco.tcl``) that buffers every port that the change
  reads; the 1.1 GHz grade's script keeps the fault for its next release. In
  the same checkout at 6a510ee, which changes none of the lane's or the front
  end's stage inputs, the change was made again (53 cells added, none moved)
  and the row-mask lane passed (SIGNOFF PASS, 28 checks).
- The front end's first sign-off run was stopped by the machine's
  out-of-memory killer 17 minutes in, while development runs beside it held
  about 24 GB; it was started again alone beside the lanes' runs and passed
  (SIGNOFF PASS, 27 checks, 44 minutes).

Part 1 took 66 minutes from the checkout to the last verdict. The final DEFs
are: lane 268b856e, front end b15fbb4d, row-mask lane ae5e3473 (SHA-256, first
eight digits).

::

   SIGNOFF PASS aida_lane_1g2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL aida_lane_1g2_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aida_fe_1g2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aida_lane_1g2_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that has no locked copy beside
it; the limits that the runs read are the project's committed copies.

Figures
-------

Sign-off's own figures, setup at SS and hold at FF on its extraction, power
at TT on the workload. The 1.1 GHz grade's are those of run release_1_3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.1 GHz
     - Lane 1.2 GHz
     - Front end 1.1 GHz
     - Front end 1.2 GHz
   * - setup WNS / TNS at SS
     - +32.6 / 0 ps
     - +35.4 / 0 ps
     - +18.7 / 0 ps
     - +8.0 / 0 ps
   * - hold at FF
     - +10.3 ps
     - +10.0 ps
     - +5.1 ps
     - +9.8 ps
   * - cells
     - 34,915
     - 35,225
     - 93,522
     - 94,607
   * - SLVT cells
     - 2 (0.01%)
     - 1,817 (5.16%)
     - 6,659 (7.12%)
     - 3,054 (3.23%)
   * - utilization
     - 62.34%
     - 62.50%
     - 62.47%
     - 62.88%
   * - clock arrival at the registers (mean), skew at SS
     - 228.3 ps, 25.1 ps
     - 226.4 ps, 20.5 ps
     - 283.6 ps, 25.9 ps
     - 303.3 ps, 26.4 ps
   * - total power / leakage at TT
     - 72.2 / 1.048 mW
     - 78.8 / 1.060 mW
     - 94.1 / 1.702 mW
     - 104.7 / 1.621 mW
   * - static IR drop (share)
     - 0.333% (0.5%)
     - 0.362% (0.75%)
     - 0.472% (0.5%)
     - 0.558% (0.75%)

The row-mask lane of the grade reads +35.4 ps setup and +2.9 ps hold at FF
(at ``rowmask_q[3]`` from its new input ``op_rowmask[3]``), in 62.55% of its
core; its loaded endpoints keep at least +28.3 ps of setup and its partial
sums +38.7 ps (``make check-eco-paths GRADE=1g2`` on the development build of
the same lane). The grade's worst setup paths are the multiplier's partial
products in the lane and the lanes' store rows into their registers in the
front end, and its worst hold paths are a lane operand register's scan hop and
the front end's load-store tag.

The grade's partitions leak 5.861 mW at TT in the unit's five copies (four
lanes and the front end), against 5.894 mW for the 1.1 GHz grade's: the front
end's 0.081 mW fewer, from half the SLVT cells, outweighs the lanes' 0.012 mW
more each. The top's share comes with part 2.

Part 2
------

The second part builds both grade tops from a clean checkout at its own
commit, which changes none of the partitions' stage inputs, signs them off,
and runs the project's checks and the hand-off on the grade. It was not run
in this release's first session: the grade's top is not closed yet (record
*1.2 GHz grade*, section *Top*).
