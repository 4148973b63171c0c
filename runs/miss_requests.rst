Miss requests registered in the top
===================================

With the bank's slow timing view in place of its stub, the top's placement showed four
boundary paths through the AXI port's miss handshake (worst -121.8 ps). ``miss_ready`` and
``dmiss_ready`` were computed in the top from the partitions' ``miss_valid`` and
``miss_slot`` through the outstanding-ID check and the read-address arbiter. A partition's
output takes up to 35% of the period and its input is due at 65%, so a path out of one
partition and back into it has only the top's 27%; the estimate on this placement put
``miss_ready`` at the partitions 714 to 862 ps after the edge, against 591 ps.

Each of the five sources now has a miss register in the top whose ready is a flop (empty and
the core out of reset). The outstanding-ID check runs a cycle early into a flop, so the
arbiter, the AR payload select and the AR register start from flops.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS / TNS (ps)
     - -121.8 / -276.3
     - +134.5 / 0
   * - hold WNS (ps)
     - +8.0
     - +6.1
   * - ``miss_ready`` at the partitions (estimate, ps)
     - 733 to 862
     - 161 to 331
   * - miss latency, handshake to ARVALID on an idle port
     - 1 cycle
     - 2 cycles

A source now takes one miss every two cycles, which is enough because misses are rare per
bank. The walker was still a stub in this run, so ``dmiss`` was held only to the budget
estimate.
