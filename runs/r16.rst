r16: both ECO rounds with incremental routing, as a trial
=========================================================

Run r16 repeats r15's ECO rounds on the same input with ``ECO_ROUTE = incremental``, to see whether an ECO round that
changes a few hundred cells can route in minutes rather than reroute every signal net. It is a clone of commit d931ba6
whose build folder took r15's stages up to the route stage's finish, with ``nice make eco ECO_ROUTE=incremental
THREADS=3``. Its layout was not signed off, and nothing of it is kept in the tree but this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15, ``ECO_ROUTE = full``, 12 threads
     - r16, ``ECO_ROUTE = incremental``, 3 threads
   * - first round: cells changed, Vt swaps, ports buffered
     - as r14
     - 324, 257, 46
   * - first round: nets that lost wires, nets to route
     - every signal net
     - 262, 1,089
   * - first round: detailed route violations after each iteration
     - 23,107, 2,268, 1,228, 34, 7, 7, 0
     - 4,291 first, ... 87, 8, 2, 0
   * - first round: detailed route CPU time, elapsed
     - 6 h 39 min, 37 min
     - 3 h 02 min, 63 min (first two iterations 29.5 and 27.7 min)
   * - first round and its finish, elapsed
     - 3,145 s and 163 s
     - 6,078 s and 170 s
   * - second round: nets that lost wires, nets to route
     - every signal net
     - 0, 14
   * - second round: detailed route CPU time, elapsed
     - not kept
     - 2 h 41 min, 55 min, to 0 violations
   * - second round and its finish, elapsed
     - 2,601 s and 177 s
     - 6,141 s and 186 s

In the first round 181 of the changed cells had no access class, so pin access ran on every cell. Incremental routing
halves the router's CPU time, but its first iterations still build a worker on every tile of the die, so even the
second round, with 14 nets to route, took 55 minutes at 3 threads. The flow keeps ``ECO_ROUTE = full``, which at 12
threads takes less elapsed time.

Not checked: sign-off and the own checks on r16's layout, and incremental rounds at 12 threads.
