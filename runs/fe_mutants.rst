Front-end mutants
=================

The sign-off mutants check draws mutants of the front end's RTL and runs the
front end's bench entries against each. Run release_1_0 passed it with 29 of
30 mutants caught over all modules and 14 of 20 in control logic, the second
figure on its 70% bar. Seven mutants survived. Two of them now have a test
that catches them. For the other five the record explains why a bench that
sees only the unit's ports can't catch them.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Cause
   * - 20
     - ``~rst_n`` stuck at 0 in the load/store unit's gate enable
       (``enable | ~rst_n``)
     - No flop behind that gate has a reset, and what they hold is used
       only under valid flops on the ungated clock, which the reset clears.
       A closed gate in reset therefore changes no value that the bench
       reads.
   * - 90
     - ``store_free`` stuck at 1 in the issue unit's ``store_ready``
     - Equivalent, see below.
   * - 95
     - A move's destination never sets its read-after-write count
       (``raw_count_q``)
     - The hold is one cycle. It matters only when the op that reads the
       moved register is already queued as the move fires and issues in the
       first cycle after it, which no bench program arranged.
   * - 96
     - ``id_q`` loaded from the AW port flops in every cycle, not only at the
       handshake
     - The AXI4 master held ``awid`` at the burst's ID until its next burst,
       so the port flops never held anything else.
   * - 100
     - ``!axi_write`` inverted in the scratchpad's ``axi_need``
     - Performance only, see below.
   * - 107
     - ``store_busy_q != 0`` stuck at 1, so the load/store unit's gate never
       closes
     - A gate left open changes no value, and the specification does not
       say when that gate closes.
   * - 110
     - ``ld_row_q`` without its reset
     - ``ld_row`` is read only with ``ld_valid``, which is reset, and every
       load writes both flops in the same cycle.

New tests
---------

Mutant 20 was caught by a monitor bound to every ``ICGx1_ASAP7_75t_R``
instance, which checked the rule of the specification's clocks and resets
section that a clock gate is enabled while its domain's reset is asserted.
It failed the mutant at the power-on reset::

   3633 FAIL [rv32] clock gate aida_tb.dut.u_fe.u_mem.u_lsu.u_gate.u_icg.gate_monitor closed in the core reset (ENA 0)

The sign-off's design check refuses a bench that reaches inside the design
(``fail bench/inside: 2 places where the bench reaches inside the design``,
the bind and the reference to the reset), so the monitor is not part of the
bench and mutant 20 still survives. No port shows the closed gate, because
no flop behind it has a reset.

Mutant 95 is caught by the new case ``move_raw``. The mutant drops the hold
for one thread and register alone, because synthesis unrolls the comparison
for every thread and register and the mutant takes one copy (thread 2's m5
in the mutated netlist), so the case covers every pair. The four threads run one after another, each behind
the previous thread's flag, so that no other thread takes the issue slot.
Each thread moves a row into each of m0 to m7, every move parked behind an
``mdot``, so that it waits out the ten cycles after the dot product while the
next instruction, which reads the move's destination, is already queued
behind it. The reader then issues in the first cycle that the scoreboard
allows. The readers take the moved row (0 to 3) as the first or second
source of an elementwise op, as the first source of ``mmac``, as the source
of ``mst`` and of a shift, and as the matrix of ``mdot``. Without the hold,
the reader takes rows 0 to 3 at the edge that writes them::

   FAIL [case] case move_raw: scratchpad word 000004a4 (byte 00002520) is b355b1ab7f15d5a2, expected 5d55e1531d0109e7

Byte 0x2520 is row 1 of thread 2's m5 round. A first version of the case,
with thread 0 alone moving into m2, m3 and m4, failed on a scratch copy with
the hold dropped for every register but passed the sign-off mutant, which is
why the case now covers every thread and register.

The case runs in the matrix run (``+test=matrix``), after matrix_forward, at
every level and in both revisions, because the sign-off allows twelve bench
runs and the base design files hold twelve already.

Mutant 96 is caught by the AXI4 master, which now inverts the AW and AR
payloads in the cycle after each address handshake. AXI4 leaves the payload
free while valid is low, so the slave must take it only at the handshake.
The mutant then answers each burst with the inverted ID::

   68445 AXI ERROR: bid f, expected 0

Mutants that remain
-------------------

Mutant 90 is equivalent. ``store_free`` is low only while the thread's
``handshake_q`` is nonzero or its load holds the write port
(``EXCL_LOAD``). The strided unit's ready flop is low for the two cycles
after every handshake, which covers ``handshake_q``, and it stays low while
a load is busy. The load's ``finish`` clears the busy flag and raises
``ld_done`` at the same edge, so ready rises in the cycle in which the issue
unit leaves ``EXCL_LOAD``. ``store_ready`` is read only together with
``sc_ready``, so the mutant changes no output. An assertion that ready
implies ``store_free`` in every thread held in every bench run on a
scratch copy of the RTL. This is simulation evidence, and no proof was run.

Mutant 100 makes a write beat whose strobes miss one 8-byte half also claim
that half's bank. The bank then does a read-modify-write with an empty mask,
which writes back the word that it read in the cycle before, so no byte
changes. The beat can wait longer for a bank that it does not write, but
the wait stays inside the 12 cycles that the specification bounds, and no
other figure of the specification covers it. A test would need a bound on
AXI4 write throughput beside scalar traffic on the other bank, which the
specification does not give.

Mutant 107 leaves the load/store unit's gate open. Every flop behind it
captures only under its own enable, or (``st_data_q``) is read only with a
valid flop on the ungated clock, so nothing functional changes. The
specification lists the gate but does not state when it is closed, so a
monitor of it would test a behaviour that nobody has asked for. It stays a
power weakness of the bench.

Mutant 110 changes ``ld_row`` only while ``ld_valid`` is low. The lane
qualifies its load write with ``ld_valid``, and no document gives the
partition's outputs a reset value, so no functional bench can tell the two
apart.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before (release_1_0)
     - After
   * - 20
     - survived
     - survives, the closed gate shows at no port
   * - 90
     - survived
     - survives, equivalent
   * - 95
     - survived
     - caught by move_raw in the matrix run
   * - 96
     - survived
     - caught by the AXI4 master's bid check (store_rate, the first run)
   * - 100
     - survived
     - survives, performance only
   * - 107
     - survived
     - survives, gate left open
   * - 110
     - survived
     - survives, unread while ld_valid is low

Each new test was seen to fail on a scratch copy of the RTL with its mutant
written in by hand, and to pass on the real RTL, in the bench built with
Verilator as sign-off builds it. Mutant 96 was written into ``id_q`` alone.
With the old bench, it passed all 12 runs, as in release_1_0.

The sign-off's design, bench and mutants checks were then run on the final
bench, with move_raw in the matrix run and without the gate monitor, with
three jobs::

   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 644 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - release_1_0
     - This run
   * - All modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Control logic
     - 14 of 20 (70%)
     - 16 of 20 (80%)

The design and bench checks of the lane, the top and both row-mask levels
passed with the same bench. With the gate monitor in, a first run of the
mutants check caught 30 of 30 and 16 of 20, but the design check refused
the monitor, as above.

Release 1.5
-----------

The strided unit's change of release 1.5 moved the draw. Run release_1_5
caught 29 of 30 mutants over all modules (1 other proved equivalent) and 17 of
20 in control logic (85%, 2 others proved equivalent). Four survive:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Cause
   * - 20
     - ``~rst_n`` stuck at 0 in the load/store unit's gate enable
     - As mutant 20 above, the closed gate shows at no port.
   * - 99
     - ``!axi_write`` inverted in the scratchpad's ``axi_need``
     - As mutant 100 above, performance only.
   * - 109
     - The row walk loads its row mask in every cycle, not only when it takes
       a load
     - The next load's command then reaches the last rows of the load in
       flight, but only ``ld_rowen`` changes. The base revision's lanes don't
       read it. Written in by hand, the mutant fails the row-mask revision's
       rowmask run (rowmask_int8), which passes without it.
   * - 111
     - ``ld_row_q`` without its reset
     - As mutant 110 above, ``ld_row`` is read only with ``ld_valid``.

At the top, a mutant that never loads the address of a bank's third store
queue entry survived the first bench on the changed RTL. The store_rate
program now stores through the third entry of every bank with data that no
later row overwrites, and the mutant, written in by hand for banks 3 and 6,
fails that run (record *Strided load and store rates*).
