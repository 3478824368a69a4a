Surviving lane mutants
======================

Sign-off's mutants check draws 30 mutants over the lane's modules and 20 more
in its control logic, and runs every bench entry of the lane's design file
against each. The last run passed with 28 of 30 and 14 of 20 caught. Eight
mutants survived it, and the top's run had one more survivor in a lane.

Cause
-----

Two of the survivors disable the lane's vector forwarding. An elementwise or
multiply-accumulate operation writes rows 4 to 7 of its result at E8. An mdot
that the issue unit sends at the minimum read-after-write distance of 6 cycles
reads its vector row at that same edge, and the register-file macro returns
the old word there, so the lane takes the row from its bank's write port
instead. No program of the bench put an mdot on rows 4 to 7 of a result
directly behind the operation that wrote it. A temporary print of the forward
in a scratch copy of the lane counted no forward in any run (matrix with 304
vector reads in lane 0, workload with 3,584, random, dma and both reset runs).

The other seven change nothing that a program can see:

- Mutants 90, 92, 101, 111 and the top's 103 leave a slot's ALU gate open in
  cycles where the slot is idle or busy with a multiply. Every flop behind that
  gate is read at the edge after it loads (operands by the ALU and the
  multiplier, the delay stages by the next stage, ``result_q`` by the bank
  write), so an extra clock edge only loads a value that nobody reads. Mutants
  90 and 111 also drop the execute-stage term of the enable, but at R = 4 every
  elementwise operation has two row groups, and the other group's operand or
  product term keeps the gate open at those edges.
- Mutant 94 lets slot 0 load its partial-sum flop at every multiply edge
  instead of only with a DOT group. psum_valid marks exactly the cycles after a
  DOT group's edge, where the flop holds the same sum as in the design, and
  the top adds a lane's psum_data only under that valid bit.
- Mutant 20 reads copy 1 of all four banks, not only the vector's bank, at the
  second row group of an mdot. A bank's copy 1 data feeds its operand B flop.
  A two-source operation or mmac refreshes that data with its own read, an
  mdot fills the flop from the vector's bank through the select, and mmov and
  the shifts never use it. The extra reads cost macro power and nothing else.

The Aida-MVU specification (section Scan and clock gating) places one gate per
row slot and multiply-accumulate pipe, enables every gate during reset and in
test_mode, and states nothing on when a slot's gate must be closed. The
interface specification (section Partition ports) defines psum_data only
under psum_valid and says nothing on which macro ports a DOT enables. A
testbench check on the gate enables, the idle psum_data or the macro read
enables would therefore check the RTL against itself, so these seven are left
as weaknesses of a functional bench.

New test
--------

``tests/cases/matrix_forward.s`` runs on thread 0 alone, so that the issue
unit's timing is the same in every run. Each of its first four sets puts four
producers, each directly ahead of an mdot on rows 4 to 7 of its result, and
moves the accumulators into a row of m7:

========  ===============================================  ==============
Set       Producers                                        Vector rows
========  ===============================================  ==============
1         madd.b, msub.b, mmax.b, msll.b (mdot.b)          4, 5, 6, 7
2         mminu.h, mmaxu.h, msra.h, mmov.h (mdot.h)        7, 6, 5, 4
3         mmin.b, msrl.b, madd.h, msub.h (mixed sizes)     5, 4, 7, 6
4         mmac.b, mmac.h, mmac.b, mmac.h (mixed sizes)     6, 4, 7, 5
========  ===============================================  ==============

Set 4 ends with an mdot right behind an mmac that writes nothing it reads. A
fifth set puts an mdot directly behind a row move and behind a load of its
vector register. These meet the scoreboard's own distances for moves and
loads and reach no forward, so they are ordinary coverage. The same scratch
print counted 16 forwards in the run, four in each bank, and all 16 take the
forwarded row for the first row group. The case runs in the matrix run
(``+test=matrix``), after matrix_acc, at every level and in both revisions,
because the sign-off allows twelve bench runs and the base design files hold
twelve already.

Each forwarding mutant was applied by hand to a scratch copy of the RTL and
built with Verilator as sign-off builds the bench. Both fail the new run on
the base revision, and the unchanged RTL passes it in both revisions::

   FAIL [case] case matrix_forward: scratchpad word 00000200 (byte 00001000) is 000003300000024e, expected ffff4435ffff663b
   FAIL [case] case matrix_forward: 8 scratchpad words differ
   BENCH FAIL

The 8 words are acc[0] to acc[3] in each of the four moved rows, the
accumulators of the row group that reads the vector at the write edge.

Results
-------

``signoff run signoff/aida_lane.toml --only mutants -j 3``, before in run
release_1_0 and after on commit c148816 (the same draws, 264 s)::

   PASS  mutants      2 of 2 items passed, 264 s

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - 4
     - ``vector_hit_q`` held in reset
     - survived
     - caught, matrix_forward
   * - 106
     - ``vector_hit`` stuck at 0
     - survived
     - caught, matrix_forward
   * - 20
     - all banks read copy 1 at an mdot's second group
     - survived
     - survived, no functional effect
   * - 90, 92, 101, 111
     - slot ALU gate left open
     - survived
     - survived, clock gating only
   * - 94
     - partial sum loaded at every multiply edge
     - survived
     - survived, outside psum_valid
   * - All modules
     -
     - 28 of 30 caught
     - 29 of 30 caught
   * - Control logic
     -
     - 14 of 20 caught
     - 15 of 20 caught

The top's mutants check (``signoff run signoff/aida_mvu.toml --only mutants
-j 3``, 643 s) passes as before with 30 of 30 and 19 of 20 caught. Its one
survivor is still 103, slot 2's ALU gate in lane 1 left open, which no program
can catch for the reason above::

   PASS  mutants      2 of 2 items passed, 643 s

What was not run
----------------

The new case passed sign-off's bench check of the top (18 of 18 items) and of
the lane's row-mask revision (16 of 16), with every figure unchanged. The
front end's bench check, its mutants check and the gate-level runs were not
repeated.
