Release 1.2
===========

Run release_1_2 is ``make signoff`` from a clean checkout of commit ec8dd2c,
with an empty build folder, on this machine (15 cores), with six threads a
tool. Every run compared its figures with ``runs/signoff.csv``, which the
release's layouts had written beforehand with ``--record`` (the tops' power
after their partitions' runs, since a top counts each partition with its own
run's power). It built every level and the row-mask revision and ran
sign-off at both levels of both revisions and the project checks, in
3 hours 31 minutes (12,647 s), beside two CI runs of the same commit. Its final DEFs are those recorded: lane 9e1b0d0b, front end
99486b55, top d7f7a3df and row-mask lane 32a7ea17 (SHA-256, first eight
digits).

Against release 1.1 the lane has an outline sized for its routed netlist
(record *Lane outline for 62%*), the top is built around the shorter lanes,
the constraints limit the clock transition to 80 ps and the trees are built
to it (lane register-file clock buffers one level lower, repeaters on the
top's trunk), the top keeps 10 ps of hold in hand, and the modelled bump grid
is centred on the die.

Verdicts
--------

::

   SIGNOFF PASS aida_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aida_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS aida_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN aida_mvu_eco (not signed off): 28 passed; open: frozen, drc; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN aida_mvu (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a checkout outside the project's own
tree. The tops' open items are the sign-off command's own, each with a
project check standing in, and both were tried again in this run with
signoff 1.6d::

   OPEN  drc          3 of 4 items passed, 2913 s
           fail rule/M4.W.3: 4878 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   OPEN  frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself

All 4,878 markers in the 188 windows drawn lie on the M4 supply rails of the
44 memory macros inside the partitions (``make check-drc-markers``), and the
row-mask top's DEF is the base top's byte for byte (``make check-eco-top``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop
     - Cells (SLVT)
     - Power at TT
   * - aida_lane
     - +32.6 ps
     - +10.3 ps
     - 0.333%
     - 34,915 (2)
     - 72.2 mW
   * - aida_lane, row mask
     - +32.6 ps
     - +8.3 ps
     - 0.333%
     - 34,978 with 69 added, 6 removed
     - 72.2 mW
   * - aida_fe
     - +19.9 ps
     - +8.1 ps
     - 0.478%
     - 88,463 (4,811)
     - 94.1 mW
   * - aida_mvu, both revisions
     - +10.9 ps
     - +10.9 ps
     - 0.838% VDD, 0.72% VSS
     - 19,779 (525)
     - 397.5 mW with the partitions

The top's worst setup path lies inside the top, into the accumulator pair
sums (``u_accumulator.u_pair01.pair_q[95]``), and its ports keep more. Its
worst hold is on the pass-through's first flops and the performance
counters' scan inputs. The row-mask lane's hold (+8.3 ps) is on the
accumulator row valid flop behind the mask gating, from the lane's input
(``make check-eco-paths``: +8.1 ps with sign-off's parasitics; release 1.1:
+11.0 ps).

Coverage and mutants are those of release 1.1: the RTL and the bench did not
change.

Project checks
--------------

Every project check passed in both revisions. Flat timing of the top, with
the partitions' netlists and parasitics, met every clock in both modes::

   flat: result func ss max clk_core 24.6109 0.0000 0
   flat: result func ff min clk_core 6.6053 0.0000 0
   ok    FF hold through u_fe: 6.6 ps, u_lane3/st_data[59]$_DFFE_PP_/QN to u_fe/u_mem.u_lsu.u_store.st_data_q[251]$_DFF_P_/D

The IR split gave 1.316% for the front end and the top together (limit
3.0%), the SLVT share 2.16% of 247,902 cells (top 2.65%), and the clock
check a spread of 129.4 ps over all clk_core registers at SS (44.7 ps over
the top's own). The clock transition check measured the new 80 ps limit in
30 timing runs (SS, TT, FF; func and shift; both revisions): the worst pin at
SS is 64.5 ps, in a lane. The check of the row-mask lane's write enables,
partial sums, valid and mask flops passed in both revisions, the closest
+8.1 ps of hold on the row valid flops in the revision. The supply pin
pieces took every M7 landing of the shorter lanes.

``make check-faults`` was not run on this release's layouts, for lack of
time; its planted faults were last seen to fail their checks in run
release_1_1's checkout. The clock transition check's fault test (a 20 ps
limit on the lane) now measures three corners and both modes, and was not
run since that change.

The hand-off target then built both revisions' views in this checkout
(``make handoff``, 53 seconds, started while the last project checks ran):
60 files for the base revision and 61 for the row-mask one, 2.0 GB each,
every file with its SHA-256, and the manifests name commit ec8dd2c. None of
it is committed.

What stays open
---------------

- The top's DRC item and the row-mask top's frozen item, both with reason
  ``tool:``.
- The strided store of unaligned rows whose edge words share banks, 2 cycles
  per row against one.
- Surviving mutants without a test that a port can see: six at the lane, five
  at the front end and one at the top, each explained in the records *Surviving
  lane mutants* and *Front-end mutants*.
- The row-mask program masks five of the elementwise operations, and a check
  that the lane's mask input holds through an operation is refused by
  sign-off inside the design (record *Row-mask change on the routed lane*).
- clk_core reaches its registers 496 to 626 ps after the block's clock pin at
  SS, which chip integration must balance; the front end's depth and width
  set it (record *Lane outline for 62%*, section *Clock insertion*).
