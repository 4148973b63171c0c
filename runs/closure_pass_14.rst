Closure pass, fourteenth pass
=============================

The walker's host-leaf sharing across guest lines, added in the thirteenth pass, put an
earlier-slot read on the guest response's path into the slots' clock gate enables, and
run 70 missed setup by 100 ps at global route. The read moved to a join stage of its
own, and the walker was laid out again from synthesis (run 72). Changes:

- a16e9e4: ``mtt_walker_join``; the guest response lanes back to sharing within one
  response; slot hold rules for the join stage; ECO 2 patch regenerated.

Join stage
----------

Run 70's worst paths ran from the guest port's ``held_context`` registers, on the
free-running clock behind a clock gate (398.8 ps), through each lane's candidate read
and lead compare into a slot clock gate's enable (required at 1129.2 ps less the gate's
57 ps setup). ``held_context`` also selected the earlier-slot read, 40 bits per lane in
each of the two guest ports, so its buffer tree was deeper on every such path, and the
earlier-slot compare fed the lanes' leads in the same cycle.

The guest response now shares host lookups only within its own four entries, as before
bf56c66, and writes its slots as before. ``mtt_walker_join`` then:

- at the response's cycle T registers its lanes (which became host pages, their leads
  and page lines) and each lane's candidate context, chosen by the take alone;
- at T+1 reads the three slots before the response's leader from those registers and
  compares their leaf lines; a leader joins with the pages that follow it, when every
  page of the group lies within three slots of the earlier leader;
- at T+2 the slot ring writes the joining slots' lead and clears their pending bit.

The slot ring holds a host leader while one of the next three slots waits for its guest
entry or is in the two join cycles, and holds a fresh host leader for those two cycles
while an open leader lies within three slots before it. A slot that joins in a cycle is
not open to the next response's read in that cycle. So neither lookup leaves, and no
response or leaf check meets a page, while a join to it can land.

Bench at a16e9e4: 12 of 12 (workload 0.9904 pages per cycle, latency 21 cycles),
``bench-ports`` 4 of 4 with host lookups 2, 3, 3, 3 for G = 100 to 103 (the same as
bf56c66; 2, 4, 4, 4 before it), ``bench-contexts`` at 16 contexts 0.9898, eco-bench 14 of
14. The ECO 2 patch was regenerated (its changed lines are the same); ECO 1's applies
unchanged.

Rebuilds and sign-off
---------------------

Run 71 (``mtt_bank``, ``-j 4``): the bank's layout is run 69's (its stamps hash only
the bank's sources and scripts, which did not change), signed off again because its
bench covers the whole design: **SIGNOFF PASS**, 28 checks, bench workload 0.9904.

Run 72 (``mtt_walker``, 6 threads) laid the walker out again from synthesis at a16e9e4.
The build machine was replaced while its clock tree stage was still in its setup repair,
and nothing of the build folder was kept, so every level was built again from its
committed sources (runs 73 to 75). Run 72's figures up to that point:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - note
   * - synthesis
     - \-
     - 55,518 cells (run 70: 56,351)
   * - placement (ideal clocks)
     - -0.4
     - 57,657 cells, 44.0% (run 70: -14.3 ps, 60,611); worst from ``held_distance``
       into slot page registers
   * - clock tree, before repair
     - -251.0
     - clock gate enables, from the guest port's registers on the free-running clock
       (run 70: -255.6 ps)

Run 73 (``mtt_bank``, 4 threads) rebuilt the bank from synthesis at a16e9e4 on the new
machine: the same 20,124 cells and 13.5% SLVT as run 69, detailed route in 1,740 s, the
repair stage in 503 s. Whole run (``-j 4``): **SIGNOFF PASS**, 28 checks, setup +10.2 ps,
hold +7.2 ps, 23.28 mW, the same figures as run 71.

Run 74 (``mtt_walker``, 6 threads) laid the walker out again from synthesis at a16e9e4 on
the new machine. Its stages up to the clock tree's repair gave run 72's figures, as the
pinned thread count makes them repeat.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - note
   * - placement (ideal clocks)
     - -0.4
     - 57,657 cells, 44.0%, SLVT 6.8%
   * - clock tree, before repair
     - -251.0
     - a ``held_distance`` path into a slot clock gate's enable, through a BUFx2 that drives
       32 gate copies at 291 ps slew
   * - clock tree, after repair
     - -18.3
     - 65,832 cells, 50.1%; skew 59.0 ps at SS; 1,513 s (run 70: -55.5 ps, 6,657 s)
   * - global route
     - -73.6
     - no overflow; TNS -41.9 ns; hold -11.1 ps at FF; worst from a slot's page register,
       an SDFHx1 driving 26.7 fF at 340 ps slew, into the join stage's ``join_lead``
       (run 70: -100.0 ps)
   * - detailed route
     - -115.9
     - 0 violations in 1,923 s (first pass 20,117); hold -9.8 / -12.9 ps at SS / FF,
       116 slew pins (run 70: -129.6 ps)

The repair stage's first round read setup -497.7 / -37.0 ps at SS / FF after its route,
against -15.5 ps in its own estimate before the route, with 203 slew pins, and was not
kept, so the stage ended with the detailed route's database. Its log held more than 1,000
STA-1652 warnings (pin not found) on the SPEF it had just written: the hold delay cells
and their nets took the same prefix, a net and a cell shared a name (``hold_delay17208``),
and the SPEF reader took such a net's inner nodes for pins of the cell and dropped them.
The nets took a prefix of their own at 04b2794 and the stage ran again from the detailed
route's database: no STA-1652 warning, and the same -497.7 / -37.0 ps. The warnings were
a fault of their own, not the cause of the miss.

The round's SPEF, read against the detailed route's, shows where the time went: the nets
that grew most are slot page registers' outputs to the join stage's reads, about 40 um
from pin to pin, such as ``_08290_`` (6.6 fF after detailed route, 53.2 fF after the
round) and ``_08797_`` (8.8 to 49.8 fF). The round's incremental global route of its
3,167 changed nets had ended congested (GRT-0115, with GRT-0704 advising the upper
layers' 10% adjustment be taken to 0%), and those nets were detoured. The stage's
incremental route now takes no adjustment on M4 and above (the global route stage keeps
its settings), and the walker's stage ran again. A scratch copy of the stage with M2 and
M3 at no adjustment as well ran beside it.

With no adjustment on M4 and above (ae19c11), the round's incremental global route ended
without a congestion warning, and the round read -166.5 / +71.1 ps, hold +2.5 / -0.7 ps,
51 slew pins, 0 router violations. The scratch copy with no adjustment on M2 and M3 either
read -154.2 / +77.7 ps, hold +2.5 / -2.2 ps, 21 slew pins. Neither was kept (each is
worse than the detailed route's -115.9 ps), so run 74's final database is the detailed
route's: 63,406 cells, 49.7%, SLVT 7.1%. In both rounds' SPEF the slot page nets to the
join stage still grew, less than before: ``_05651_`` from 10.0 fF to 35.2 and 33.5 fF.
The threshold voltage pass that opens each round read -92.7 ps and was not kept either,
since it left 118 slew pins against 116.

The nets read here all lie in one area: the join stage reads the leaf lines of three
earlier slots for each of four lanes, through the slot ring's context rotation, and the
pins of the grown nets (slot page registers and their loads) lie in the lower right of
the core (x 80 to 110 um, y 36 to 83 um). No congestion map of the routed rounds was
written, so the area's congestion is inferred from the router's warning and the grown
nets, not read. Neither adjustment setting brings a routed round near its
estimate. Not tried in this pass: placing the join stage's reads with a density limit or
region of their own, reading a narrower compare (an equality of each slot's leaf line
with its neighbours, kept in the slot ring) in place of the 38-bit lines, and a repair
round restricted to the nets outside that area.

Run 76 (``mtt_walker``, ``-j 6``) judged run 74's layout: **SIGNOFF FAIL**, 26 checks
pass, slack and electrical fail. Setup -115.9 ps at SS on 1,710 endpoints (the guest
port's ``held_context`` through a lane's candidate read into a slot clock gate's enable),
hold -15.0 ps at SS and -13.3 ps at FF on input and scan paths, 116 slew pins. IR drop
0.514%, 34.08 mW, mutants 93.3% and 95% (survivors 13, 29 and 105, the source-level run's
three), coverage 99.5% of lines and 99.4% of branches; gatesim, equivalence, DRC and LVS
pass.

Run 77 (``mtt_bank``, ``-j 4``): the bank's repair stage ran again at ae19c11 from run
73's routed database (the stage's script changed twice): the same final summary, and
**SIGNOFF PASS**, 28 checks, setup +11.0 ps, hold +7.2 ps, IR 0.694%, 23.28 mW. Run 75
had judged the stage of 04b2794 with run 73's figures.

What was not run
----------------

- The top was not rebuilt on run 74's walker, and no top sign-off, flat timing or other
  own check ran at a16e9e4; ``runs/excerpts`` keeps the top's excerpts of the twelfth
  pass.
- The ECO stages (``make eco-walker``, ``make eco-mtt``) did not run on the new layouts.
- No congestion map of the repair rounds was written or read.
