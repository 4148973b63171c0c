Closure pass, third pass
========================

This pass rebuilt the bank and the walker from synthesis and the top from its sources, on the
build folder of a new checkout (thread counts: bank 4, walker 6, top 8). Its commits are
30b33ca (ECO stage cases), b68ec4a (walker register read data) and d87f5e0 (top detailed
route's marker classes). The bank ran with the flow of commit 9ae7e96 and the RTL of 32b20a9,
the walker with the RTL of b68ec4a.

Bank
----

The bank was rebuilt from synthesis with the flow of commit 9ae7e96, whose repair stage sizes
up a buffer that drives a net over the slew limit on extracted parasitics. Synthesis to the
routed database repeated the second pass exactly (routed setup -1.2 ps, hold +4.3 ps at FF,
41 slew pins), as expected at the pinned four threads.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - routed
     - after repair (1 round)
   * - setup at SS
     - -1.2 ps
     - +15.5 ps
   * - hold at FF
     - +4.3 ps
     - +5.5 ps
   * - slew violations
     - 41
     - 0

The first round swapped 76 cells to SLVT (14.4%), sized up three buffers on the routed slew
report (the scan enable's ``fanout3007`` among them) and rerouted 16 nets, after which every
figure was met and the stage stopped. Cells 19,737, utilization 49.3%.

The first whole run failed only on the pending row for ``electrical``, which now passes::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row mtt_bank:electrical: remove the row

With the row removed, the second whole run (``signoff run signoff/mtt_bank.toml -j 4
--record``) gave::

   SIGNOFF PASS mtt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +12.1 ps and hold +5.5 ps, 20,386 timed endpoints and 23.98 mW. Scan shift, four-state
(RTL and routed netlist, 400 cycles) pass on this bank (``make check-scan_shift
SCAN_SHIFT_LEVELS=mtt_bank``, ``make check-four_state FOUR_STATE_LEVELS=mtt_bank``).

Walker
------

The rebuilt walker of the second pass showed its worst class at global route from
``u_regs.state`` into the register read data, -120.7 ps (TNS -24.5 ns)::

     2    3.5   55.7   79.0  482.4 ^ u_regs.state[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    32   45.3  284.9  136.6  968.6 ^ fanout15308/Y (BUFx2_ASAP7_75t_L)
                            1364.7   data arrival time
                            -120.7   slack (VIOLATED)

Synthesis had folded the access state's decode into the 32-bit read multiplexer, so the
state's select reached every data bit through a 32-load buffer and eight more levels of
logic. The read data is now decoded from the address alone and kept as a net, and the state
selects it only at the register's input (commit b68ec4a). The new module was proven
sequentially equivalent to the old one with Yosys (``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct -seq 5``, 2,750 equivalence cells proven), the bench passes 12 of 12 and the
ECO revision's bench 14 of 14. The walker was rebuilt from synthesis with it, and the run
of the second pass's RTL was stopped in detailed routing.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction from routing on)
     - second pass
     - this pass
   * - clock tree: setup at SS
     - -26.1 ps
     - -13.4 ps
   * - global route: setup at SS (TNS)
     - -120.7 ps (-24.5 ns)
     - -43.7 ps (-6.6 ns)
   * - global route: hold at FF
     - -21.6 ps
     - -17.4 ps
   * - routed: setup at SS / hold at FF
     - -109.2 / -26.7 ps
     - -41.7 / -27.1 ps
   * - routed: slew violations
     - 37
     - 40
   * - after repair (3 rounds): setup / hold
     - not finished
     - -25.3 / +0.6 ps
   * - after repair: slew violations
     - \-
     - 6

Detailed route: 0 violations in 1,475 s. The repair stage ran three rounds, each kept
(setup -36.2, -27.7, -25.3 ps; hold at FF -9.4, -3.4, +0.6 ps). It swapped 2,751 cells to
SLVT (13.6%), resized 2,783, added 904 and rerouted 1,966 nets in 3,460 s. Cells 61,594,
utilization 48.1%.

The worst setup paths after repair are three classes, none of them the register read data:

- The descriptor cache SRAM's read data into ``u_front.stage_cached`` (-25.3 ps). The SRAM
  is clocked 38 ps after the capturing register, and its clock-to-output is 240 ps ahead of
  about twelve levels of hit compare.
- The input ``grsp_e_tag`` into ``u_response.u_guest_port.held_context`` (-18.5 ps), on the
  port budget.
- The input ``fill_id`` into leaf clock gate enables (-16.2 ps), the class that the bank
  closed by loading its fill register on every valid.

Six scan enable pins of ``u_front.fill_q_data`` remain over the slew limit by up to 2.6 ps
on the flow's extraction. The repair stage's slew step sized up one buffer in the first round
and none in the later two. Why that net's driver was not taken has not been looked into.

The whole run (``signoff run signoff/mtt_walker.toml -j 6 --record``) gave::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst u_front.fill_q_data[123]$_DFFE_PP_/SE 0.3226 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.025336 ns (at least 0), u_front.u_desc_cache.u_macro/rd_out[23]
         to u_front.stage_cached$_DFFE_PP_/D; 46 of 20046 endpoints miss, by 0.4273 ns in all
   SIGNOFF FAIL mtt_walker (not signed off): 26 passed; failed: electrical; open: slack

Hold passes at every corner, at +0.6 ps at FF, which leaves less than the 4 to 6 ps that flat
timing can read worse inside a block.

Top trial on early walker views
-------------------------------

While the walker was routed, the top was taken through its flow in a scratch folder, with the
bank's final views and the walker's views written from an earlier database of its own
(``VIEW_SOURCE``), to find the top's problems an hour ahead of the real run. Neither trial is
a result of this pass.

- Walker views from the clock tree stage: the top's global route stopped with GRT-0116, 18
  overflow units (M4 6, M6 12), all in the gcell column at the walker's west edge (x 102.6 to
  103.17 um, y 98 to 120 um), where 178 of the walker's M6 pins stand within 26 um. The
  clock tree stage's setup read -40.8 ps, ``u_walker/reg_ack`` into an early-clocked clock
  gate of the top, with the tree stage's clock-to-output (604 ps).
- Walker views from its routed database before repair: the global route had no overflow,
  setup +4.8 ps at SS and hold +9.8 ps at FF. The single core reset register's -134.1 ps
  class of the closure pass is gone with the reset copies. Detailed routing was at 15
  violations after 22 passes when it was stopped for the real run. Its 20th-pass report holds
  14 markers, all on M5 and V5 at the walker's north edge (y 203.03 um): 12 of them
  ``Rect Only``, where a top wire meets a north pin whose abstract joins the pin (0.024 um
  wide) and the walker's own via landing beside it (0.12 um) into an L-shaped pin, plus one
  metal spacing and one cut short against the walker.

Top
---

The top was rebuilt from synthesis with the final views of this pass's bank and walker.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction from routing on)
     - clock tree
     - global route
     - routed
     - after repair
   * - setup at SS
     - +0.6 ps
     - +0.6 ps
     - -50.1 ps
     - +15.2 ps
   * - hold at FF
     - +9.3 ps
     - +10.0 ps
     - -2.5 ps
     - -2.5 ps
   * - slew violations
     - \-
     - \-
     - 34
     - 33

Clock tree: target 509 ps, register skew 24.0 ps at SS. Global route: no overflow. Detailed
route: 1,542 s at the 45-pass cap, with 16 markers left, all ``Rect Only`` on M5 at eight of
the walker's north pins (y 203.03 um), the class that the trial route showed. The stage's
classifier (commit d87f5e0) lists them in ``7_2_route_abstract.txt`` as markers against the
walker's abstract, for the sign-off DRC of the merged GDS to judge.

The repair stage's SLVT swaps alone (72 cells, 11.9%) took setup from -50.1 to +15.2 ps and
were kept. Its full round, with the design and timing repair and an incremental route, reached
setup +14.3 ps, hold +5.3 ps at FF and no slew violations, but was not kept: the stage counts
every marker of its route, and the round's route left the same 16 ``Rect Only`` markers at
the walker's pins. So the stage ended with the swaps only, and the top's final database has
hold -2.5 ps at FF (``side_rst_n_q[0]`` into ``guest_held_q[0]``) and 33 slew pins, worst
0.385 ns. The repair stage now sorts its markers with the detailed route stage's classifier
(``flow/scripts/route_markers.tcl``, committed at the end of this pass, not yet run), which
on this top's routed database gives the same 16 against the abstract and 0 others.

The whole run (``signoff run signoff/mtt.toml -j 8 --record``) gave, among 24 passing checks
(slack at setup, ir, equiv, crossings, mutants and bench among them)::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 33 pins over; worst _08292_/Y 0.3852 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed
         fail hold/func/FF: -0.002451 ns (at least 0), side_rst_n_q[0]$_DFF_P_/QN to guest_held_q[0]$_SDFF_PN0_/SI
   FAIL  routing      5 of 6 items passed
         fail rules/Rect_Only/M5: 16 in routing/violations.txt: fill_data[110] at 179.196 203.051 um, ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: fill_data[156] to fill_data[157]
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row mtt:drc: remove the row
   SIGNOFF FAIL mtt (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, electrical, levels

The deck ran on 154 of the die's 768 windows (the command's own draw) and found nothing
judged there, so the ``drc`` row is removed. The ``levels`` check stays open, since the walker
does not pass, and it also reads the bank's passing run as changed since by commit 11e6947.

The 16 ``Rect Only`` markers are real to sign-off, so the detailed route stage's classifier
only lets the flow reach the run that judges them. The short between ``fill_data[156]`` and
``fill_data[157]`` is new. The walker's own trace passes, and the two nets meet the walker at
adjacent north pins, but where they touch was not determined in this pass.

Own checks
----------

``make own-checks`` on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state
     - pass on the RTL and routed netlist of the bank, the walker and the top (the top: 735
       cycles, 5 AXI reads, 6 ring replies); the closure pass's unknown ``m_axi_arvalid`` is gone
   * - scan shift, idle power, SLVT share, floorplan targets
     - pass
   * - IR split
     - pass: top 1.182%, bank 0.682%, walker 0.496%; 1.865% through a bank and 1.678% through the walker, against 3.0% (run after the whole run)
   * - flat timing
     - fail, see below

Flat timing, against the closure pass's first route:

.. list-table::
   :header-rows: 1

   * - slow/func
     - first route
     - this pass
   * - setup (failing endpoints)
     - -86.7 ps (634)
     - -73.7 ps (121)
   * - hold at FF, func (failing)
     - -20.4 ps (189)
     - -2.5 ps (1)
   * - register skew at SS
     - 136.2 ps
     - 75.2 ps
   * - registers outside 450 to 550 ps
     - 511
     - 0

The clock part passes. The setup miss runs from bank 0's response FIFO ``valid_q`` through
the top's response path into the walker's guest port (``held_entry_page``,
``held_entry_valid``), which is the walker's ``grsp_e_tag`` input class seen flat. Shift mode
misses hold by 42.7 ps at SS (110 endpoints), and its setup figures (-4,272.7 ps) are of the
same kind as the first route's (-4,094.7 ps), which has not been looked into.

CI
--

``.ci/run`` in a clean clone of commit d87f5e0 with an empty ``HOME``: 7 steps passed, 0
failed, in 540 s.

Not done in this pass
---------------------

- The walker's fill register change and the repair stage's marker sorting (commit 11e6947)
  have not been built.
- The top's Rect Only markers, its LVS short, and the flat setup and shift-mode hold misses
  are not addressed.
- The ECO stage has not run on a routed database, since no netlist freeze is declared.
