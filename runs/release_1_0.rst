Release 1.0
===========

Run release_1_0 is ``make signoff`` from a clean checkout of commit
2aea9e5, with an empty build folder, on this machine (15 cores), with
``SIGNOFF_RECORD_RUNS="aida_mvu aida_lane_eco aida_mvu_eco"``: those three
runs wrote their figures to ``runs/signoff.csv`` in place of comparing them,
since their layouts had moved since their last record, and the lane and the
front end compared theirs. It built every level and the row-mask revision and
ran sign-off at both levels of both revisions and the project checks, in
2 hours 8 minutes. The partitions' layouts came out the same as in run pin_pieces
(final DEF b92ca371 for the lane, 3dc1d783 for the front end) and so did the
top's (ec17c15b).

Verdicts
--------

::

   SIGNOFF PASS aida_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aida_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aida_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN aida_mvu (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL aida_mvu_eco (not signed off): 27 passed; failed: frozen; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   signoff: not passed: aida_mvu_eco checks

The lock check is not applicable in a checkout outside the project's own
tree. The top's open item, in both revisions::

   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 4948 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           note: the deck ran on 195 of the die's 972 windows; --seed draws others

Every marker lies on the M4 supply rails of the kit's memory macros inside
the partitions (``make check-drc-markers``), as in every run before; the
row stays a tool item. The row-mask top failed its frozen check::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

Its configuration named the base top's final DEF both as the layout and as
the frozen start. Commit 9d8a7ed gave it a copy beside its GDS, and its
sign-off was run again on the same build: the check refused again, since the
copy is the same layout byte for byte. That is the command's limit for an
unchanged level, so the item is listed with reason ``tool:``, and
``make check-eco-top`` (the two DEFs equal, with its planted fault) stands
in. Run again with the row in place, at commit cc03b36 on the same build, it
ended OPEN::

   OPEN  frozen       0 of 1 items passed
   OPEN  drc          3 of 4 items passed
   SIGNOFF OPEN aida_mvu_eco (not signed off): 28 passed; open: frozen, drc; not applicable: lock, antenna, rebuilt, faults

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
     - +15.0 ps (``axi_rready``)
     - +9.1 ps
     - 0.82% VSS, 0.58% VDD
     - 18,008 (480)
     - 397 mW with the partitions

Project checks
--------------

The checks at the end of the run passed but three: flat timing in func mode
in both revisions (hold -9.0 ps at FF from ``scan_in[38]`` into the SI pin
of the front end's first scan flop of a chain, -11.2 ps over 2 endpoints,
while setup meets +13.9 ps and shift mode meets both), and the IR split and
DRC markers of the row-mask revision, whose top report was being written
again. Run again afterwards, those two passed (the row-mask top drops 0.822%,
and all 4,948 of its markers lie on the 44 memory macros).

The flat miss is the cost of taking the 10 ps of extra hold off the front
end's inputs for the AXI4 ready input (record *AXI4 ready margin*): the front
end's timing view meets hold on these scan paths where its netlist does not.
It is listed in ``signoff/pending``.

The hand-off target then built both revisions' views in this checkout
(``make handoff``) at commit 371c254, with the recorded figures still
uncommitted in that checkout, as its manifests say: 60 files for the base
revision and 61 for the row-mask one, 2.1 GB each, every file with its
SHA-256. None of it is committed.

What was not run or stays open
------------------------------

- The top's DRC item and the row-mask top's frozen item, both with reason
  ``tool:``, each with a project check standing in.
- Flat hold in func mode on two scan inputs into the front end (-9.0 ps).
- The lane fills 58.2% of its frozen outline against 62%, since the tables'
  timing needs 3,266 fewer cells than the outline was sized for.
- The strided store of unaligned rows whose edge words share banks, 2 cycles
  per row against one.
- Eight surviving mutants of the lane and seven of the front end, and the
  row-mask masks that the bench does not run (0x00 and five single rows).
- With their rows in place, the row-mask top's sign-off (OPEN) and the flat
  timing (PASS with the two rows open in func mode) were run again on the
  same build at commit cc03b36; the rest of the run was not repeated.
