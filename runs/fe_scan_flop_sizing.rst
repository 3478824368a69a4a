Front-end scan flops sized by repair
====================================

Cause
-----

The front end's netlist of 21:55 (73,815 cells in synthesis, after the RTL
moved its multiplier over three stages and registered the AXI4 ready and
valid paths) routed with a setup WNS of -315.0 ps and a TNS of -2,193 ns at SS.
Its worst path had a single logic gate. The rest was the clock-to-output of an
``SDFHx1``, which drove 300 um of wire from the AXI4 slave to the east end of
the scratchpad, and the buffers on that wire::

   270.85  642.07 ^ u_mem.u_axi.u_write.entry_data[0][70]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   116.70  758.77 v _083027_/Y (INVx5_ASAP7_75t_L)
   ...
    23.12 1475.48 v u_mem.u_spad.b7.u_macro/wd_in[6] (fakeram_256x64)

Every flop becomes an ``SDFHx1`` at the scan swap, and the shared list of
cells that no step may pick barred all scan flops, so repair could never give
a flop a stronger drive.

Fix
---

The front end and the top now allow repair to pick any scan flop, so it can
size them up. The lane keeps the shared list, because the row-mask change is
made on its routed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Front end, netlist of 21:55
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Overflow
     - Router violations
     - Cells (SLVT)
   * - scan flops barred from repair
     - -315.0
     - -2,193
     - -3.7
     - 467
     - 0
     - 100,669 (0)
   * - scan flops free to size up
     - -304.8
     - -1,016
     - -18.5
     - 339
     - 0
     - 100,658 (5,628)

Repair gave 1,849 scan flops a stronger drive, and the TNS halved. The worst
paths are still the AXI4 write beat's ``entry_any`` and ``entry_data`` flops
into the address and write-data pins of the scratchpad macros at the east end
(about -300 ps), a wire of 250 to 300 um with no register on the way, which
is a matter for the RTL. Two of those pins also fail hold at FF by up to
18.5 ps, because the macros need 50 ps of hold and the same nets are too slow
for setup to take a hold buffer.

The front end then took the lane's growth factor of 1.20, because it had
routed at 59.7%, below the floorplan check's 60%. At 62.4% the same netlist
routed with 0 violations, an overflow of 552 and hold met (+0.9 ps), and its
setup WNS fell to -405.3 ps on the same AXI4 paths into ``u_spad.b0``. The
SLVT pass of that run ended worse than it began and was taken back, so none
of its cells are SLVT.

