Closure pass, fifteenth pass
============================

The walker shared a host-leaf lookup across two guest lines of a request only when the
earlier guest line was answered first: a host leader waited for the guest entries of
later pages alone, and the join stage compared a response's pages only with the three
slots before its leader. With the later line answered first (the earlier one missing in
its bank), the straddling leaf line was looked up twice. The sharing moved into the slot
ring, where it works in either order, and the walker was laid out again from synthesis.
Changes:

- 2ecf7c1: a join in the slot ring, the join stage removed, hold rules in both
  directions; ``+test=host_share_late``.
- 42c9040: the walker's repair rounds route with no layer adjustment.
- 1d6c1ed: the slots' leaf-line comparison taken from registered lane pages; the lead's
  write apart from the other slot fields.
- 144b293: the join decided at the host pick against the picked leader's line.

Sharing in either order
-----------------------

``+test=host_share_late`` caches the guest line of pages 4 to 7 first, checks that it is
answered 30 to 43 cycles ahead of that of pages 0 to 3, and counts host-leaf lookups per
leaf line. It fails on a16e9e4 and passes on each of the three forms below.

.. list-table::
   :header-rows: 1

   * - RTL
     - G = 100
     - 101
     - 102
     - 103
   * - a16e9e4 (join stage)
     - 2
     - 4
     - 4
     - 4
   * - 2ecf7c1, 1d6c1ed, 144b293
     - 2
     - 3
     - 3
     - 3

``+test=host_share`` (the earlier guest line first) reads 2, 3, 3 and 3 on all four.

The first two forms kept the decision in each slot. In 2ecf7c1 each slot registered
whether its leaf line equalled that of each of the three slots before it; an open host
leader then joined an open leader of its request up to three slots back on the same
line, and a leader waited while a page of its request within three slots either way had
no guest entry or had just had it. Run 78 laid it out from synthesis: placement -1.6 ps
and clock tree -1.1 ps, but global route read -243.0 ps with 800,020 um of wire, on
paths such as a slot's ``first`` flag (18.5 fF at 183 ps slew on an SDFHx1) into a later
slot's ``sub`` through the join's write priority. Detailed route was stopped. 1d6c1ed
took the comparison's other operand from the guest response's lane pages, registered
per lane, so that each slot compared only its own register with a bus, and gave the
lead a write of its own. Run 80 read -7.1 ps at placement, -43.3 ps after the clock
tree and -194.6 ps at global route with 804,177 um, about as before, and was stopped too.

The placement of run 80 shows why the operands did not matter. The slot fields are
placed by bit, near the lane and context multiplexers, so each slot's 69 flops spread
over most of the core (x 42 to 111 um, y 10 to 150 um), with the lanes in bands (lane 1
around y 30 um, lane 3 around y 120 um). A 38-bit comparison and its reduction tree per
slot and neighbour crosses that spread whatever feeds it, and 96 of them, with the
neighbours' control, raised the wire by about half (the bank's global route reads
217,907 um against 186,670 um after its detailed route).

144b293 decides the join at the host pick. While a host leader waits in the pick stage,
the issue stage's read multiplexer, which the read stage already uses, gives its leaf
line to every slot, and each slot compares its own line with it (32 comparators). An
open leader of the same request up to three slots after the picked one, on the same
line, whose followers stay within three slots of it, joins at the next edge; that is
the earliest edge at which the picked lookup's leaf check returns, and the check reads
the leads as they stand after the join. A leader waits while a later page of its
request within three slots has no guest entry, and while an earlier page within three
slots has no guest entry, or leads an unissued lookup or sits in the pick stage with
the same guest page bits 7 to 2. Neighbours compare only those six bits. Waiting on
every earlier unissued leader instead cost throughput (workload 0.934 pages per cycle);
with no such wait at all ``host_share_late`` read 2, 4, 4, 4 again.

Bench at 144b293: 12 of 12 (workload 0.9904 pages per cycle, latency 21 cycles,
``retry_storm`` 2 meetings of 64), ``bench-ports`` 5 of 5, ``bench-contexts`` at 16
contexts 0.9908, eco-bench 14 of 14; the ECO 2 patch was regenerated on each RTL (the
same changed lines). Synthesis gives 57,289 cells (run 74: 55,518; run 80: 61,871).

Rebuilds and sign-off
---------------------

Runs 79, 81 and 83 (``mtt_bank``, ``-j 4``) judged the bank's layout (run 73, with run
77's repair stage) again at 2ecf7c1, 1d6c1ed and 144b293, since its bench covers the
whole design: **SIGNOFF PASS** each time, 28 checks, setup +11.0 ps, hold +7.2 ps. Run
83: mutants 90% and 95%, coverage 99.2% and 99.1%, IR drop 0.703%, 23.55 mW.

Run 82 (``mtt_walker``, 6 threads) laid the walker out from synthesis at 144b293, with the
repair stage's rounds routing with no layer adjustment (42c9040).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - note
   * - synthesis
     - \-
     - 57,289 cells
   * - placement (ideal clocks)
     - +0.1
     - 60,252 cells, 45.5%
   * - clock tree, before repair
     - -236.6
     - the guest port's ``held_context`` into a slot clock gate's enable, as in run 74
   * - clock tree, after repair
     - -2.9
     - 68,486 cells, 51.8%; skew 59.5 ps at SS; hold -4.0 ps; 1,871 s
   * - global route
     - -115.1
     - 703,418 um, no overflow after six extra iterations; hold -15.1 ps at FF; worst
       from a slot's ``lead`` (an SDFHx1 driving 16.6 fF at 214 ps slew) through the
       leaf check's lead into its ``sub`` and ``state``, and from a slot's page bits
       into the six-bit neighbour compare (21.9 fF at 283 ps slew)
   * - detailed route
     - -176.0
     - 0 violations in 1,895 s; hold -22.1 / -19.7 ps at SS / FF; 116 slew pins
   * - repair, round 1
     - -213.9
     - 5,956 cells to SLVT, 2,999 nets routed again, 0 router violations, 79 slew pins;
       not kept

The stage was stopped in its second round, since its first had moved away from the
detailed route's figure; no final database, views or sign-off exist for run 82.

Run 84 (``mtt_walker``, 6 threads, beside run 82) tried a variant of 144b293 in a
worktree, not committed: the leaf check's result held a cycle in the slot ring, so that
the leaf check reads the stored lead again (the lead path of run 82), and the six-bit
neighbour compare registered, with a page that has just had its guest entry, or whose
earlier neighbour has, held for that cycle. Bench 12 of 12 (0.9904), ``bench-ports`` 5 of
5 (2, 3, 3, 3 in both sharing runs). Placement -0.1 ps (59,385 cells, 45.1%), clock tree
-15.9 ps, global route -197.0 ps with 722,858 um (worst from the response ports'
``held_context`` into slot pages and pending bits, on nets of 15 to 17 fF driven by x1
cells), detailed route -250.3 ps with 530 slew pins. It was stopped in its repair stage.

Across runs 78 to 84 the global route reads move by tens of picoseconds for small
changes, and the worst nets are x1 drivers carrying 15 to 22 fF between slots, whose
fields the placer spreads by bit over most of the core (run 80: each slot's 69 flops over
x 42 to 111 um and y 10 to 150 um). Run 74, whose join stage read three slots through the
walk contexts, read -73.6 ps at global route. None of the forms of this pass brings the
walker near the clock after routing.

Mutants and coverage on the sources at 144b293 (``signoff run signoff/mtt_walker.toml
--only mutants,coverage -j 3``, not a sign-off): both pass, mutants 86.7% of all and 90%
of control, coverage 99.5% of lines and 99.4% of branches. Survivors 12, 28 and 29 carry
the descriptions of the review's equivalent mutants M10, M15 and M13. Survivors 20 and
111 turn off the join; with each applied by hand, ``make bench-ports`` fails
``host_share`` and ``host_share_late`` (2, 4, 4, 4), and signoff's bench cannot count the
walker's lookups. Survivor 93 is equivalent (pending implies lead 0 for a host page).
They are M17 to M19 of the design review.

A scratch copy of run 82's repair stage (not a numbered run, no database kept) allowed the
sizes of the scan flops (``SDFH`` x2 to x4, taken out of the walker's don't-use list for
this copy only), so that the setup repair could size up the slot flops that drive long
nets. Its first round read -174.8 / +93.8 ps, hold +1.0 / +3.3 ps, 54 slew pins, 0 router
violations, against -213.9 ps for run 82's round and -176.0 ps before the stage, and was
not kept by the stage's rule. It was stopped after that round. The flops' sizes recover
the round's loss, not the detailed route's miss.

What was not run
----------------

- No walker layout of this pass reached its final stage, so no walker views, GDS or
  sign-off exist at 2ecf7c1, 1d6c1ed or 144b293. ``build`` keeps run 74's final
  database and views beside run 82's routed one; neither matches the RTL.
- The top was not rebuilt, and no top sign-off, flat timing or other own check ran.
- No congestion map was written or read; the spread of the slot flops was read from run
  80's placement only.
- The ECO stages did not run.
