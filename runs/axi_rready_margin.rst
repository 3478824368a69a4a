AXI4 ready margin
=================

Cause
-----

In run timing_by_tables the top met setup by only +0.5 ps at SS, on the
path from the ``axi_rready`` port into the front end::

   0.5942 ^ u_accumulator.g_lane[0].g_thread[1].row_values_q[23]$_SDFFE_PP0P_/CLK
   0.4100    1.0042 v input external delay
   0.0198    1.0263 v hold3592/Y (BUFx3_ASAP7_75t_L)
   0.0354    1.0617 v port_buffer_322/Y (BUFx2_ASAP7_75t_R)
   1.1307 ^ u_fe/clk_core (aida_fe)
  -0.0405    1.0629   library setup time
             0.0005   slack (MET)

The front end's view gives the input a 40.5 ps setup arc, since the ready
fans out to the read buffer's 128 data registers, and the budget leaves the
top 20 ps for its port buffer and wire where this path took 55 ps with its
hold buffer. The same input met hold at FF by 15.7 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Top setup / hold on axi_rready
     - Outcome
   * - The front end's budget for ``axi_rready`` raised from 430 to 470 ps
     - -4.3 / +32.0 ps
     - The front end's arc fell to 0.8 ps, but its synthesis grew by 1.1% at
       the frozen outline and its own sign-off missed setup by 3.2 ps (SRAM
       read data into the multiplier operands); the top's hold repair then
       added two buffers. Taken back.
   * - The 10 ps of extra hold at the front end's inputs taken out
     - -18.4 / +39.3 ps
     - The two hold buffers stayed: the early stages put them in on
       placement estimates, and the routed top did not need them.
   * - Port budgets read again on each stage's wires at the top
     - +5.6 / +25.4 ps (trial, with the partitions on the same pick)
     - Taken to the top alone, see below.
   * - As above at the top alone, hold buffers of input-port paths taken
       back at global route, faster port and hold buffer flavours on input
       paths within 20 ps of setup
     - +15.0 / +24.7 ps (release_1_0)
     - Kept, with the extra hold left at 0.

The four trial tops are the rows of run pin_pieces in the run table. Their
settings were not committed as such, so their commit reads ``trial``, and the
columns left empty were not measured.

The cause of the remaining gap was the register that the budgets count from.
The constraints pick the register nearest the mean clock arrival, and the
flow read them on the opened database, before any wires, where it picked
``u_accumulator.g_lane[3].acc_reg_q[2]`` at 551.8 ps. Sign-off reads them on
the extracted layout and picked ``u_accumulator.u_sum.pair_q[19]`` at
569.2 ps, so the flow read the input 18.7 ps better than sign-off. The top's
repair, global-route and routed stages and its final report now read the
constraints again once their parasitics are in (``budget_reference routed``).
The partitions keep the pick of the opened database: on their layouts it
reads them about 15 ps worse than sign-off, and with the routed pick the
front end, which closes at its edge on its load data outputs, read +0.6 ps in
the flow where it read +9.7 ps.

Even with the routed pick the flow read the input 10.3 ps better than
sign-off, because sign-off's extraction puts the top's mean clock arrival
12 ps later at SS; the flavour step therefore acts within 20 ps of setup. In
run release_1_0 it gave the port buffer the SLVT flavour, and one hold buffer
stayed, since removal keeps a buffer that a port drives.

The top's slew repair also keeps 15% of the limit in hand now, after the
first trial read four channel nets over the 320 ps limit at sign-off's SS
extraction (0.356 ns at the worst).

What it cost
------------

With the 10 ps of extra hold at the front end's inputs gone, the flat timing
of run release_1_0, which times the front end's netlist in place of its view,
misses hold by 9.0 ps at FF in func mode from ``scan_in[38]`` to the SI pin
of the front end's first scan flop of a chain, and by 2.2 ps on one more
path. Sign-off, on the view, meets hold there. A hold margin kept at the
front end's scan inputs alone covered it since (record *Scan-input hold at the
front end*).
