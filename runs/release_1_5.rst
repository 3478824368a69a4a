Release 1.5
===========

Run release_1_5 is ``make signoff`` from a clean checkout of commit 2caa190
with an empty build folder, on this machine (15 cores), six threads a layout
tool and seven a sign-off run, with every run recording its figures
(``SIGNOFF_RECORD_RUNS`` naming all five), since the bench's figures moved at
every level. The first part built every level and the row-mask revision and
signed off the lane, the row-mask lane and the front end in 43 minutes, and
both tops in 46 more. Its project checks then failed flat timing alone::

   FAIL  func setup slack of clk_core at SS is -4.6 ps, total -10.7 ps over 4 endpoints
   FAIL  SS setup through u_fe: -4.6 ps, axi_rready to u_fe/u_mem.u_axi.u_read.count_q[1]$_SDFF_PP0_/D

The top's own layout had read that input at +24.9 ps. Timed flat, the port
budgets count from the register nearest the mean clock arrival over every
level, which was a front-end register at 408 ps at SS, while the top's flow
counts from one of the top's own registers. Commit 0f64ae5 raises the routed
stage's input-port margin at the top from 20 to 50 ps, so that the
``axi_rready`` port buffer also gets the faster flavour (setup 37.0 ps in the
layout). In the same checkout the top was built again from its floorplan,
both tops were signed off again and the project checks ran again
(``make final eco power-sources`` in 15 minutes, both tops' sign-off in 35 minutes, the project checks beside and after them; a first start of the second tops' sign-off was stopped by a broad kill of background jobs and run again). Nothing but the top's settings changed between the two
commits: the partitions' layouts, scripts and sign-off runs are those of
2caa190.

The final DEFs are: lane 9e1b0d0b and row-mask lane 32a7ea17 (both as in
release 1.3), front end 52f19816 and top 4c532dd6 (first top 7e800bb7) (SHA-256, first eight
digits). The row-mask top's DEF is the base top's.

Verdicts
--------

::

   SIGNOFF PASS aida_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aida_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aida_fe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN aida_mvu (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN aida_mvu_eco (not signed off): 27 passed; open: frozen, drc; not applicable: lock, antenna, rebuilt, faults, record

The record check is not applicable to a run that records. The tops' open
items are the sign-off command's own, each with a project check standing
in, and both were tried again in this run with signoff 1.6d::

   OPEN  drc          3 of 4 items passed, 1802 s
           fail rule/M4.W.3: 4628 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   OPEN  frozen       0 of 1 items passed, 8 s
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
     - Leakage
   * - aida_lane
     - +32.6 ps
     - +10.3 ps
     - 0.333%
     - 34,915
     - 72.3 mW
     - 1.048 mW
   * - aida_lane, row mask
     - +32.6 ps
     - +8.3 ps
     - 0.333%
     - 34,978 with 69 added, 6 removed
     - 72.3 mW
     - 1.048 mW
   * - aida_fe
     - +26.5 ps
     - +7.2 ps
     - 0.480%
     - 97,052
     - 93.8 mW
     - 1.686 mW
   * - aida_mvu, both revisions
     - +12.4 ps
     - +12.5 ps
     - 0.864%
     - 18,541
     - 397.8 mW with the partitions
     - 0.023 mW (the top's own cells)

Against release 1.3 the front end gained 7.8 ps of setup and 2.1 ps of hold,
with 3,530 more cells (the strided unit's third queue entries and two-load
pipeline, and the repair on the stood port paths), and its utilization rose
from 62.47% to 63.99%, with 6,282 SLVT cells (6,659 in release 1.3).
The top lost 23.4 ps of setup and gained 4.3 ps of hold against release 1.3 (+35.8 and +8.2 ps); its worst setup path is still a partial sum into the pair adder, now lane 3's (``u_lane3/psum_data[98]`` to ``u_accumulator.u_pair23.pair_q[127]``). The lane's layout is unchanged, so the loss lies in the top's rebuilt layout; this run did not take that path apart further.

The bench's figures at every level, from the store_rate and workload runs:
stores 1.0 cycles per row aligned, at pitch 32, 55 and -54 unaligned and
overlapping at pitch 12, 1.25 at pitch 48 and 2.0 at pitch 64; loads 1.0 at
every case; 128.00 int8 multiply-accumulates per cycle; 3,948 cycles for the
workload in sign-off's bench (3,949 in the four-state simulator, 4,090 on
release 1.3's RTL).

Project checks
--------------

Every project check passed on the second top in both revisions, the clock
tree check with its one open item. Flat timing of the top, with the
partitions' netlists and parasitics, met every clock in both modes::

   func   ss     setup  clk_core          7.4          0.0        0
   func   ff     hold   clk_core          7.0          0.0        0
   ok    SS setup through u_fe: 7.4 ps, axi_rready to u_fe/u_mem.u_axi.u_read.count_q[1]$_SDFF_PP0_/D
   ok    FF hold through u_fe: 25.8 ps, axi_rready to u_fe/u_mem.u_axi.u_read.rdata_q[83]$_DFFE_PP_/D

The row-mask revision read the same. clk_fab met at +959.3 / +12.6 ps and
clk_pass at +152.7 / +11.8 ps. The IR split gave 1.344% for the front end and
the top together (limit 3.0%), the SLVT share 2.58% of 255,253 cells (front
end 6.47%, top 1.60%). The clock tree check measured 357.1 to 471.1 ps of
clk_core insertion at SS over every level (``clock_insertion``, open), the
front end's registers 405.6 to 442.4 ps and the lanes' 357.1 to 471.1 ps, with
101.2 ps of skew beyond the designed offsets and 114.0 ps in all. The clock
transition check found the worst pin at SS at 64.9 ps (a clk_pass leaf buffer
at the top), the front end's at 64.3 ps and the lane's at 64.5 ps, against the
80 ps limit. All 4,628 DRC markers of the tops lie on the 44 memory macros
(``make check-drc-markers``), the scan shift passed through every chain at
every level, and the reset-from-X, pass-through, row-mask path, supply pin and
row-mask top checks passed.

``make check-floorplan`` in the same checkout first failed the top's scan
chains: the check followed only BUF, INV and HB cells, and repair had strung a
CKINVDCx20 into the chain from ``scan_in[27]``. Commit 613a4ce follows CKINV
cells too, and the check then traced all 64 chains through 4,118 scan flops;
cut by hand, that chain fails it as before.

``make handoff`` then built both revisions' views in this checkout (60 files
for the base revision and 61 for the row-mask one), with manifests that name
commit 0f64ae5 "with uncommitted changes": the recorded figures of
``runs/signoff.csv`` and the pictures, which the commits of this record took.

What was not run
----------------

- ``make check-faults`` was not run in this release: the project checks'
  code did not change since release 1.3, whose run saw every planted fault
  caught.
- The 1.2 GHz grade was not signed off on this RTL. Its development build of
  commit 0f64ae5 meets timing in the layout flow at every level, and its
  bench, design and lock checks pass at 833 ps with the same rates.

What stays open
---------------

- clk_core insertion: 471.1 ps at SS against 450 ps, at the last lane
  (record *Clock distribution*, section *What limits it*).
- The top's DRC item and the row-mask top's frozen item, both with reason
  ``tool:``.
- Unaligned strided stores whose busiest bank needs more than 8 cycles for
  the eight rows (pitch 48 1.25, multiples of 64 2.0 cycles per row).
- Eleven surviving mutants over the three levels (``runs/lane_mutants.rst``,
  ``runs/fe_mutants.rst``).
