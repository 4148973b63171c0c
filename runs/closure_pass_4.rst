Closure pass, fourth pass
=========================

This pass rebuilt the bank from detailed routing, the walker from synthesis and the top from
its sources, on the build folder of the third pass (thread counts: bank 4, walker 6, top 8).
Its changes:

- 1c07854: the repair stage finds the pins of its slew report whose names hold bus bits. The
  report prints them unescaped and the database keeps the escapes, so in the third pass every
  round logged "0 buffers sized" for the walker's six scan enable pins of
  ``u_front.fill_q_data`` (0.3226 ns, behind one BUFx2 fanout buffer of 29 loads).
- 3ed2ae0: the walker's response port loads its held fields whenever the port is ready, so a
  bank's response valid reaches the two held bits only (flat timing setup -73.7 ps on that
  path in the third pass). Bench 12 of 12, ECO bench 14 of 14 with the ECO 2 patch's context
  lines updated. ``flow/scripts/abstract_pins.py`` joins an obstruction to a pin only when it
  stays on the pin's track (``make check-abstract-pins-cases``, in CI, fails on the former
  script). The same commit put a V5 obstruction over every M5 pin in the partitions' detailed
  route, which e3afbb1 took out again (see below).
- 345d89f: the clock tree stage gives an SRAM whose clock pin shares its leaf buffer a BUFx12
  of its own, where the level asks for it (walker yes, bank no).
- 9212cf2: the flat timing check's shift sessions do not time paths to the D pins of scan
  registers nor the setup of ``scan_en`` (see Own checks).

Pin access at the walker's north edge
-------------------------------------

Cause of the top's LVS short (third pass). The routed walker reaches pin ``fill_data[157]``
from the next track east of pin ``fill_data[156]`` (an M5 wire at x 86.700 um, then V5, an M6
jog and a V5 onto the pin). The abstract writer grows every shape by one spacing, so that
wire's shape overlapped pin ``fill_data[156]``, and ``abstract_pins.py`` joined it to that
pin as if it were the pin's own stub. The top's router then connected ``fill_data[156]`` to
metal of ``fill_data[157]``. Run on an abstract written from the third pass's walker, the
former script joined 669 shapes to 668 pins, the new one 660 to 660; the nine it leaves as
obstructions are that shape and the eight via landings of the pins with Rect Only markers.

Cause of the Rect Only markers. 19 of the walker's 398 north pins were reached in that way,
by a V5 onto the pin whose M5 landing (0.12 um) is wider than the pin (0.024 um). All 19
stand on the track of an M5 strap pair of the walker's grid (offset 0.3 um, pitch 5.4 um,
two 0.12 um straps 0.072 um apart), 32 pins lie within 60 nm of a pair, and the straps end
at y 174.98 um, 0.05 um below the pins.

Trial: the third pass's global route database of the walker routed again (4 threads, scratch
folder) with a V5 obstruction over every M5 pin. The router then reached the 19 pins on
their own tracks and stopped at 32 markers after 20 passes, all on M5 at y 174.98 to 175.0
um against VDD (14 metal spacing, 4 shorts, 7 end-of-line keep-out, 7 end-of-line spacing),
one pair at each of those pins. The obstruction was taken out (e3afbb1). The walker's build
of this pass had started its detailed route with it and was restarted without it.

The fix is in the floorplan: the pin rows of the horizontal edges keep off the M5 strap
pairs, with 0.1 um on either side, as the vertical edges keep off the M6 straps. It is run in
a scratch build (below) and is not committed in this pass's build.

Bank
----

The bank was rebuilt from detailed routing with the scripts of commit 345d89f, whose detailed
route step puts a V5 obstruction over each M5 pin (the bank has none: "0 V5 obstructions
over M5 pins" in its log), and repeated the third pass exactly: routed setup -1.2 ps, one repair round to +15.5 ps, hold
+5.5 ps at FF, 0 slew pins, 76 SLVT swaps (14.4%). The whole run (``signoff run
signoff/mtt_bank.toml -j 4 --record``)::

   SIGNOFF PASS mtt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +12.1 ps, hold +5.5 ps and 23.98 mW, as before.

Walker
------

The walker was rebuilt from synthesis with commits 1c07854, 3ed2ae0 and 345d89f.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction from routing on)
     - third pass
     - this pass
   * - clock tree: setup at SS, register skew
     - -13.4 ps, 47.9 ps
     - -26.4 ps, 59.4 ps
   * - clock tree: SRAM insertion at SS
     - 330.9 ps
     - 300.1 ps (tapped)
   * - global route: setup at SS / hold at FF
     - -43.7 / -17.4 ps
     - -52.0 / -15.6 ps
   * - routed: setup / hold / slew pins
     - -41.7 / -27.1 ps / 40
     - -51.0 / -22.8 ps / 61
   * - after repair: setup / hold / slew pins
     - -25.3 / +0.6 ps / 6
     - -51.0 / -22.8 ps / 61 (no round kept)

The SRAM tap took the descriptor SRAM's insertion from 330.9 to 300.1 ps at the clock tree
stage. On the routed walker (OpenSTA on the repair stage's database and extraction, at SS)
the SRAM's read data into ``u_front.stage_cached`` meets setup at +1.2 ps (-25.3 ps in the
third pass), and the SRAM's inputs keep +102.3 ps of setup and +56.4 ps of hold. The worst class from the clock tree stage on is now the input ``wr_valid`` into
``u_front.in_load_q`` and the leaf gates of the input register (-52.0 ps at global route):
the path runs nine cells from the port through the count and pointer update, and the port
budget's reference register (``u_merge.u_records.entry[1092]``) is clocked at 388 ps while
``in_load_q`` is clocked at 320 ps::

     5    5.3   22.3   29.8  387.5 ^ _93258__split1068/GCLK (ICGx4_ASAP7_75t_L)
                22.4    0.7  388.2 ^ u_merge.u_records.entry[1092]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      591.0  979.2 v input external delay
                            1228.9   data arrival time
                             -52.0   slack (VIOLATED)

Detailed route: 0 violations in 1,623 s. The repair stage's first round swapped 2,842 cells
to SLVT, sized up two buffers on the routed slew report (the bus-bit names are found now),
and reached setup -40.6 ps, hold +0.5 ps at FF and no slew pins; but its incremental
detailed route stayed at 77 violations for over 40 passes (47 shorts, mostly on M2, spread
over the walker), after a first attempt that stopped on a pin without an access point
(DRT-1231 at ``u_merge.u_records.entry[606]/D``, whose net was unrouted and routed again).
The round was not kept, which ends the stage, so the walker keeps its routed figures with the
SLVT swaps (12.3%): setup -51.0 ps, hold -22.8 ps at FF, 61 slew pins, 60,422 cells, 47.8%
utilization. Why the incremental route stuck has not been found. The walker had no whole run
in this pass; its flow figures above fail slack and electrical.

Scratch walker build
--------------------

A walker build in a scratch folder (``PARTITION_BUILD``) from a separate checkout of
e3afbb1 with two changes that are not committed in this pass:

- the floorplan's pin rows on the horizontal edges keep off the M5 strap pairs (north edge
  free tracks 1,252 to 1,131 in the fill row; no north pin within 120 nm of a pair, against
  32 within 60 nm before);
- ``in_load_q`` and ``wr_ready_q`` are formed for both outcomes of the cycle's push from
  registers, and the push selects one last, so ``wr_valid`` meets one multiplexer before
  them. Proven equivalent to the front end of e3afbb1 with Yosys (``equiv_make``,
  ``equiv_simple -seq 5``, ``equiv_induct -seq 5``: 2,347 equivalence cells proven, 0
  unproven; the SRAM macro as a black box). A variant with one condition changed left 3
  cells unproven. Bench 12 of 12, ECO bench 14 of 14.

Its figures are below as far as it got in this session.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction from routing on)
     - walker of this pass
     - scratch walker
   * - clock tree: setup at SS, register skew
     - -26.4 ps, 59.4 ps
     - -4.9 ps, 70.7 ps
   * - global route: setup at SS / hold at FF
     - -52.0 / -15.6 ps
     - -57.7 / -14.4 ps
   * - routed: setup / hold at FF / slew pins
     - -51.0 / -22.8 ps / 61
     - -73.9 / -11.3 ps / 33
   * - repair round 1: setup / hold at FF / slew pins, router markers
     - -40.6 / +0.5 ps / 0, 77 (not kept)
     - -24.9 / +3.5 ps / 0, 0 (kept)
   * - repair round 2
     - \-
     - -29.7 / +2.0 ps / 0, 190 (not kept)
   * - final stage: setup at SS / hold at SS / hold at FF
     - -51.0 / +1.2 / -22.8 ps
     - -14.7 / -2.5 / +3.5 ps

The scratch walker's worst class at global route moved to ``u_issue.pick_bank`` into the
slots' ``pending`` registers (-57.7 ps). Detailed route: 0 violations in 1,518 s, and none
of its 398 north pins has a V5 onto the pin. Its repair stage took 3,001 s. Both rounds
that were not kept, here and in the walker of this pass, had their first detailed route
attempt stop on a pin without an access point (DRT-1231, at
``u_merge.u_records.entry[606]/D`` and at ``u_regs.base_table[248]/SI``); the stage then
unroutes that net and routes again, and the second attempt stayed at 77 and 190 markers. The
one round without that stop routed clean. In the walker of this pass most marker pairs are a
net of a cell that the round added against a net that kept its wires (for example
``net15075`` against ``_37481_``). This is a reading of two rounds, not a tested cause. The
scratch walker had no whole run, and its database is not a result of this pass.

Top
---

The top was rebuilt from synthesis with the bank above and the walker of this pass (its
views written with the on-track rule of commit 3ed2ae0).

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction from routing on)
     - third pass
     - this pass
   * - global route: setup at SS / hold at FF, overflow
     - +0.6 / +10.0 ps, 0
     - +10.0 / +10.0 ps, 0
   * - detailed route: markers
     - 16 (Rect Only at the walker's north pins)
     - 0 (45 passes, 1,275 s)
   * - routed: setup / hold at FF / slew pins
     - -50.1 / -2.5 ps / 34
     - -35.0 / -5.7 ps / 28
   * - after repair: setup / hold at FF / slew pins
     - +15.2 / -2.5 ps / 33 (swaps only)
     - +1.7 / +5.0 ps / 0 (one round kept)

The detailed route left 26 markers at its 15th pass (four at the walker's west M6 pins, the
rest at the top's own west pins against the supply) and none at its 45th. The repair stage's
round swapped 14 cells to SLVT (11.4%) and rerouted 204 nets with no router markers, and the
stage stopped with every figure met. Cells 15,259, SLVT 11.4%.

The whole run (``signoff run signoff/mtt.toml -j 8 --record``)::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row mtt:electrical: remove the row
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.019494 ns (at least 0), m_axi_arready to _10770__split35/ENA;
         6 of 5889 endpoints miss, by 0.08947 ns in all
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row mtt:routing: remove the row
   OPEN  lvs          6 of 7 items passed
         fail shorts: 1 shorts: guest_addr[10] to guest_addr[5]
   PASS  drc          3 of 3 items passed
   OPEN  levels       1 of 2 items passed
         fail mtt_walker: no run of its own has judged this GDS
   SIGNOFF FAIL mtt (not signed off): 24 passed; failed: routing, electrical; open: lvs, slack, levels

Routing and electrical pass (their rows are removed), hold passes at every corner (+5.2 ps at
FF), IR 1.069%. The third pass's short ``fill_data[156]`` to ``fill_data[157]`` is gone. The
new short has the cause given in commit a0cd146: in the walker, ``glk_w_addr[5]`` runs on the
M6 track of pin ``glk_w_addr[10]`` from 2.396 um, 0.064 um past the end of that pin's own
wire (0.144 to 2.332 um); the abstract writer merged both grown wires into one shape 0.144 to
19.523 um long, and the on-track rule joined all of it to ``glk_w_addr[10]``. The views stage
now writes each pin net's wires and only their stretch joins the pin (not built).

The setup miss is the AXI port's ``m_axi_arready`` input into six leaf clock gate enables of
the AXI port: the port's budget (500 ps after the reference register, clocked at 540.7 ps)
leaves 168 ps to the gates, which are clocked at 380 ps, and the path has a hold buffer at
the port (``hold7212``, 32 ps) ahead of OR2 and AND2. The flow's extraction read it at +1.7
ps. The whole run of the walker followed (below), so ``levels`` was judged before it.

Walker whole run
----------------

``signoff run signoff/mtt_walker.toml -j 4 --record``::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 61 pins over; worst fanout10592/A 0.345 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.040972 ns (at least 0), wr_valid to _93214__split515/ENA;
         43 of 20065 endpoints miss, by 0.7858 ns in all
         fail hold/func/FF: -0.022784 ns (at least 0), u_front.fill_q_data[26]$_DFFE_PP_/QN to
         u_front.dmiss_addr[11]$_DFFE_PP_/SI; 129 of 20065 endpoints miss, by 0.6735 ns in all
   SIGNOFF OPEN mtt_walker (not signed off): 26 passed; open: slack, electrical

Hold at SS -6.1 ps (``grsp_w_tag[1]`` into the guest port's held lane) and at TT -11.3 ps.
The run read the working tree's RTL, which changed to commit bea7e5d's input register after
its ``equiv`` check had passed and while its later RTL checks ran; that change is proven
equivalent (above).

Own checks
----------

``make own-checks`` on this build: floorplan targets, four-state (RTL and routed netlists of
all three levels, 735 cycles at the top), idle power, scan shift and SLVT share pass. IR split
failed first because the walker's whole run had emptied its folder, and passed when run again
after it (top 1.069%, bank 0.682%, walker 0.546%; 1.752% through a bank and 1.615% through
the walker, against 3.0%). Flat timing fails:

- setup -33.6 ps at SS (91 endpoints, all across a boundary), bank 0's response FIFO
  ``valid_q`` into the walker's host port ``held_context`` (-73.7 ps in the third pass, into
  the held entries' enables). The valid still reaches the held fields through the top's
  response arbiter, which selects the response's tag and data by it.
- hold -13.8 ps in shift mode at SS, ``scan_in[25]`` into the ring station's first chain
  register. The shift sessions take the ring_clk port reference from the registers that have
  a clock edge with ``scan_en`` held at 1, the ungated ``ring_out_valid``, where the
  functional sessions take a gated ``ring_out_data`` register. Taking the reference with
  ``scan_en`` free was tried and stops the SDC's helper (the chosen register has no edge once
  the case is set again), and was not kept. Sign-off's own shift mode does not time this path,
  because the register is gated.
- hold -22.3 ps at FF inside the walker (``u_front.fill_q_data[26]`` into
  ``u_front.dmiss_addr[11]``), the walker's unrepaired hold.

The skew part passes.

The two changes to the shift sessions (9212cf2) were run first on the third pass's routed
inputs, slow/shift session only: setup went from -4,272.7 ps (``scan_en`` into the ring_clk
chain's scan enables, under the clock crossing's 909 ps bound) to +870.0 ps, and hold from
-42.7 ps (110 endpoints, ``ring_in_valid`` and ``ring_in_data`` into ``ring_out_data``) to
-37.0 ps (1 endpoint, ``scan_in[25]``). A case analysis of 1 on the SE pins of the 28,140 scan
registers was tried first and left both figures as they were.

Not run
-------

No netlist freeze, so no ECO stage run. No clean-checkout ``make signoff``.
