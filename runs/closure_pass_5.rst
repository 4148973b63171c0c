Closure pass, fifth pass
========================

This pass rebuilt every level from main on the build folder of the fourth pass (thread
counts: bank 4, walker 6, top 8): the bank from the floorplan, the walker from synthesis and
the top from its sources, since common.tcl, the floorplan, grid, views, repair and clock
tree scripts and the walker RTL had changed since the fourth pass's build. Its changes:

- f42c193: the top's AXI port issues reads into a two-entry AR queue in place of the AR
  register, so ``m_axi_arready`` reaches only the D pins of the entries' valid and head
  flops, and no load enable or clock gate (the fourth pass's top missed setup by 19.5 ps from
  that input into the AR register's clock gates). Yosys on the port alone with the flow's
  clock gate step: ``m_axi_arready`` was in the fan-in of an ICG enable before (one hit) and
  is not after (none). Bench 12 of 12, ECO bench 14 of 14.
- e6b9837: flat timing's shift sessions read the SDC without shift mode's case on
  ``scan_en`` (see Own checks).
- 73a90f3 and 5f07032: the repair stage routes a round again in a new OpenROAD session after
  a stop on a pin without an access point (DRT-1231), and gives the round up after two such
  sessions (see Repair stage).
- 7e44ad7: the partitions' timing views carry the timing derates (see Timing views).

Repair stage
------------

In the fourth pass the walker's repair round reached setup -40.6 ps, hold +0.5 ps and no
slew pins, but its detailed route stopped in its third iteration on a pin without an access
point (DRT-1231, ``u_merge.u_records.entry[606]``'s D pin), and the second
``detailed_route`` in the same session then kept 77 shorts between new and kept nets through
50 iterations. The router keeps its own copy of the design from the first call. Since
73a90f3 that net loses its wires, the database is written, and the route runs again in a new
OpenROAD session, which also fills and saves the round; the stage then judges the round and
ends, because its own session has the round's cells but not its wires. Tried first on the
fourth pass's routed walker in a scratch folder, with the first route's stop forced in a
copy of the script: the new session routed the round's 1,291 nets to 0 violations, and the
round was kept (setup -51.0 to -40.5 ps, hold at FF -22.8 to +0.6 ps, 61 slew pins to 0).

In this pass's walker the first round routed in its own session (1,177 nets, 0 violations)
and was kept: setup -71.0 to -13.3 ps, hold -6.8 / -9.3 ps to +1.3 / +3.6 ps, 43 slew pins
to 0. The second round's SLVT swaps (149 cells) were kept, which took setup to -10.1 ps;
its route of 274 nets stopped on ``u_regs.base_table[1212]``'s SE pin, and each new session
stopped on another scan pin of ``u_regs`` (``base_table[348]``/SI, then ``nent[16]``/SE),
about 10 minutes each. A first build of this pass was stopped at the third such session, and
5f07032 gives a round up after two, so that the stage ends with the last kept state. The
stage took 61 minutes. Why the scan pins of ``u_regs`` lose their access points only in the
second round is not known.

Timing views
------------

OpenSTA's ``write_timing_model`` leaves the SDC's timing derates out of every arc. On the
fourth pass's routed walker the slow view gave ``hrsp_w_tag[5]`` a setup constraint of
-80.2 ps (fall). OpenSTA on the same database and parasitics, with the views' SDC, times the
path from that pin into ``u_response.u_host_port.held_context[12]`` with 190.6 ps of data,
24.4 ps of setup and 271.9 ps of capture clock: -56.8 ps with the derates, -80.3 ps without.
Flat timing, with the top's AO21x1 multiplexer driving that pin at an 86 ps edge, put the
walker's share at 210.4 ps, where the view assumes an ideal edge. The top's sign-off, which
reads the views, passed the bank-to-walker response paths that flat timing missed by 33.6 ps.

Since 7e44ad7 each view is measured again in its session, once with the derates and once
without (every data input at the clock's edge, outputs captured at the next edge, no clock
uncertainty), and ``flow/scripts/view_derates.py`` shifts the view's arcs by the difference:
constraints by their own check's derates, and clock-to-output tables by the late derate in
the slow view and the early one in the typical and fast views. On the fourth pass's walker
5,380 arcs were shifted; ``hrsp_w_tag[5]``'s setup is now -56.8 ps and ``hrsp_w_ready``'s
clock-to-output 27.2 ps later. The script fails when an arc of the view has no offset. A
port without any path still has a slack figure in OpenSTA (an unread walker input read
-920.4 ps), so the view decides which arcs exist: 1,516 of the walker's offsets named no
arc. A path search from each port instead of the slack figures ran for over 30 minutes
without finishing and was stopped.

Bank
----

Rebuilt from the floorplan (the M5 pair geometry moved to ``common.tcl`` and the horizontal
edges' strap keep-outs changed the stage's inputs, not its outcome for the bank, whose pins
lie on M6 at its west and east edges). Clock tree -3.9 ps, global route -3.9 ps; detailed
route 0 violations in 1,091 s; one repair round kept (setup -1.2 to +15.5 ps, 41 slew pins to
0, hold at FF +4.3 to +5.5 ps). The bank was built again from the repair stage after 5f07032
changed the script, with the same figures. Whole run (``-j 4``, after the derated views):
**SIGNOFF PASS**, 28 checks, setup +12.1 ps, hold +5.5 ps, as in the third and fourth passes.

Walker
------

Rebuilt from synthesis: 52,063 synthesized cells, 60,149 at the end (47.7% utilization,
15.7% SLVT). Clock tree setup -12.8 ps (skew 56.4 ps at SS); global route -49.9 ps (TNS
-11.4 ns), worst ``u_response.u_host_port.held_context`` into ``u_slots.g_slot[12].page``
through an SDFHx1 output at 132 ps of slew and an AO21x1 at 240 ps: the walker does not repair
at global route, and these cells were sized up in the repair stage. Detailed route 0
violations in 1,537 s. The routed database read setup -71.0 ps, hold -6.8 ps at SS and -9.3
ps at FF, 43 slew pins; after the repair stage (see above) -10.1 ps, +1.3 / +3.6 ps and none.
Whole run (``-j 6``): SIGNOFF FAIL, 25 checks pass (hold, drc, lvs, equivalence, gate-level
simulation among them).

- ``slack``, open: setup -10.0 ps at SS, 11 endpoints, the input ``wr_valid`` into the leaf
  clock gates of the input entries (``u_front.in_entry`` loads on ``wr_valid`` and
  ``in_load_q``). The entries could load on ``in_load_q`` alone, since an entry that
  ``in_load_q`` names is free, as the AXI port's AR queue now does; not made here, because
  the walker was already built and its whole run reads the working tree's RTL.
- ``ir``, new: VSS 1.185% (8.3 mV) against 1.0%, on the row at y 43.47 um from the west edge
  to x 20 um, just below the descriptor SRAM (placed at the west edge from y 45.648 um). The
  drop falls from 8.3 mV at the edge to 2.9 mV at x 18.9 um and 0.75 mV at 22 um, so that
  row segment is fed from its east end only; the repair stage's hold buffers for the west
  input pins (``hold13175`` and its neighbours) sit on it. The fourth pass read 0.546% with
  fewer cells there. VDD passes.
- ``electrical`` failed only on its pending row (0 slew pins now); the row is removed.

Top
---

Built from its sources with the new AXI port and the derated partition views. Global route
setup +3.4 ps, hold +12.0 / +9.0 ps, no overflow; detailed route 0 violations in 907 s; the
routed database read setup -36.6 ps, hold -12.6 ps at FF and 31 slew pins, and one repair
round (202 nets) was kept: +9.4 ps, +5.1 ps at FF, none. 15,478 cells, 8.0% SLVT.
Whole run (``-j 8``): SIGNOFF FAIL, 26 checks pass, drc (1,581 s), ir, hold and
electrical among them. Setup +9.4 ps and hold +5.4 ps: the fourth pass's ``m_axi_arready``
class is gone. ``slack`` and ``lvs`` failed only on their pending rows (the ``guest_addr``
short is gone with a0cd146's abstract pins), which are removed; ``levels`` is open on the
walker. Run again with the rows removed (run 35): SIGNOFF OPEN, 28 checks pass, open on
``levels`` only. Mutants 96.7% of 30 and 100% of 20; coverage 99.3% of lines and 99.2% of
branches.

Own checks
----------

Flat timing on the routed netlists of this pass (``make check-flat_timing``, four sessions):

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - failing
     - hold (ps)
     - failing
   * - slow/func
     - -31.8
     - 8
     - +18.8
     - 0
   * - slow/shift
     - +869.5
     - 0
     - +18.8
     - 0
   * - fast/func
     - +176.4
     - 0
     - +4.8
     - 0
   * - fast/shift
     - +889.8
     - 0
     - +4.8
     - 0

Skew 70.1 ps, insertion 479.9 to 550.0 ps at SS (limits 100 and 590 ps). The shift sessions
now read the SDC without shift mode's case on ``scan_en`` (e6b9837): with the case set while
the port budgets were measured, OpenSTA passed no edge through the clock gates, the
measure saw only ungated registers, and the ``ring_clk`` reference was another register
than the one sign-off's shift mode names. A slow/shift session on the fourth pass's netlists
with the change named sign-off's pins and read hold +11.1 ps (was -13.8 ps at
``scan_in[25]``). Lifting the case only inside the helper's measure stopped the SDC helper
("clk reaches every register inverted") and was dropped.

Setup fails on 8 endpoints (91 in the fourth pass): bank 2's response FIFO ``valid_q``
through the top's guest-west response arbiter into ``u_walker/u_response.u_guest_port.
held_entry_page[88]`` and ``[92]`` (-31.8 ps; bank share 282.1 ps, top 395.0 ps, walker
253.0 ps), bank 0 paths into the held fields at -3.0 to -0.3 ps, and one path inside the
walker (``u_regs.state`` into ``u_regs.reg_rdata[10]``, -5.7 ps). The top signs these paths
off through the views, which now carry the derates but assume an ideal edge at the pin.

Four-state (RTL and routed netlists), scan shift, SLVT share, floorplan targets, IR split and
idle power pass. The IR split read the top at 0.984%, through the bank 1.666% and through
the walker 2.169% against 3.0%; the walker's own 1.185% is over its share (sign-off's ir).

Not done in this pass
---------------------

- The walker's input entries load on ``in_load_q`` alone since 5f7f924, committed after the
  walker's whole run (which reads the working tree's RTL) and not built. With the flow's
  clock gate step on ``mtt_walker_front`` alone, ``wr_valid`` was in an ICG enable's
  fan-in before and is not after; bench 12 of 12, ECO bench 14 of 14, four-state on the RTL
  passes.
- The walker's IR miss: the power grid's macro grid took the SRAM's 2.16 um keep-out as its
  halo, and on the walker's grid stage the core grid's VSS straps west of the SRAM's east
  side ended at y 42.953 um, so the VSS rail at y 43.47 um had its first vias at x 21.85 um.
  Since the commit after this record the macro grid has no halo; the walker's grid stage run
  alone in a scratch folder then put VSS vias on that rail at x 0.25, 5.65, 11.05 and 16.45
  um, with both nets connected and the same 109 PDN-0110 warnings (M4 to M5 at the SRAM's
  east pin edge) as before. Not built further, and the drop not measured.
- Why the second repair round's route finds no access point at scan pins of ``u_regs`` in
  every new session was not looked into.
- A slew limit at partition input pins in the top's flow, with views written at that slew,
  was considered for flat timing's remaining setup and not made.
- No ECO ran: no netlist freeze is declared.
