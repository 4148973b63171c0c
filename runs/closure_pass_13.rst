Closure pass, thirteenth pass
=============================

Two walker faults were mended in the RTL and the walker was laid out again from
synthesis (run 70), then signed off with the bank and the top. Every level was rebuilt
from its committed sources on a new build machine, so the bank's run 69 is a rebuild of
the eighth pass's layout from the same sources. Changes:

- bf56c66: ``inv_valid`` cleared ahead of reset; host-leaf sharing across the guest lines
  of one request; the partition port runs (``make bench-ports``); the arbiter order
  sweep of ``retry_storm``; the ECO patches regenerated against the new base.
- f749a5c: interface and integration notes.
- dd1f0f1: the ECO configurations' ``[frozen]`` lists and two ``signoff/pending`` rows for
  the ECO revision.

Walker faults
-------------

``inv_valid`` was loaded from the register decode under ``reset`` alone, so an
INVALIDATE write decoded in the cycle before the walker's reset register was set still
reached the port in the first reset cycle. It is now cleared with ``reset || reset_next``
like ``reg_ack``. The other valid and ready outputs of both partitions were read: each
is cleared ahead of reset or gated with it.

Host-leaf sharing was found only among the four entries of one guest-line response, so
consecutive guest pages that were not aligned to host leaf lines the way the virtual
pages are aligned to guest lines looked up the host line that spans two guest lines
twice. A guest-line response now also reads the three slots before its leader, and an
entry joins the host lookup of one of them that belongs to the request, leads a lookup
that has not left, and lies in the same leaf line. A leader's host lookup waits while a
later page of its request within three slots still waits for its guest entry, so that
the page can still join it and the lookup's response never arrives in the cycle in
which a page joins. A page whose guest line is answered before the leader's still leads
a lookup of its own (interface, concurrent cases).

Both faults are invisible at the top's ports (the banks ignore the pulse while in reset,
and a second lookup of a line hits or joins its fill), so their runs read the
partitions' ports. Signoff's bench may not reach inside the design and holds at most
twelve runs, so the runs are built apart, with a port monitor in ``tb/ports``:

.. list-table::
   :header-rows: 1

   * - run (``make bench-ports``)
     - RTL of 2dcd457 (a616a31's)
     - RTL of bf56c66
   * - ``reset_outputs``
     - fails: ``walker output inv_valid is 1 after rising edge 6739, which sampled its
       rst_n low (first cycle of the reset)``
     - passes, 18 trials
   * - ``host_share``, host lookups for G = 100 to 103
     - fails: 2, 4, 4, 4
     - passes: 2, 3, 3, 3

``core_reset`` and ``idle_reset`` run in the same build, so the monitor judges them too,
and pass. A scratch copy with the reset gate taken off a bank's ``lk_ready`` made the
monitor fire at edge 5 in all four banks.

``retry_storm``'s arbiter order check needs the host-leaf lookup H and the guest-line
lookup G to meet at bank 1. With the new host issue timing H reached the bank two cycles
later, and G, swept by the request's send delay, skipped H's cycle (0 meetings in 32
delays, a failure). The sweep now also runs with H behind seven pages in place of six:
2 meetings in 64 delays, and 4 on the previous RTL. Workload 0.9908 pages per cycle
(0.9918 before), latency 21 cycles, bench 12 of 12, ``bench-contexts`` at 16 contexts
0.9904, eco-bench 14 of 14.

Rebuilds and sign-off
---------------------

Run 69 (``mtt_bank``, 4 threads) rebuilt the bank from synthesis at bf56c66. Its RTL and
scripts are unchanged since the eighth pass's layout, and the rebuild gave the same
20,124 cells and 13.5% SLVT. Detailed route took 3,469 s, 64 passes of which held 2
violations before reaching 0; the repair stage took 872 s. Whole run (``-j 4``): **SIGNOFF
PASS**, 28 checks, setup +10.2 ps, hold +7.2 ps, IR 0.715% (VSS), 23.93 mW (24.02 mW in
run 66, the workload's activity now comes from the changed walker), mutants 90% and 95%,
coverage 99.2% of lines and 99.1% of branches.

Run 70 (``mtt_walker``, 6 threads) laid the walker out again from synthesis at bf56c66.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - note
   * - placement (ideal clocks)
     - -14.3
     - 60,611 cells, 45.7%; worst from ``held_context`` through the earlier-slot read and
       its page compare into a slot's ``pending``
   * - clock tree, before repair
     - -255.6
     - 2,556 endpoints, clock gate enables (eighth pass: -206.3 ps, 1,944)
   * - clock tree, after repair
     - -55.5
     - the setup repair took about 95 minutes of the stage's 6,657 s
   * - global route
     - -100.0
     - TNS -84.0 ns, hold -23.7 ps at SS; held_context through the lane's candidate read
       into the slots' clock gate enables (eleventh pass: -65.9 ps)
   * - detailed route
     - -129.6
     - 0 violations in 3,581 s (first pass 21,488); hold -21.8 / -15.4 ps at SS / FF,
       60 slew pins (eleventh pass: -134.4 ps, -10.7 / -23.1 ps)

The repair stage's first round swapped 5,924 cells to SLVT (share 20.9%) and read
setup -106.5 ps, hold -15.7 / -15.4 ps, so the round was not kept; the stage's setup
repair then started on 1,377 endpoints, worst ``_101651__split250/ENA`` (a slot clock
gate's enable). The eleventh pass's first round had reached -9.3 ps. The worst class is
the one the global route report shows::

    u_response.u_guest_port.held_context[56]/CLK   398.8 (clk_free through a clock gate)
    ... lane candidate read (OAI22, OR4, AO22), lead compare (XNOR2) ...
    _101636__split148/ENA                         1229.2, required 1129.2, slack -100.0

``held_context`` now also selects the earlier-slot read (40 bits per lane), so its
buffer tree is deeper on these enable paths. At the time of this record the stage was
still in that repair (its ``journalRestore`` loop, as the clock tree stage had been for
about 95 minutes). The walker has no final database, GDS or views from this pass, so
the top was not rebuilt and no walker or top sign-off ran.

A variant that gave the earlier-slot read a select register of its own (a context
number per lane, so that synthesis could not merge it with ``held_context``) was placed
in a scratch folder: -52.0 ps and 65,992 cells, against -14.3 ps and 60,611. Synthesis
folded the decode into the read, and the worst path ran from the new register through
it. It was not kept. A copy with one-hot select registers would be merged with
``held_context`` by Yosys, even with ``keep`` on its cells, as a small case showed.

What was not run
----------------

- The walker's sign-off at bf56c66, the top's rebuild on the new walker and its sign-off,
  and the project's own checks on a routed top (flat timing, IR split, idle power,
  four-state and scan shift on netlists).
- The ECO stage on run 70's walker, the top's ECO and any ECO sign-off.
- The hand-off collection.
