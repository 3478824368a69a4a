Release 1.1
===========

Run release_1_1 is ``make signoff`` from a clean checkout of commit 60270aa,
with an empty build folder, on this machine (15 cores), with six threads a
tool and ``SIGNOFF_RECORD_RUNS="aida_mvu aida_mvu_eco"``: the two tops wrote
their figures to ``runs/signoff.csv`` in place of comparing them, since the
top's layout had moved (record *Scan-input hold at the front end*), and the
other three runs compared theirs. It built every level and the row-mask
revision and ran sign-off at both levels of both revisions and the project
checks, in 2 hours 44 minutes beside a CI run and a gate-level trial of the
front end. The partitions' layouts came out the same as in run release_1_0
(final DEF b92ca371 for the lane, 3dc1d783 for the front end), and the top's
(269bd81b) the same as in run scan_hold.

Against release 1.0 the release holds the top with its scan-input hold
margin, the bench's new tests (the row-mask program rowmask_rows, the lane's
forwarding case matrix_forward, the front end's move_raw and the AXI4
master's free payload outside the handshake) and the check of the row-mask
lane's endpoints (``make check-eco-paths``).

Verdicts
--------

::

   SIGNOFF PASS aida_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aida_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS aida_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN aida_mvu (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN aida_mvu_eco (not signed off): 27 passed; open: frozen, drc; not applicable: lock, antenna, rebuilt, faults, record
   signoff: every run ended in PASS or OPEN

The lock check is not applicable in a checkout outside the project's own
tree. The tops' open items are the sign-off command's own, each with a
project check standing in::

   OPEN  drc          3 of 4 items passed, 2418 s
           fail rule/M4.W.3: 4948 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   OPEN  frozen       0 of 1 items passed, 11 s

All 4,948 markers lie on the M4 supply rails of the 44 memory macros inside
the partitions (``make check-drc-markers``), and the row-mask top's DEF is
the base top's byte for byte (``make check-eco-top``). Both items were tried
again with signoff 1.6d on run release_1_0's layout before this run, and
gave the same result.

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
     - +25.4 ps
     - +9.7 ps
     - 0.333%
     - 34,664 (2,720)
     - 72.2 mW
   * - aida_lane, row mask
     - +25.4 ps
     - +9.7 ps
     - 0.333%
     - 34,751 with 95 added
     - 72.2 mW
   * - aida_fe
     - +25.5 ps
     - +8.5 ps
     - 0.479%
     - 89,601 (4,356)
     - 94.0 mW
   * - aida_mvu, both revisions
     - +6.0 ps
     - +9.3 ps
     - 0.825% VSS, 0.586% VDD
     - 18,518 (471)
     - 396.9 mW with the partitions

The top's worst setup path lies inside the top, from
``u_accumulator.u_sum.pair_q[11]`` into the accumulator rows of lane 0, and
its ports keep more (``axi_rready`` +13.4 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines / branches covered
     - Mutants caught (all / control)
   * - aida_lane
     - 100% / 96.6%
     - 96.7% / 75%
   * - aida_lane, row mask
     - 100% / 97.7%
     - 96.7% / 85%
   * - aida_fe
     - 99.9% / 99.8%
     - 96.7% / 80%
   * - aida_mvu
     - 99.9% / 99.1%
     - 100% / 95%
   * - aida_mvu, row mask
     - 99.9% / 99.3%
     - 96.7% / 95%

Project checks
--------------

Every project check passed in both revisions. Flat timing of the top, with
the partitions' netlists and parasitics, met every clock in both modes::

   func   ss     setup  clk_core          3.5          0.0        0
   func   ff     hold   clk_core          5.7          0.0        0
   ok    FF hold through u_fe: 5.7 ps, axi_rready to u_fe/u_mem.u_axi.u_read.rvalid_port_q$_SDFFE_PP0P_/D

The IR split gave 1.304% for the front end and the top together (limit
3.0%), the SLVT share 6.36% of 246,775 cells (top 2.54%), and the clock
check a spread of 135.2 ps over all clk_core registers at SS (50.1 ps over
the top's own). The check of the row-mask lane's write enables, partial sums,
valid and mask flops passed in both revisions. ``make check-faults``, run
afterwards in the same checkout, saw every project check fail on its planted
fault.

The hand-off target then built both revisions' views in this checkout
(``make handoff``): 60 files for the base revision and 61 for the row-mask
one, 2.1 GB each, every file with its SHA-256. The checkout held
``runs/signoff.csv`` as the run had recorded it, not yet committed, so the
manifests name commit 60270aa with uncommitted changes. None of it is
committed.

What stays open
---------------

- The top's DRC item and the row-mask top's frozen item, both with reason
  ``tool:``.
- The lane fills 58.2% of its frozen outline against 62%.
- The strided store of unaligned rows whose edge words share banks, 2 cycles
  per row against one.
- Surviving mutants without a test that a port can see: six at the lane, five
  at the front end and one at the top, each explained in the records *Surviving
  lane mutants* and *Front-end mutants*. They leave a clock gate open, load a
  partial sum or read a bank that nothing reads, or are equivalent.
- The row-mask program masks five of the elementwise operations, and a check
  that the lane's mask input holds through an operation is refused by
  sign-off inside the design (record *Row-mask change on the routed lane*).
