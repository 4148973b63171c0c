Closure pass
============

This pass took the misses of the first full pass (bank fourth route, walker second route,
top first route) by class and fixed each at its cause, then rebuilt every level from
synthesis. Thread counts stayed at bank 4, walker 6 and top 8.

RTL changes from the reports
----------------------------

Each change below came from a routed report of the first full pass. The bench passes 12 of
12 on the changed RTL with the same figures (workload 0.9918 pages per cycle, hit latency 21
cycles, random hits 0.6881).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - miss
     - cause
     - change
   * - walker setup -63.2 ps, 620 endpoints into ``u_merge.current_vpage``
     - bit 0 of the merge's record queue read pointer selected a 68-bit x 24 read mux
       (about 300 loads, five buffer levels, 0.55 ns), then the record's page went through a
       36-bit incrementer
     - one-hot read pointer; ``current_vpage`` holds the request's latest page and loads the
       record's page with no increment
   * - walker output ``glk_w_valid`` -14.7 ps
     - the port valid was gated by the registered reset, whose buffer tree sat ahead of the
       output
     - each port valid (and ``reg_ack``, ``dmiss_valid``) is its own register, cleared with
       the reset register
   * - top setup -14.8 ps, ``u_walker/hlk_e_valid`` to ``u_walker/hlk_e_ready``
     - the walker's lookup ready came from the same cycle's arbitration
     - one-entry hold register per walker lookup port; the ready is its empty bit, a lookup
       its bank takes at once passes it by
   * - flat setup -86.7 ps, fill bus to bank 2 (598 ps of top share against 245)
     - the bus ran from the AXI port at the north edge to the south-west corner in one
       cycle
     - banks 2 and 3 take the fill bus from one more register
   * - four-state: ``m_axi_arvalid`` unknown from cycle 427 in the routed top
     - ``blocked_q`` in the AXI port, on the port's gated clock, loaded an unknown
       ``miss_slot`` while the gate was open and kept it once it closed; the netlist's
       AND-OR mux passes the unknown where the RTL's ``?:`` gives 0
     - ``blocked_q`` runs on the free clock and loads only with a miss

Base change for the write-protection ECO (review R4)
----------------------------------------------------

ECO 2 (write protection) was written as an RTL and test patch in ``eco/`` and counted
before any closure run. On the base of the first full pass it needed about 300 to 330
instances (the status path of every slot was rewritten). The base now has each host
response lane form the slot's whole status code (7 for a bus error, mapped to 5 at the
merge's page register), and the lanes select their entry one-hot. On that base ECO 2
counts 231 instances (186 cells, 45 flops) when its logic is synthesized on its own against
the base nets it taps; a synthesis of the whole patched walker recomputes logic behind the
taps and gives no usable count. ECO 1 counts about 75 cells, 12 flops and a clock gate.
``make eco-src`` applies both patches to a copy, and the ECO revision's bench passes 14 of
14 runs (the twelve base runs, ``arbitration`` and ``write_protect``).

Flow changes
------------

- Walker west pins. The walker's global route overflowed by 15 in the first column of
  gcells at its west edge. The congestion report put every marker at a gcell crossed by a
  partition M6 strap (for example ``capacity:2 usage:4`` at 81.51 um, where a strap pair
  starts at 81.78 um): the pins had been placed on every second track and then pushed off
  the straps onto the neighbouring tracks. Pins now keep 0.4 um clear of the strap pairs,
  and each row takes its free tracks at an even step. Global route: overflow 15 -> 0.
- Fanout limit of 32 in the flow's design repair (the bank's select net of 124 loads came
  out of routing at 0.406 ns).
- Abstracts carry the partitions' V5 cuts as obstructions (the top's two V5 spacing
  markers at the walker's north edge).
- The top's clock tree reads each partition's register insertion from its views' session,
  buffers ``scan_en`` again after cloning its gates, and estimates its clock wires at R
  0.040 and C 0.165 per um (the routed top clock runs mostly on M3 and M4; the M5 estimate
  put the routed registers 30.9 ps late).
- A repair stage on the routed database (``flow/scripts/repair.tcl``): extraction in its own
  session, swaps to SLVT on failing paths, ``repair_design`` and ``repair_timing`` with
  placement estimates for changed nets, delay cells where hold repair leaves endpoints,
  legalization with unchanged cells locked, the changed nets' wires destroyed and routed
  again incrementally, extraction, and up to three rounds.

Bank
----

The bank was rebuilt from synthesis with the fanout limit. Global route with repair: setup
-8.6 ps, hold +10.2 ps, no overflow. Detailed route: 0 violations in 1,393 s. The repair
stage then ran two rounds in 966 s:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - routed
     - after repair
   * - setup at SS
     - -26.2 ps
     - +8.0 ps
   * - hold at FF
     - +8.2 ps
     - +8.0 ps
   * - slew and capacitance violations
     - 0
     - 0
   * - SLVT share
     - 12.0%
     - 14.6% (289 swaps)
   * - cells added, resized
     - \-
     - 2, 300

Its whole run (``signoff run signoff/mtt_bank.toml -j 4 --record``) passed 25 checks. ``ir``
(0.600% VDD, 0.624% VSS against the new 1.0%) and ``electrical`` passed and failed only on
their stale pending rows, which were removed. ``slack`` stays open at -0.7 ps: five
endpoints from ``fill_id[3]`` through the fill ID compare to a leaf clock gate's enable.
The gate is clocked 72 ps ahead of the port budget's reference register and needs 54 ps of
setup, so 162 ps remain inside the bank under the 65% input budget, and the path takes
162.6. The flow's extraction put the reference 8.7 ps later and saw +8.0 ps.

::

   Startpoint: fill_id[3] (input port clocked by clk)
   Endpoint: _21348__split477 (rising clock gating-check end-point clocked by clk)
     0.5910    0.8998 v input external delay
     0.0193    0.9256 v input2731/Y (BUFx6f_ASAP7_75t_SL)
     0.0310    0.9566 ^ _21320_/Y (XOR2x2_ASAP7_75t_SL)
     0.0591    1.0157 ^ _21321_/Y (AND4x2_ASAP7_75t_SL)
     0.0265    1.0421 ^ fanout3162/Y (BUFx12f_ASAP7_75t_SL)
    -0.0542    1.0609   library setup time
              -0.0007   slack (VIOLATED)

The worst static drop stays at the row end beside the host tag SRAM's keep-out
(``clkbuf_leaf_119_gated_clk`` at 51.03, 18.36 um). It is inside the bank's share now, and
its drop map was not read in this pass.

Walker
------

The walker was rebuilt from synthesis with the RTL changes, the base change and the pin
rows. Clock tree: before repair -206.3 ps (1,944 endpoints, clock gate enables), after
-23.4 ps (-78.8 ps in the second route); register insertion 335.6 ps mean, skew 45.5 ps.
Global route without repair: overflow 0, setup -50.0 ps, hold -16.2 ps at FF. With the
overflow gone its setup repair at global route was tried again and ran 25 minutes on 2,538
endpoints without finishing its first pass (the call stack was in the timer's arrival
search), so the walker is repaired after routing only. Detailed route: 0 violations in
1,935 s.

The routed walker had setup -74.6 ps at SS. The worst path is new: from the host response
port's held context through the slot match (XOR, AND4, AO221, an AND2x4 with 28 loads) and
a NOR2x1 driving 16 fF at 260 ps of slew, into the slot page registers. It runs through the
lanes and slots that the base change rewrote, whose timing was not analysed before the run.
Hold was -25.9 ps at FF (the descriptor SRAM's write data and scan inputs).

The repair stage's first round swapped 3,158 cells to SLVT and rerouted 2,378 nets with 0
router violations: setup -74.6 -> -35.1 ps, hold -25.9 -> -5.1 ps at FF, no slew or
capacitance violation. Its second round stopped in the resizer:

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver rebuffer10901/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_74072_/Y' and net
   '_12556_' at grid (35625, 124545): found route to 1 pins, expected 2

The nets that the first round routed carry global routes, and rebuffering reads them. Later
rounds now only size and swap (``-skip_buffering -skip_gate_cloning``). That script was not
run on this walker: to keep the top's run inside the pass, the first round's database was
filled (``filler_placement``, as the stage's end does) and taken to its final database, GDS
and views by the stages' own commands. The walker's figures below are that database's.

.. list-table::
   :header-rows: 1

   * - figure
     - second route
     - this route, before repair
     - after the repair's first round
   * - setup at SS (flow's extraction)
     - -63.2 ps (TNS -12,119 ps)
     - -74.6 ps
     - -35.1 ps (TNS -558 ps)
   * - hold at FF
     - -20.9 ps
     - -25.9 ps
     - -5.1 ps
   * - slew violations
     - 10
     - 0
     - 0
   * - cells, utilization, SLVT
     - 62,923, 50.0%, 14.5%
     - \-
     - 60,920, 48.1%, 11.9%

Its whole run (``signoff run signoff/mtt_walker.toml -j 4 --record``) passed 26 checks.
``electrical`` failed only on its stale pending row, which was removed, and hold passes at
every corner (+0.3 ps at SS, +0.6 ps at FF). ``slack`` stays open at -44.7 ps (59 endpoints,
TNS -0.90 ns), all from ``wr_valid`` through six cells to the enables of the leaf clock gates
of the front end's input register (``u_front.in_entry``). As in the bank, the gates are
clocked ahead of the port budget's reference register (78 ps here) and need 46 ps of setup,
so an input that enables a clock gate has about 120 ps less than one that feeds a flop. IR
drop 0.629% (VDD) against 1.0%, power 32.2 mW at the workload.

Top
---

The top's clock tree and route scripts were first tried on copies of the first pass's
databases, with the first pass's partitions (trial routes, not recorded as runs):

- ``scan_en`` repaired after the gates are cloned: SE pins over 320 ps 22 -> 0.
- V5 cuts of the partitions in their abstracts (6,173 in the walker's, 6,347 in the bank's,
  each grown by 34 nm): the V5 pairs under 33 nm at the partition edges, counted by an own
  KLayout script on the merged GDS, 2 -> 0; the sign-off deck was not run on it.
- Partition pin targets from the routed views: flat skew 136.2 -> 113.4 ps. The top's own
  registers then spread 80.5 ps after routing and came 30.9 ps later than the tree stage's
  estimate, because its clock nets route mostly on M3 and M4 (M2 1,181 um, M3 3,790, M4
  2,626, M5 968, M6 261) while the estimate used M5. An estimate of R 0.040 and C 0.165 per
  um had no bias on that route (+0.6 ps mean, 5.4 ps deviation); with it, fitted chain ends
  and an 8 ps leaf tolerance, the tree stage's top register skew went from 42.2 to 20.1 ps.

The top was then rebuilt from synthesis with the RTL and partitions of this pass (7,539
cells synthesized, 6,164 before the hold and fill registers). Clock tree: target raised to
516 ps, register skew 30.7 ps at SS. Global route: overflow 0, 0 markers at the west mouth,
setup -134.1 ps (TNS -10,354 ps), hold +9.7 ps at FF. The worst path runs from the core
reset register, which the tree clocks late (569.5 ps, behind 20 delay buffers), through
about 600 ps of buffered wire to a clock gate in the AXI port, which is clocked early:

::

   core_reset_q$_DFF_P_/CLK                  569.5
   core_reset_q$_DFF_P_/QN                   636.3
   ... 14 buffers along the die ...         1230.6
   _10720_/ENA (ICGx1_ASAP7_75t_R)          1335.2   required 1217.1

One register fed the reset of both sides' crossbars, their hold registers and clock gate
enables, and the AXI port. It now has a copy for each side and for the AXI port, kept apart
in synthesis like the partitions' reset registers (commit after this record; bench 12 of 12,
not yet routed).

Detailed routing of that top went down to three violations and stayed there. Two are
end-of-line keep-outs on M5 at the walker's north edge, next to the abstract's new V5
obstructions, and one is a V4 cut spacing between two ``ring_out_data`` pins at the die's
south edge:

::

   violation type: Lef58EolKeepOut
     srcs: inst:u_walker net:net972
     bbox = (168.5040, 202.8700) - (168.5040, 202.8960) on Layer M5
   violation type: Lef58CutSpacingTable
     srcs: net:ring_out_data[32] net:ring_out_data[34]
     bbox = (156.9360, 0.0720) - (156.9600, 0.0960) on Layer V4

Its 60th stubborn-tile pass wrote nothing for 25 minutes, and the run was stopped before the
end of the pass. The top therefore has no final database, whole run, flat timing, IR split or
idle power from this pass.

Checks on the partitions of this pass
-------------------------------------

- Scan shift (``make check-scan_shift-mtt_bank check-scan_shift-mtt_walker``): pass, every
  chain of both routed netlists.
- Four-state (``make check-four_state FOUR_STATE_LEVELS="mtt_bank mtt_walker"``): pass on the
  RTL and the routed netlists.
- SLVT share: bank 14.6%, walker 11.9%, against 32%.

Not done in this pass
---------------------

- The repair stage's later rounds on the walker, and a route of the top.
- The bank's drop map at the tag SRAM's row end (it passes the new share).
- The inputs that enable leaf clock gates (bank ``fill_id``, walker ``wr_valid``): the cause
  is understood, no fix is made yet.
