Release 1.3
===========

Run release_1_3 is ``make signoff`` from a clean checkout of commit 0dc0755
with an empty build folder, on this machine (15 cores), six threads a layout
tool and seven a sign-off run, followed by the top's second build at commit
dac7ca8. The first part built every level and the row-mask revision and
signed off the lane, the row-mask lane and the front end (1 hour 43 minutes).
The first top's sign-off then read a partial-sum path into the pair adder of
lanes 0 and 1 at -9.8 ps of setup at SS, and was stopped. Commit dac7ca8
runs lanes 0 and 1 one delay buffer ahead of the top's registers (record
*Clock distribution*, attempt 6); in the same checkout it rebuilt the top
from its clock stage, both tops' sign-off ran again, and then the project
checks (``make final eco power-sources``, both tops' ``signoff-kept`` runs
and ``make checks``: 2 hours 21 minutes). Nothing but the top changed between the
two commits: the partitions' layouts, scripts and sign-off runs are those of
0dc0755.

The runs of the front end and of both tops wrote their figures to
``runs/signoff.csv`` with ``--record``, since their layouts moved; the lane
and the row-mask lane compared theirs with release 1.2's record and met it.
The final DEFs are: lane 9e1b0d0b and row-mask lane 32a7ea17 (both as in
release 1.2), front end f9578714 and top 5f9fe9bf (SHA-256, first eight
digits).

Verdicts
--------

::

   SIGNOFF PASS aida_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aida_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS aida_fe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN aida_mvu (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN aida_mvu_eco (not signed off): 27 passed; open: frozen, drc; not applicable: lock, antenna, rebuilt, faults, record

The record check is not applicable to a run that records. The tops' open
items are the sign-off command's own, each with a project check standing
in, and both were tried again in this run with signoff 1.6d::

   OPEN  drc          3 of 4 items passed, 2385 s
           fail rule/M4.W.3: 4874 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   OPEN  frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop
     - Cells
     - Power at TT
   * - aida_lane
     - +32.6 ps
     - +10.3 ps
     - 0.333%
     - 34,915
     - 72.2 mW
   * - aida_lane, row mask
     - +32.6 ps
     - +8.3 ps
     - 0.333%
     - 34,978 with 69 added, 6 removed
     - 72.2 mW
   * - aida_fe
     - +18.7 ps
     - +5.1 ps
     - 0.472%
     - 93,522
     - 94.1 mW
   * - aida_mvu, both revisions
     - +35.8 ps
     - +8.2 ps
     - 0.874%
     - 18,177
     - 397.9 mW with the partitions

Against release 1.2: the front end lost 1.2 ps of setup and 3.0 ps of hold
(its repair keeps 5 ps of hold in hand, which its worst path reads), and
the top gained 24.9 ps of setup and lost 2.7 ps of hold, inside its
accumulators (record *Clock distribution*). clk_core reaches every register
357.3 to 469.4 ps after the clock port at SS (496.4 to 625.8 ps), the open
item of this release.

Project checks
--------------

Every project check passed in both revisions, the clock tree check with
its one open item. Flat timing of the top, with the partitions' netlists and
parasitics, met every clock in both modes::

   flat: result func ss max clk_core 25.9904 0.0000 0
   flat: result func ff min clk_core 4.4381 0.0000 0
   ok    FF hold through u_lane0: 4.4 ps, u_lane0/g_slot[1].u_slot.psum_q[15]$_DFFE_PP_/QN to u_accumulator.u_pair01.pair_q[47]$_DFF_P_/D

The closest hold is the partial sum of lane 0 into the pair adder, which
takes the lane's designed lead; the row-mask revision read +4.6 ps there.
The IR split gave 1.345% for the front end and the top together (limit
3.0%), the SLVT share 2.77% of 251,359 cells (front end 7.12%, top 1.63%).
The clock tree check measured 357.3 to 469.4 ps of clk_core insertion at SS
over every level (``clock_insertion``, open), 85.1 ps of skew beyond the
designed offsets and 112.1 ps in all, and no chain of the top's tree but the
delay lines. The clock transition check found the worst pin at SS at 69.7 ps (a
clk_pass leaf buffer at the top) against the 80 ps limit, the front end's
worst at 66.5 ps and the lane's at 64.5 ps. The row-mask paths passed in both revisions, the
closest +8.1 ps of hold on the row valid flops in the revision, as in
release 1.2. All 4,874 DRC markers of the tops lie on the 44 memory macros
(``make check-drc-markers``), the supply pin pieces took every M7 landing,
and the row-mask top's DEF is the base top's byte for byte.

The hand-off target then built both revisions' views in this checkout
(``make handoff``, started when the tops' sign-off ended, beside the
project checks): 60 files for the base revision and 61 for the row-mask one,
2.1 GB each, every file with its SHA-256. The manifests name commit dac7ca8
"with uncommitted changes": the recorded figures in ``runs/signoff.csv``,
which this record's commit then took. None of the views is committed.

``make check-faults`` ran in the same checkout on the release's layouts:
every planted fault was caught (scan shift, reset from X, flat timing,
row-mask paths, SLVT share, IR split, clock transition, clock tree, supply
pins, DRC markers and pass-through). The clock tree check's new top case
read the planted 200 ps of source latency as 669.4 ps of insertion (OPEN,
since the item is listed), and failed the undeclared delay lines and the
planted offset (294.1 ps of skew beyond it). The clock transition check's
three-corner fault test was seen to fail for the first time since release
1.2 changed it.

What stays open
---------------

- clk_core insertion: 469.4 ps at SS against 450 ps, at the last lane
  (record *Clock distribution*, section *What limits it*).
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
- CI was timed once from an empty build folder and HOME at 1,849 s, with a
  two-thread layout run beside it for part of the time, before its early
  sign-off runs were put side by side; it was not timed alone again after
  that change.
