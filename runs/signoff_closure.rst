Sign-off closure
================

This run took every level to its final stage, GDS and a full sign-off run,
the top for the first time. The layouts come from commit 02c77c6 and the
top's GDS from the merge after commit a32d28b (the rule that rebuilds it when
a partition's GDS changes). Stages were rerun as their inputs changed; the
lane's final DEF and netlist came out byte for byte the same after every
rerun of its inputs that changed nothing for it, which confirms that the
flow repeats. The changes behind the run are in the run records *Lane macro
straps* and *Top channel routing*.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Router violations
     - Setup at SS (sign-off)
     - Hold at FF (sign-off)
     - IR drop
     - Verdict
   * - aida_lane
     - 0
     - +36.5 ps
     - +13.9 ps
     - 0.33%
     - SIGNOFF PASS (27 checks)
   * - aida_lane, row-mask revision
     - 0
     - +35.9 ps
     - +13.9 ps
     - 0.33%
     - SIGNOFF PASS (29 checks)
   * - aida_fe
     - 0
     - -2.35 ps (one endpoint)
     - +7.5 ps
     - 0.52%
     - SIGNOFF FAIL (22 passed; open: slack, ir, mutants)
   * - aida_mvu
     - 0
     - -185.0 ps (73 endpoints)
     - met
     - met (2.5% share)
     - SIGNOFF FAIL (25 passed)

The rows of this run in ``runs/runs.csv`` give sign-off's setup and hold
slack, and the router's overflow and violations.

Lane
~~~~

Every check passes, DRC, LVS, equivalence, gate-level simulation, mutants and
coverage among them: 37,930 placed cells (5,702 SLVT, 15.0%), 60.8%
utilization, 72.9 mW on the workload at TT, 98.7% of lines and 94.3% of
branches covered, 93.3% of mutants caught. The figures are recorded in
``runs/signoff.csv``. The row-mask revision, made on this base by ``make
eco`` (91 cells added, none moved, 0 router violations) and proved equal to
its RTL by ``make eco-equiv``, passes as well.

Front end
~~~~~~~~~

The front end is routed with no router violation: 103,929 placed cells (5,665
SLVT), 63.0% utilization, 94.3 mW on the workload at TT, 99.9% of lines and
99.4% of branches covered. Sign-off's setup miss fell from -75.7 ps on 54
endpoints (run signoff_final) to -2.35 ps on one, ``st_valid[1]`` into its
first register, now that the store-row registers stand at their ports; hold
is +7.5 ps. These items remain::

   OPEN  slack    setup/func/SS -0.00235 ns, st_valid[1] to u_mem.u_lsu.u_store.st_valid_q[1]$_DFF_P_/D; 1 of 36019 endpoints miss
   OPEN  ir       drop/VDD 0.52271 % (at most 0.5), 3.66 mV at clock_macro_buf_11 (327.456, 109.89)
   OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  drc, lvs the GDS that they read was older than the final DEF
   FAIL  record   the figures moved with the new layout

The full run's DRC and LVS read a GDS written before the front end's last
layout, because the GDS rule of the layout target had not run (the top's
target builds only the partitions' views); the GDS was rebuilt during that
run. A run of those two checks alone on the rebuilt GDS (``signoff run
signoff/aida_fe.toml --only drc,lvs`` with its own output folder) passed
both: DRC 3 of 3 items and LVS 7 of 7.

Top
~~~

The top is routed with no router violation, its merged GDS holds the
partitions' own, and sign-off's routing, LVS, equivalence, gate-level
simulation, RTL comparison, crossings, clocks, IR drop, power, coverage and
mutants checks pass. These items fail::

   FAIL  slack       setup/func/SS -0.18501 ns, axi_rready to u_fe/axi_rready; 73 of 9646 endpoints miss
   FAIL  slack       min_period/func/SS -0.19239 ns, u_fe/clk_core
   FAIL  electrical  slew/func/SS 5 pins over; worst rebuffer1105/A 0.3862 ns (at most 0.32)
   FAIL  electrical  port_buffers: 591 ports meet logic with no buffer or pad between: pass_in[0] ...
   FAIL  drc         rule/M4.W.3: 1585 markers, all on the kit's register-file macros inside the lanes
   FAIL  levels      no passing run of the front end; the lane's passing run judged its GDS before it was written again
   FAIL  record      no recorded figures for the top

The setup misses are of three kinds. 39 endpoints are the accumulator
command flops of the four row groups, fed from the front end's ``accc_``
pins over lane 1, which reach the groups at the ends of the channel. 22 are
AXI4 and scan inputs that cross the top into the front end: the top's ports
are timed from the mean clock arrival of the top's registers, about 0.6 ns
behind a tree balanced to the partitions' inner trees, while the front end
takes its clock at 0.1 ns. The minimum-period item is the front end's own
internal miss, carried by its timing view. The flow's own timing at the top
reads -593.1 ps, on the lanes' psum_data into the pair adders, where sign-off
with the partitions' views finds two endpoints. The pass-through's inputs
enter their first-stage gates with no buffer, since those nets carry no cell
over the front end; a buffer at the head of each bit in the channel is the
planned fix.

Flat timing
~~~~~~~~~~~

The project's flat timing check (``make check-timing``) reads the top's
final netlist with every partition's own netlist and parasitics in place.
In func mode clk_core misses setup by 35.8 ps on 3 endpoints, all from the
core reset synchronizer through the front end's AXI4 output gating to
``axi_rvalid`` and its neighbours, and meets hold by 3.2 ps; clk_fab and
clk_pass meet both; shift mode meets both at every clock. Every path through
a lane meets setup (+30.9 ps at the
worst, lane 1's partial sums into the pair adder) and hold. The top's
sign-off run, which times the partitions by their timing views, reads
-185.0 ps on 73 endpoints: the views' port budgets are stricter than the
flat paths.
