Sign-off on a clean checkout
============================

This run rebuilt every level from a clean clone of the repository, with
``build/`` as a link to an empty folder, and then ran the sign-off command at
each level that reached a routed database. The partitions were built with
``make -j2 final-aida_lane final-aida_fe`` and the top with
``make -k final-aida_mvu``. The lane and the front end were laid out at commit
c4aee3d. Two later commits (6146bbc and the one before it) changed only RTL
assertions, which synthesis does not read: the lane's netlist came out the same
and was not laid out again, and the lane's sign-off was run on that commit.

A first build of the clean checkout stopped at once, because the layout
summary ran before the stages in a parallel make. Writing the summary after
the stages (commit 6016b62) fixed it. A first lane sign-off then failed the
port-buffer check on op_valid and rst_n, whose buffers repair had removed as
redundant, and gate-level runs from a random start state, where RTL
assertions fired in the first two edges before the retimed reset was defined.
The port buffers are now kept through repair (f45c8be) and the assertions are
held off for the first 10 ns (6146bbc).

Results
-------

==========  ============  ===========  ========  ========  ============  ==========
Level       Stage         Setup (SS)   Hold (FF) Overflow  Router DRC    Verdict
==========  ============  ===========  ========  ========  ============  ==========
aida_lane   8_final       -0.067 ps    +7.4 ps   16        0             FAIL
aida_fe     8_final       -75.7 ps     +0.8 ps   312       0             FAIL
aida_mvu    6_grt         -445.4 ps    -23.4 ps  30,423    3,523 (trial) not run
==========  ============  ===========  ========  ========  ============  ==========

Setup is sign-off's own figure on extracted parasitics for the partitions.
Hold and the top's figures come from the flow's reports, the top's on
global-route estimates.

Lane
~~~~

23 checks pass, DRC, LVS, equivalence, crossings, routing, clocks and
coverage among them. Three items fail::

   FAIL  slack   setup/func/SS  -6.7e-05 ns (at least 0), ld_valid to ld_valid_q$_SDFF_PP0_/D; 1 of 7568 endpoints miss
   FAIL  ir      drop/VDD  0.968 % (at most 0.5), 6.78 mV at u_bank2.u_copy0 (5.26, 43.104)
   FAIL  ir      drop/VSS  0.94229 % (at most 0.5), 6.6 mV at u_bank2.u_copy1 (77.468, 43.104)

The gate-level check failed in the full run on the assertion start-up fault
described above, and passed all 24 runs in a run of that check alone on commit
6146bbc. Power is 72.95 mW at TT on the workload, 60.5 mW of it in the macros.
Utilization is 61.41%, with 38,932 placed cells, 3,487 of them SLVT.

The setup miss is the input port ld_valid through its kept BUFx2 into its
first flop. The flow's own extracted timing reads -43.4 ps on the lane's
multiplier at the same database, against sign-off's -0.067 ps; the flow's
figure is the more pessimistic and is listed as open too. The IR drop sits at
the supply pins of the bank 2 macros, between the M5 and M6 straps, so the
strap pitch over the macro stacks is the next change.

Front end
~~~~~~~~~

Sign-off passes DRC, LVS, equivalence, crossings, routing, clocks, electrical,
bench and coverage. These items fail::

   FAIL  slack   setup/func/SS: -0.075707 ns (at least 0), st_data[3] to u_mem.u_lsu.u_store.st_data_q[3]$_DFF_P_/D; 54 of 36019 endpoints miss, by 1.025 ns in all
   FAIL  ir      drop/VDD: 0.52157 % (at most 0.5), 3.65 mV at clock_macro_buf_11 (327.456, 109.89)
   FAIL  rtl     92 of 17730 registers' next states differ from the RTL: u_mem.u_axi.u_write.entry_addr[0][4] ...
   FAIL  gatesim the all-ones start, on a lane assertion in the first edges

The worst setup paths are the lanes' st_data inputs, whose budget covers the
wire across the channel. The flow's own timing reads -345.9 ps on the
instruction SRAM read through decode and the integer register read into the
multiplier operands, and on the AXI4 write entries into the scratchpad macro
pins across 250 to 300 um. Both call for a register stage in the RTL. The
equivalence checker proves the routed netlist equal to the RTL, so the rtl
item is the register comparison failing to pair re-encoded registers. With
them listed under [[retimed]], a run of that check alone passed 6 of 6 items.
The
gate-level check passed all 24 runs in a run of that check alone on commit
6146bbc.

Top
~~~

The top's global route leaves 30,423 tracks of overflow, all in the channel
(``runs/top_channel_routing.rst``). With the row-local accumulator it halved,
and a trial with the front end's control ports on its west edge and the lanes'
scan ports on their south edge reached 12,270. Detailed routing then stops
with violations and no parasitics are kept, so the top has no final database,
and its sign-off run covered only the RTL checks (lock, design, bench,
coverage and mutants, all passing).

Row-mask revision
~~~~~~~~~~~~~~~~~

``make eco`` on the new lane base added 99 cells and moved none, with 0 router
violations. The flow reads -57.0 ps setup (from -43.4 ps) and +1.7 ps hold at
FF. ``make eco-equiv`` proved the routed netlist equal to the patched RTL. The
top's row-mask GDS needs the top's final DEF and was not built.

Not run
~~~~~~~

The row-mask lane's sign-off passed every check that had finished when this
record was written but slack (-23.6 ps on the same ld_valid port path as the
base) and ir (as the base). Not run: the top's layout and timing checks, flat
timing at the top, and the IR split, which needs every level's ir figure.
