Closure pass, sixth pass
========================

This pass rebuilt the bank from its grid stage and the walker from synthesis (thread counts:
bank 4, walker 6, top 8), with the fifth pass's two unbuilt commits (5f7f924, the walker's
input entries load on ``in_load_q`` alone; 9ef05e1, the SRAM macro grid has no halo), and
made three flow changes on the way:

- 3d02316: timing views with setup and hold constraints indexed by the input transition
  (see Timing views).
- 96c28d2: the clock tree stage removes delay chains left by its setup repair (see Walker).
- dbecd2c: the repair stage routes again the nets whose wires end on a pin at a gcell line,
  which is what stopped its detailed routes with DRT-1231 (see Repair stage).

The walker was started three times: its first build was stopped in detailed routing when
the global route showed the delay chain, and its second in the repair stage when the first
round stopped on DRT-1231 (the change was then proven in scratch runs). The bank's tree
stage ran again after 96c28d2 with the same database (no chain), and its repair stage after
dbecd2c.

Timing views
------------

``write_timing_model`` gives each input a scalar setup and hold constraint at the session's
input transition, and the views were written at an ideal edge. Flat timing's worst path in
the fifth pass (-31.8 ps) shows what that hides: the top's ``_06920_`` (AO21x2) drove
``u_walker/grsp_w_data[148]`` through 32.6 fF at 274 ps, 326.6 ps at the pin, and the walker's
first buffer there took 83.1 ps instead of about 25 ps. On the fifth pass's top netlist and
SPEF (OpenSTA at SS with a bare clock) half of the partitions' 2,867 input pins saw an edge
slower than 94 ps, and 587 one slower than 200 ps.

Since 3d02316 each view session writes the model at input transitions of 5, 40, 120, 240
and 480 ps, and ``flow/scripts/view_slews.py`` merges the scalars into one-dimensional tables
indexed by the data pin's transition. The walker's slow view takes 83 s with five models.
OpenSTA with the top's SDC on the fifth pass's top netlist, old against new views:

.. list-table::
   :header-rows: 1

   * - views
     - setup at ``grsp_w_data[148]`` (library setup time)
     - top setup WNS
     - failing endpoints
   * - ideal edge (fifth pass)
     - 159.9 ps (slack +106.2 ps, simple clock)
     - +9.4 ps
     - 0
   * - indexed by transition
     - 97.9 ps (slack +44.2 ps, simple clock)
     - -49.4 ps
     - 26

The 62 ps at that pin match flat timing's. The top now sees these paths and repairs them.
``check-view-slews-cases`` (in CI) merges a two-pin case and sees three bad inputs refused.

Repair stage
------------

The fifth pass's walker gave up its second round after three stops on DRT-1231 at scan pins
of ``u_regs``. Each failing pin is an SDFHx1 pin with an M2 bar that its net's kept wire
meets only through a 3 nm M2 stub ending exactly on a gcell line (570 DBU), with every access
point of the pin across that line: ``base_table[1212]/SE`` at x 64,980, ``base_table[348]/SI``
at 57,000, ``nent[16]/SE`` at 29,070. A repair worker whose box starts at that line keeps only
the access points inside its box, finds none and stops; which pin depends on where the
violations are. The full route leaves such stubs (37 pins on 36 nets in the fifth pass's
routed walker), and each later route adds some. Stored pin access is not the cause: the
router computes it again in every session.

Since dbecd2c each round finds these nets after the incremental global route and routes
them again from their guides. Scratch runs of the stage at 4 threads on the fifth pass's
routed walker:

.. list-table::
   :header-rows: 1

   * - run
     - stub nets routed again
     - router
     - setup (ps)
   * - one round from the round-1 database, without the change
     - \-
     - DRT-1231 at ``base_table[146]/SI``
     - \-
   * - the same round with the change
     - 37
     - 0 violations, kept
     - -10.1 to -3.1
   * - the whole stage with the change
     - 36 / 19 / 14
     - 0 violations in each round, all kept
     - -71.0, -13.2, -9.3, -2.3

In this pass's builds no round stopped: the walker kept three rounds and the bank one.

Bank
----

Rebuilt from the grid stage (the macro grid without halo). Clock tree -1.0 ps, global route
+0.9 ps; detailed route 0 violations in 1,533 s; one repair round kept (11 stub nets routed
again; setup +9.3 ps, hold +27.7 / +7.2 ps, no slew pins). Whole run (``-j 4``):
**SIGNOFF PASS**, 28 checks, setup +10.2 ps, hold +7.2 ps, as in the earlier passes.

Walker
------

The first build's global route read setup -59.7 ps, worst between two flops of one leaf gate
(``u_response.u_guest_port.held_context[36]`` into ``held_context[52]``'s SI pin) through 37
BUFx2 in series within 4 um, about 0.8 ns. The tree stage's setup repair had put that load
behind one more buffer each time it rebuffered the driver's net (312 ``rebuffer`` cells
after the stage, 27 before). A search of the whole database for chains of four or more such
buffers found only this one. Since 96c28d2 the tree stage removes chains of four or more of
its setup repair's buffers that each drive one pin and lie within 10 um of the chain's driver
and load; in the next build it removed this chain, and the tree stage's setup went from
-44.6 to -2.5 ps.

Global route -57.6 ps (TNS -15.4 ns), worst ``held_context[45]`` into ``u_slots.g_slot[21].
page[6]`` through unsized cells (the walker does not repair at global route), as in the fifth
pass. Detailed route 0 violations in 1,575 s; the routed database read setup -59.7 ps, hold
-16.1 / -17.5 ps, 36 slew pins. The repair stage kept three rounds (2,977 s):

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - slew pins
   * - detailed route
     - -59.7
     - -16.1 / -17.5
     - 36
   * - round 1 (4,950 SLVT swaps, 1,411 nets)
     - -5.3
     - -3.0 / -1.6
     - 0
   * - round 2
     - -2.7
     - -3.2 / -1.7
     - 0
   * - round 3
     - -2.6
     - -3.2 / -1.7
     - 0

The setup paths left are the input ``glk_e_ready`` into three leaf clock gates (``_94007_``
and its splits): the guest east lookup queue's output register (``mtt_walker_out_queue``)
loads on ``~head_valid | out_ready``, the same class as ``wr_valid`` in the fifth pass. The
hold path left is the input ``grsp_e_tag[1]`` into ``u_response.u_guest_port.held_lane[3]``
at SS (-3.2 ps), which the hold repair did not take.

62,307 cells at the end (52,544 synthesized), 48.8% utilization, 14.9% SLVT. Whole run
(``-j 6``): SIGNOFF FAIL, 26 checks pass. ``ir`` failed only on its pending row: VSS 0.60%
(1.185% in the fifth pass) and VDD 0.48% against 1.0%, so the macro grid without halo
(9ef05e1) mended the row below the descriptor SRAM. The row is removed. ``slack`` is open:
setup passes (+5.8 ps at sign-off's extraction; the ``glk_e_ready`` paths the flow read at
-2.6 ps pass there), and hold misses by 4.6 ps at SS (0.6 ps at TT, 0.9 ps at FF) on one
endpoint, ``grsp_e_tag[1]`` into ``held_lane[3]``. Its data runs through the input buffer
alone (``input8719``, a BUFx3 in SLVT, 42 ps), and the capture register is clocked 40 ps after
the port budget's reference register (``u_regs.size_table[803]``), which the input's zero
minimum delay counts from. The walker was run whole again with the ``ir`` row removed
(run 38): SIGNOFF OPEN on ``slack`` only, 27 checks pass.

Top
---

Rebuilt from its sources with the partitions' new views. Clock tree and global route ran (global route
setup -6.7 ps, hold +16.8 / +10.0 ps, no overflow in the mouths). The detailed route stopped:
after 45 passes five markers were left, four against the walker's abstract (end-of-line
keep-outs on M5 at the walker's north pins, which the flow lists) and one M6 short between
``guest_rsp_data[30]`` and a repeater net (``net1819``, ``wire1846`` to ``wire1845`` along x
99.6 um) at (103.48, 105.02) to (103.79, 105.06) um, 0.47 um inside the walker's west edge.
The top's buffers at the walker's west pins are new in this pass: the views' slew tables
showed the slow edges there, and the fifth pass's top read -49.4 ps with the new views.

Two changes to the stage followed. 6c65b90 routes again in a new OpenROAD session the nets
that up to ten such markers name; that session stopped on DRT-1231 at
``u_axi_port.ar_line_q[0][5]``'s SE pin, the stub class of the repair stage. cf00f42 routes
those nets again too (11 of them). The second try routed to five markers again, the short now
between ``guest_rsp_data[30]`` and ``guest_rsp_data[49]`` at the same place, so the stage
stopped (FLW-0312) and the top has no routed database from this pass. The walker's pins for
those two bits lie at its west edge on M6 elsewhere (y 134.3 and 137.6 um in the walker), so
the short is between top wires running over the walker on M6. In the walker's abstract the
spot (walker x 0.47 to 0.78 um, y 77.18 to 77.22 um) is a pocket one track high between the
walker's own M6 shapes grown by a spacing (obstructions from y 76.24 to 77.02 um and from
77.38 to 81.38 um, which end between x 0.61 and 0.76 um), entered from the east; both nets
take that track into the pocket. A next step is to obstruct M6 along the walker's edges in
the abstract apart from the pins, so that the top cannot route into such pockets; not tried. No whole run of the top was made, and
the fifth pass's top (run 35) was built with the earlier views and partitions.

Own checks
----------

Not run in this pass: flat timing, the IR split, idle power and four-state on the netlists
need the routed top, which this pass did not reach. The sign-off runs' own figures stand in
for the partitions (IR, slack, gate-level simulation). ``check-view-slews-cases`` passes in
CI. CI in a clean clone of cf00f42 with an empty ``HOME``: 9 of 9 steps in 495 s.

Not done in this pass
---------------------

- The top's routed database, whole run and flat timing (the detailed route's short at the
  walker's west edge above).
- The walker's hold miss: the SLVT cells of hold paths left short could go back to their LVT
  or RVT twins while setup allows; not written.
- The walker's output queues (``mtt_walker_out_queue``) load their port register on
  ``~head_valid | out_ready``, so the ready inputs reach leaf clock gate enables. A version
  with two entries loaded on push alone and a registered head pointer was written and
  checked outside the build (bench 12 of 12, ECO bench 14 of 14, four-state on the RTL, a
  40-cycle bounded equivalence with the present module in Yosys and 400,000 random cycles of
  co-simulation; Yosys's clock gate step then finds no ready input in an enable's fan-in). It
  is not committed: sign-off passes setup on those paths (+5.8 ps), and the change puts a
  2:1 multiplexer after the entries on every output queue's data.
- ``make lint`` warns that ``in_count_next`` in ``mtt_walker_front`` is unused since
  5f7f924; lint is not a CI step, and sign-off's ``rtl`` check passes.
- flow/scripts/repair.tcl and flow/scripts/gcell_edge_nets.tcl hold the same procedure, so
  that the partitions' repair stages kept their stamps in this pass.
- No ECO ran: no netlist freeze is declared.
