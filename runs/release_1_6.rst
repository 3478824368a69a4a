Release 1.6
===========

Run release_1_6 lays out the top again from its clock stage at commit
83faf13 (taps of commit 1195e63, record *Clock distribution*, section
*Release 1.6: taps*), in the working build of this machine, from committed
files, eight threads a layout tool and four a sign-off run. The lane, the
row-mask lane and the front end were rebuilt by make in the same build and
came out release 1.5's DEFs byte for byte (MD5 of each final DEF compared with
run release_1_5's), so their sign-off runs of release_1_5 stand and were not
run again. ``make eco power-sources`` and both tops' sign-off
(``SIGNOFF_RECORD_RUNS`` naming both) ran, then ``make checks``,
``make check-floorplan``, ``make check-flow`` and ``make check-grade-inputs``
followed. Final DEFs (SHA-256, first eight digits): top 681545a7, lane
9e1b0d0b, front end 52f19816; the row-mask top's DEF is the base top's.

Sign-off
--------

::

   SIGNOFF OPEN aida_mvu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN aida_mvu_eco (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record

The top: setup +6.7 ps at SS (+12.4 ps in release 1.5), hold +13.9 ps at FF
(+12.5 ps), static IR drop 0.848%, power 397.7 mW at TT, 4,628 M4.W.3 markers,
all on the memory macros as before. The worst setup path is lane 3's partial
sum into ``u_accumulator.u_pair23.pair_q[28]``, whose cone also takes lane 2's
partial sum and carries two hold buffers: lane 2 now runs 42 ps earlier than
in release 1.5 (no delay buffer), and the pair adder's hold repair costs the
shared endpoints setup. The flow read +0.5 / +14.2 ps.

Project checks
--------------

Every check passed, the clock tree check with its one open item::

   func   ss     setup  clk_core         11.3          0.0        0
   func   ff     hold   clk_core          7.0          0.0        0
   OPEN  clk_core insertion reaches 461.0 ps at SS, over 450 ps (listed as clock_insertion)
   ok    clk_core skew beyond the designed offsets 86.8 ps at SS (all levels 107.8 ps), within 129.4 ps

Flat timing read the same with the row-mask lanes; clk_fab +956.6 / +14.5 ps,
clk_pass +189.4 / +12.8 ps. IR split 1.328% (limit 3.0%); SLVT 2.58% of 255,230
cells (top 1.61%); worst clock transition at SS 66.6 ps (a clk_pass leaf at
the top); every DRC marker on the 44 memory macros; scan shift through all 64
chains; floorplan, flow and grade-input checks passed.

The clock tree check now fails an insertion above its pending row's figure
with no margin. ``bash tests/clock_tree_fault.sh`` passed: it judges release
1.5's table (471.1 ps) under a row of 469.4 ps and sees it fail (the former
check listed it OPEN), and this release's layout passes under the row of
461.0 ps.

What was not run
----------------

- The partitions' sign-off (their layouts are unchanged), ``make handoff``,
  the rest of ``make check-faults`` and CI (``.ci/run``) at this commit.
- The 1.2 GHz grade's top, which builds with the same taps, was not laid out
  again.

What stays open
---------------

- clk_core insertion: 461.0 ps at SS against 450 ps, at the last lane.
- The tops' DRC item and the row-mask top's frozen item (reason ``tool:``).
- Release 1.5's other items, as listed there.
