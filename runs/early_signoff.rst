Early sign-off of the placed levels
===================================

Each level's placement (``build/LEVEL/layout/3_place.def``) was given to the
sign-off command's early run, one level at a time, with the flow at commit
1c48f4d. The early run checks the lock, the constraints in every mode and
corner, the exceptions and the tap rule, with ideal clocks and no parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Timed endpoints
     - Run time
   * - aida_lane
     - SIGNOFF PARTIAL, 5 passed
     - 15,556
     - about 1.5 min
   * - aida_fe
     - SIGNOFF PARTIAL, 5 passed
     - 62,722
     - about 4 min
   * - aida_mvu
     - SIGNOFF PARTIAL, 5 passed
     - 20,198
     - about 1 min

PARTIAL is the best verdict of an early run. Nothing failed, so the flow
needed no change. One note came from the top::

   PASS  constrained  19 of 19 items passed, 46 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fab_rst_n, pass_rst_n

The raw resets reach only the reset synchronizers' asynchronous pins, and the
constraints bound them with a set_max_delay of one core cycle on purpose, so
the note needs no change. Slack, placement legality, clock latencies and
routing are judged only by a whole run, which was not made here.
