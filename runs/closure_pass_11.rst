Closure pass, eleventh pass
===========================

The walker was rebuilt from its clock tree stage after one change to the tree's balance
chains (4995718), and signed off (run 58). The top was rebuilt with the walker's final
views. Changes on the way:

- 4995718: a balance chain's loads are split by location, so that no chain's last buffer
  drives registers spread over more than 50 um on either side (see Walker).
- 3262793: the review's equivalent mutants M10 and M15 gained the proof and the case that
  the three survivors of run 55 were read against (see Mutant survivors).

Walker
------

Run 55 failed ``clocks`` on one pin: 74.8 ps of clock slew at TT at
``u_front.fill_q_valid`` against the specification's 60 ps. The clock tree stage delays
every leaf gate and ungated leaf net to the latest one with a chain of buffers, and the
chain's last buffer (BUFx12) is placed at the mean place of the loads that it takes over.
The tree builder had left 12 ungated registers (``rst_n_q``, ``fill_q_valid``, the
response ports' ``held``, ``ready_q`` and ``east_first``) on one leaf net spread over
7.6 x 98.8 um, so the chain's last buffer drove about 100 um of clock wire. The widest
chains read off the tree stage's databases:

.. list-table::
   :header-rows: 1

   * - level
     - net (tenth pass)
     - loads
     - spread (um)
   * - ``mtt_walker``
     - ``balance_net_1``
     - 12
     - 7.6 x 98.8
   * - ``mtt_walker``
     - ``balance_net_146``
     - 10
     - 3.2 x 73.7
   * - ``mtt_walker``
     - ``balance_net_109``
     - 4
     - 17.8 x 64.5
   * - ``mtt_bank``
     - ``balance_net_63``
     - 5
     - 7.2 x 41.6

The stage now splits a chain's loads in halves along their longer side, as it already
splits a leaf gate's registers, until each group spans 50 um or less on either side, and
gives each group a chain of its own. On the walker this split three chains (12 loads in 5
groups, 4 in 3, 10 in 4); the tree balanced 1,428 points from 343.0 to 374.7 ps with
2,070 buffers (tenth pass: 343.0 to 372.6 ps, 2,015). On the bank nothing was split, and
its clock tree stage, rerun with the new script, wrote the same database byte for byte, so
the bank's later stages stand.

The walker was rebuilt from the clock tree stage (6 threads): global route -65.9 ps (tenth
pass -76.0 ps), detailed route 0 violations (1,412 s). The repair stage (3,498 s, three
full rounds and the hold round of 95c2171):

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS (ps)
     - hold at SS / FF (ps)
   * - detailed route
     - -134.4
     - -10.7 / -23.1
   * - round 1 (2,781 SLVT swaps)
     - -9.3
     - +19.3 / +3.7
   * - round 2
     - +3.3
     - +13.7 / +3.4
   * - round 3
     - +2.2
     - +19.7 / +4.7
   * - hold round (16 delay cells)
     - +2.2
     - +19.0 / +4.9

The stage's setup figure is with the port reference register that it picks
(``u_slots.g_slot[18].page[7]``). Sign-off picks another (``held_entry_page[141]`` at SS,
11.1 ps later), which is why sign-off's setup is higher.

Run 58 (``-j 6``): **SIGNOFF PASS**, every check, setup +10.1 ps at SS, hold +1.4 ps at FF
(+13.7 ps at SS), worst clock slew 26.6 ps, clock skew 55.3 ps, IR 0.575% (4.03 mV),
34.82 mW, 60,761 placed cells, 51.6% utilization. The hold figure is small and rests on the
repair stage's margin at FF. ``rtl`` notes again that 1 of 28,198 compare points rests on
20,000 random cycles (``u_issue.u_hlk_w.next_data[7]``), not a proof.

Mutant survivors
----------------

Run 58's ``mutants`` passes with the same three survivors as run 55: #12, #25 and #26. The
tenth pass listed them as needing tests, but they are the review's equivalent mutants M10,
M15 and M13 (design review, Mutant survivors). Each was applied by hand to a copy of the
RTL, and the twelve bench runs pass on each. For #12 Yosys's ``sat -prove`` shows slot
13's compare equal with and without the mutant over all 128 head values, and a wider
mutant that inverts bit 0 in every slot's compare fails ``+test=retry_storm`` in its pick
order check, so the pick order itself is tested. For #26 ABC's ``pdr`` proves the two
register blocks equal at every output while ``reg_valid`` comes only with no access open
(the interface's rule for the ring station), and finds a difference in four cycles
without it; a monitor added to a scratch bench build saw no ``reg_valid`` during an open
access in the twelve runs. #25 has no formal proof on the whole walker (the sign-off
command's own proof did not finish within its time-out either); a stronger mutant that
inverts ``sub[2:0]`` in every slot on every host response that is not a retry also passes
the twelve runs, and a monitor saw every held response's leader waiting for it.

Top
---

The top was rebuilt from synthesis with run 58's walker views (8 threads): clock tree 416 s,
global route -82.6 ps, detailed route 1,512 s with 4 markers left, all against the walker's
abstract (the stage leaves those for the merged GDS's checks). The repair stage (1,898 s)
went from setup -28.9 ps and hold +4.9 / -1.0 ps (SS / FF) to setup -0.4 ps and hold
+24.8 / +5.0 ps in three rounds, 0 slew pins. Its last two rounds changed nothing more.

Run 59 (``-j 8``) was stopped after ``lvs``, once the cause of its routing miss was known
and the top's next build had started. Failing so far:

- ``routing``: 8 end-of-line keep-out markers (Lef58EolKeepOut, M5 and M6), 4 pairs, each
  between a top wire that ends at a walker pin's inward end and an obstruction of the
  walker's abstract that abuts that end. At ``hrsp_w_data[217]`` (west, M6), ``fill_data[162]``
  and ``fill_data[189]`` (north, M5) the obstruction is another net's wire on the pin's
  track, which the abstract writer grew up to the pin (in the walker the two wires are
  0.112 um apart, centre to centre of their metal ends). At ``hrsp_e_data[94]`` (east, M6)
  it is a box 0.046 um long across the pin's end, where the writer bridged the pin's wire
  and its jog two tracks over. The ninth pass's walker had no such pins.
- ``slack``: setup -0.4 ps at SS on one endpoint of 6,003, ``u_walker/reg_ack`` into the
  enable of clock gate ``_11034__split62``. The walker's output arrives 592.7 ps after its
  clock pin (its 65% budget), the top adds 150 ps of buffers and an AND2, and the gate is
  clocked at 77 ps, early on the top's tree, with 48.7 ps of setup. The repair stage ended
  on this path at -0.4 ps.

Passing: ``lock``, ``placement``, ``size``, ``structure``, ``grid``, ``equiv``,
``parasitics``, ``electrical``, ``design``, ``corners``, ``crossings``, ``bench``,
``macros``, ``gatesim``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``,
``coverage``, ``power``, ``rtl``, ``ir``, ``mutants``, ``lvs``. Not reached: ``drc``,
``levels``, and the run's report.

The abstract writer's output is now mended (93ebf68): an obstruction on a pin's track that
abuts the pin's inward end is cut back by 0.05 um, past the keep-out's 0.048 um, and a box
no longer than that across the end is dropped. On the walker's abstract that changed 9
shapes, the 4 above among them. The case test of the abstract rewrite gained one pin for
each rule and one for a longer box that stays, and fails with the previous script.

Own checks on this top (before the abstract change):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL: setup -2.5 ps at slow/func on 3 endpoints, bank 2's ``u_rsp_fifo.valid_q[0]``
       into the walker's guest port (``held_entry_page[73]``, ``held_context[12]``,
       ``held_entry_page[89]``), with 373 ps of top share against a budget of 245 ps;
       hold +1.4 ps at fast/func; skew 63.3 ps at slow, 50.1 ps at fast
   * - four-state
     - PASS, RTL and every level's routed netlist
   * - scan shift
     - PASS
   * - SLVT share
     - PASS: bank 13.5%, walker 16.1%, top 9.2%, die 14.1%
   * - floorplan targets
     - PASS
   * - idle power
     - PASS: die 9.199 mW idle against 73.93 mW busy (12.4%)
   * - IR split
     - not run (it reads the top run's report, which run 59 did not reach)

The top was built again from synthesis with the mended abstract (8 threads): clock tree
340 s, global route 163 s, detailed route 1,300 s with 0 markers, against the abstracts or
elsewhere. The repair stage (1,510 s) went from setup -60.4 ps and hold -8.5 / -3.8 ps (SS /
FF) with 27 slew pins to setup +0.3 ps and hold +20.1 / +3.4 ps, 0 slew pins, in three rounds
(-13.8, -0.5, +0.3 ps).

Run 60 (``-j 8``): **SIGNOFF FAIL** on ``levels`` alone, 28 checks pass, setup +0.3 ps at
SS, hold +3.4 ps, worst clock slew 46.1 ps, IR 1.000%, 40.88 mW, 15,429 placed cells.
``levels`` reads "mtt_bank: no run of its own has judged this GDS": the bank's GDS was
written again at 11:03 on the tenth pass's day, when its repair stage was rerun with the
current script, after run 53, so no bank run has judged the file that the top merges. The
walker's passes. ``drc`` passes on 154 of the die's 768 windows (the tool's sample). Setup
and hold pass at every corner
(``slack``), and ``routing`` passes with no marker. Flat timing on this layout fails (see
below).

Flat timing on run 60's layout (``make check-flat_timing``): **FAIL**, setup -11.8 ps at
slow/func on 13 endpoints, all from bank 0's ``u_rsp_fifo.read_q[50]`` into the walker's
guest port (``held_context[5]``, ``held_context[4]``, ``held_distance[1]`` and others),
launch 279.4 ps, top 330.4 ps against its budget of 245 ps, capture 290.0 ps. Hold +1.4 ps
at fast/func, skew 67.0 ps at slow and 55.1 ps at fast, insertion 480.7 to 547.7 ps at
slow. The other own checks ran on run 59's layout only (table above).

Not done in this pass
---------------------

- Flat timing at the top: setup -11.8 ps at slow/func on 13 endpoints (run 60's layout),
  bank 0's response FIFO into the walker's guest port (``held_context``,
  ``held_distance``), with 330 ps of top share against its 245 ps budget. The same class
  read -2.5 ps on run 59's layout (bank 2, 373 ps of top share). The top's sign-off reads
  these paths through the partitions' views and passes them. No fix was tried in this
  pass. The single-page hit latency is at its limit of 21 cycles, so a register stage on
  this path is not open; the top's channel route and buffering from the banks' response
  pins to the walker's guest port pins are where the time goes.
- A bank run on the bank's current GDS, then the top's run again for ``levels``.
- The IR split check on run 60 (it reads the top run's report); CI was run on 93ebf68
  (9 of 9), before the records of this pass.
- ECO 2's count and timing (309 instances and -128.3 ps on the tenth pass's walker; not
  run on run 58's), the top's ECO, and netlist freeze.
