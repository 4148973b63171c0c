First bench run on the whole design
===================================

The first run of the twelve bench runs on the assembled RTL failed ten of them. Nine
showed a wrong translation, for example in ``+test=latency``::

  tag 0108 descriptor 1: addr 0810013947000, expected 0810001717000

and ``+test=misses`` hung with a request unfinished after 20,000 cycles and no AXI read
outstanding.

A response checker on every bank response, run on all twelve tests, found no bank response
that differed from the fill data of the line it was asked for, so the bank was cleared.
The cause was in the walker's splitter. A request's first page takes a slot and its guest
lookup leaves at once, and the pages that share that guest line take the following slots
one per cycle. When the slot ring was full, those pages got their slots only after the
leader's guest response had passed, so they waited for a response that never came (the
hang), or took the guest line of a later request that reused the leader's slot (the wrong
translation). Now a page joins its leader's guest lookup only while the leader still
waits for that response; a page allocated after it leads a lookup of its own.

.. list-table:: Bench results
   :header-rows: 1

   * - run
     - first run
     - after the fix
   * - workload
     - fail
     - pass, 0.993 pages per cycle
   * - latency
     - fail
     - pass, 19 cycles
   * - random_hits
     - fail
     - pass, 0.690 pages per cycle
   * - misses, faults, invalidate, inval_drain, core_reset, ring_reset, idle_reset
     - fail (faults passed by timing)
     - pass
   * - retry_storm, ring_pipelined
     - pass
     - pass
