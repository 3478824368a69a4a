Timing by the tables
====================

Cause
-----

Run signoff_closure left the front end 2.35 ps short of setup at sign-off
while its flow read -201.2 ps, and the top 185 ps short while its flow read
-593.1 ps. Both gaps came from the router's own sign-off aim, which the
stages had used for timing and repair. It adds switching neighbours to every
late edge and a margin on late data, neither of which sign-off takes, and the
aim is kept in the database. The partitions' timing views were written from
those databases, so every arc of the views carried the same margins: the front
end's setup arc at ``axi_rready`` read 283 ps in the old view and 240 ps
written from the tables alone, and at ``scan_in[11]`` 275 ps against 132 ps.
Timed by the tables with the views written again, the top's routed layout of
that run read -74 ps in place of -185 ps, with nothing else changed.

The rest of the top's miss was clock placement. The tree builder set the front
end's clock pin from the clock-tree latency in its view and left its
registers about 130 ps ahead of the top's, while the port budgets count the
AXI4 inputs and the accumulator commands from one mean arrival for both.

Change
------

- Each level names how its stages are timed (``timing_aim`` in its settings).
  The front end and the top take the libraries' tables on the wires, with the
  aim's placement and routing parts kept; the lane, closed and signed off
  under the crosstalk-aware timing, keeps it, and its layout is unchanged
  (final DEF 7aae0dc8 before and after).
- Views are written with the aim off, and each view stage writes the
  partition's mean register clock latency beside the views (front end
  342.3 ps, lane 232.5 ps at SS).
- The top's clock stage adds tree buffers ahead of the front end's clock pin
  until its registers meet the top's mean arrival, grown by 13% for routing
  (the routed tree read 567 ps where the placement estimate read 499 ps).
  Clocking the core reset's last register three levels early was tried for
  the flat reset path into the AXI4 output gating and taken out again,
  because that register is on port paths and sign-off's clocks check then
  found it 103 ps from the mean, against 45 ps allowed.
- The flow holds test_mode by case analysis in the front end, where it had put
  a func budget on a static path into the clock gates' test enables; the top,
  whose func constraints give test_mode no delay, leaves it free so that
  repair buffers its net.
- The front end's die is sized with 14% growth (was 20%), which brings its
  utilization to 61.8% with the smaller netlist, and it gets macro straps over
  its SRAMs as the lane has.
- Every pass-through input enters its first stage through a buffer of its
  own, and the 96 scan ports that the netlist ties to the partitions' chains
  get strong buffers.
- The top keeps 10 ps more hold at the front end's inputs in repair.
- The GDS merge writes no time stamps, so a rebuilt GDS of an unchanged
  layout is the same file, as the top's levels check needs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and run
     - Flow setup / hold
     - Sign-off setup / hold
     - IR drop
     - Cells (SLVT)
     - Utilization
   * - aida_fe, signoff_closure
     - -201.2 / +0.8 ps
     - -2.35 / +7.5 ps
     - 0.523%
     - 103,929 (5,665)
     - 62.95%
   * - aida_fe, timing_by_tables
     - +9.7 / +8.4 ps
     - +25.5 / +8.5 ps
     - 0.472%
     - 89,601 (4,356)
     - 61.77%
   * - aida_mvu, signoff_closure
     - -593.1 / -32.0 ps
     - -185.0 / +8.4 ps
     - 0.696%
     - 3,566 um2 of cells
     - (not a target)
   * - aida_mvu, timing_by_tables
     - +6.0 / +7.3 ps
     - +0.5 / +11.0 ps
     - 3.76% (open)
     - 18,671 (494), 3,037 um2
     - (not a target)

The front end passes every sign-off check (SIGNOFF PASS, 27 checks) with
96.7% of mutants caught, after the testbench's new directed tests for the
matrix queue's depth, the register file's thread select, narrow AXI4 beats
and the store unit's spare rows. Its lines of the sign-off log::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS aida_fe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lane, whose layout did not change, passes again on the GDS that the top
now reads (SIGNOFF PASS, 28 checks, its figures within 2% of those recorded).
The top's verdict and its failing lines::

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  levels       2 of 2 items passed
   FAIL  drc          rule/M4.W.3: 4884 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   SIGNOFF FAIL aida_mvu (not signed off): 27 passed; failed: ir, drc

The DRC markers all lie on the kit's memory macros inside the partitions
(``make check-drc-markers``), whose own runs pass the same macros; the item
stays a tool item. At the top, timing, electrical, clocks, LVS, equivalence, gate-level
simulation, coverage, mutants and power pass, and so do the flat timing
(clk_core +23.2 ps setup and +3.0 ps hold in func) and the project checks.
The static drop fails::

   FAIL  ir  drop/VDD: 3.7623 % (at most 2.5), 26.3 mV at u_fe (183.45, 209.936)
   FAIL  ir  drop/VSS: 3.374 % (at most 2.5), 23.6 mV at u_fe (183.45, 209.328)

Run signoff_closure read 0.70% because no partition had a passing run then,
so the top counted none of their power. Now each partition counts with its
own run's (front end 94.0 mW, each lane 72.9 mW), about 400 mW in all on
0.094 mm2, and the solver feeds each partition's current in at one node at
its centre. Two attempts were made on the top's grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD / VSS drop
     - Router violations
   * - M8 and M9 straps 1.6 um at 8 um, M7 0.544 um at 10.8 um
     - 4.49% / 4.44%
     - 0
   * - M8 and M9 straps 2.0 um at 6 um (the layers' widest, a third of each
       layer a net), M7 unchanged (kept)
     - 3.76% / 3.37%
     - 0
   * - As above, with M7 straps at 5.4 um
     - 2.59% / 2.81%
     - 33, and the front end's AXI4 ready input 0.5 ps short of setup

The third row halves the M7 tracks that the pass-through's straight wires
and the top's other nets over the partitions can use, and was not kept. The
cells of the channel beside the front end read under 0.6%, so the miss sits
in the path from the bumps over the partitions into each partition's node.
Still untried: power pins of the partitions on M7 with the top's grid
joining them there, and bumps placed over the front end's centre, which the
plan's bump grid does not have.

Weaknesses
----------

- The top's worst setup path is the front end's ``axi_rready`` input at
  +0.5 ps. The front end alone has a window of 60 ps on that input (setup
  +36.5 ps, hold +23.7 ps at its own sign-off), and the 5% variation on the
  top's 0.57 ns tree, from whose registers the budgets count, takes about
  40 ps of it at the top. An earlier layout of this run met setup there by
  18.6 ps and missed hold by 0.8 ps; the 10 ps of extra hold margin on the
  front end's inputs moved the path to the setup side. A register on that
  input inside the front end would widen the window.
- The alignment of the front end's clock rests on a growth factor measured
  on one routed tree; a tree that grows differently moves the front end's
  registers by the same share.
