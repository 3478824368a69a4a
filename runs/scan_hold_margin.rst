Scan-input hold at the front end
================================

Cause
-----

In run release_1_0 the flat timing of the top, with the partitions' netlists
and parasitics, missed hold at FF in func mode on two scan inputs into the
front end, while the top's sign-off, which reads the front end's timing view,
met them with room::

   flat:     scan_in[38] to u_fe/u_mem.u_spad.rmw_mask_q[0][3]/SI   -9.0 ps
   sign-off: scan_in[38] to u_fe/scan_in[6]                          +54.1 ps

The path is short: the port buffer, one hold buffer and the front end's own
input buffer. The 63 ps between the two figures has three parts.

.. list-table::
   :header-rows: 1

   * - Part
     - ps
     - Why
   * - Reference register of the budget
     - 26
     - The constraints count the scan budget from the register nearest the
       mean clock arrival. In the flat netlist the partitions' registers join
       the mean, and the pick (``u_accumulator.u_sum.pair_q[67]``, 280 ps)
       lies 26 ps earlier than sign-off's (``row_values_q[44]``, 306 ps).
   * - Hold arc of the view
     - 17
     - The flop sits at the end of a deep branch of the front end's tree
       (223 ps from its clock pin). The view's hold arc on ``scan_in[6]`` is
       168.7 ps, and the flat path asks for 185.8 ps at the pin.
   * - Pin load of the view
     - 20
     - The view gives the pin 15.8 fF, the wire inside the edge, so the
       top's hold buffer reads 31.6 ps at sign-off against 13.6 ps flat.

The scan inputs into the lanes read the same way but had more room, and the
shift mode met hold everywhere.

Fix
---

The top's flow gives the scan inputs that end in the front end an earlier
minimum input delay, by ``partition_scan_hold_margin`` (50 ps), after every
reading of the constraints once the tree is built. Hold repair then puts
about 50 ps more delay on those 16 paths. Sign-off's constraints are not
changed, and the scan budgets' setup at SS has hundreds of picoseconds to
spare on these inputs. The flow found the 16 ports by their first endpoint::

   sdc: 16 scan inputs into u_fe keep 50 ps more hold

The new hold buffers moved the top's routing enough that another scan input,
``scan_in[27]`` into lane 3, missed setup by 0.6 ps at sign-off: its port
buffer drove the pin over a long wire with a 207 ps slew, where the lane's
view asks 38 ps of setup time. The routed stage already gives input-port
paths within ``port_path_margin`` of setup a faster flavour of their port
buffer, but it matched the names of the AXI4 and AHB port buffers alone. It
now matches the scan port buffers too::

   drt: scan_port_buffer_19 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL on scan_in[27], setup 25.9 ps, hold 223.0 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - scan_hold and release_1_1
   * - Flat timing, func hold at FF
     - -9.0 ps (2 endpoints)
     - +5.7 ps (axi_rready), every scan input met
   * - Flat timing, func setup at SS
     - +13.9 ps
     - +3.5 ps
   * - Top sign-off setup / hold
     - +15.0 / +9.1 ps
     - +6.0 / +9.3 ps
   * - Top cells
     - 18,008
     - 18,518

Run scan_hold was sign-off's slack, electrical and clocks checks and the
project's flat timing on the new top beside run release_1_0's partitions.
Run release_1_1 built the same top (final DEF 269bd81b) from a clean checkout
and gave the same figures in its full sign-off and project checks, in both
revisions. The top's worst setup is now inside the top
(``u_accumulator.u_sum.pair_q[11]`` into the accumulator rows, +6.0 ps), not
at a port, and ``axi_rready`` keeps +13.4 ps. The top has 510 more cells:
77 more hold buffers at global route (751 against 674), and 375 that repair
on the routed top added where hold was met too narrowly for coupling, which
it had not done on release_1_0's top.
