Closure pass, seventeenth pass
==============================

The sixteenth pass left the walker's layout (run 86) meeting setup and hold in its
sign-off's timing items, with 13 slew pins over the 320 ps limit behind the scan enable's
BUFx2 ``fanout14123`` (run 90), and the top built on it but not signed off. This pass
made the walker's repair stage again with a second full round, signed the walker off, made
the top again on the walker's new views and signed it off. Changes:

- b99b68e: the walker's repair stage makes two full rounds (``REPAIR_ROUNDS=2`` in
  ``flow/partition.mk``), then its hold round and the last threshold voltage pass, which
  run only while a miss is left.
- 2d7a7f1, 10562d6: the pending rows ``mtt_walker:electrical`` and ``mtt:levels`` removed
  once nothing failed under them.

The RTL, the constraints and every other flow script are those of 6311e1c, and the bank's
layout and sign-off are those of run 88, whose settings and scripts did not change.

The walker's repair stage (run 91)
----------------------------------

In run 86 the repair stage's first round sized up the seven fanout buffers that
``fanout14123`` drives, on routed slew. Once they were legalized and routed again they
loaded ``fanout14123`` more, and its net and the scan enable pins after it read 322 to 364
ps; the round's slew step had read that net on the routed wires from before the round,
below the limit, and the stage had no second full round to read it again.

Run 91 (6 threads) made the stage again from run 86's routed database at b99b68e. Its
first round repeated run 86's first round to the figure (258 cells to SLVT, 3 buffers
sized up on routed slew, 52 delay cells, 165 nets routed again; setup +2.2 / +108.3 ps,
hold +14.9 / +5.8 ps, 13 slew pins). The second round made 15 cells SLVT, read the 13 pins
on the routed wires and sized up one buffer (``fanout14123`` is a BUFx12f in the final
netlist), added 2 delay cells and
routed 20 nets again: setup +5.7 / +108.3 ps, hold +15.1 / +5.9 ps at SS / FF, 0 slew pins,
0 capacitance pins, 0 router violations. With no miss left, the hold round and the last
pass did not run. 69,166 cells, 53.2% utilization, SLVT 8.9%; the stage took 2,268 s.

Sign-off of the walker
----------------------

Run 93 (``-j 6``, at b99b68e) was stopped after 21 checks had passed, when electrical
failed only because nothing failed under its pending row ``mtt_walker:electrical``; the
row was removed (2d7a7f1).

Run 94 (``-j 6``, at 2d7a7f1) judged run 91's layout in 38 minutes: **SIGNOFF PASS**, 28
checks (not applicable at this level: frozen, antenna, rebuilt, levels, faults, record).
Setup +14.3 ps at SS and hold +5.9 ps at FF in func, 0 slew pins, mutants 86.7% and 95%
(survivors 12, 28 and 29, the review's equivalent mutants M10, M15 and M13; 20, M17,
caught by ``make bench-ports``; 96, M18, equivalent), coverage 99.5% of lines and 99.4%
of branches, IR drop 0.51%, 36.35 mW.

The stage's worst setup path, from the input port ``run_ready`` into a clock gate's
enable, reads +5.7 ps in the stage and +14.6 ps in sign-off. Sign-off times each corner in
a session of its own, and the stage logs its port reference register as arriving 6.7 ps
later at SS than sign-off's, which makes an input path read that much worse in the stage;
the remaining 2.2 ps were not traced. Sign-off's worst is from
``u_slots.g_slot[25].sub[0]`` into a clock gate's enable, at +14.3 ps. Run 90's record
gave the flow's +6.0 ps as its sign-off's setup slack, where the sign-off had measured
+14.6 ps (``runs/signoff.csv`` at 6311e1c); the sixteenth pass's record and the run list
are corrected to that figure.

The top (run 92)
----------------

With the walker's new views, ``make gds-mtt`` (8 threads) made the top again from its
placement stage. Global route read +1.8 ps and hold +9.8 ps at FF, as in run 89; detailed
route ended with 0 violations and 426,370 um of wire in 1,379 s; the repair stage started
at -50.4 ps (hold -7.0 ps at FF, 64 slew pins), and its first round met every limit
(setup +0.7 / +188.2 ps, hold +12.6 / +3.5 ps, 0 slew pins), so no second round ran
(467 s). The worst setup paths, from bank 0 into the walker, are of the class of the own flat
timing check's open row. 15,502 cells, 14.6%, SLVT 11.3%. These are the flow's own figures.

Sign-off of the top
-------------------

The walker being signed off, the pending row ``mtt:levels`` was removed (10562d6). Run 96
(``mtt``, ``-j 8``, at 10562d6) judged run 92's layout in 29 minutes: **SIGNOFF PASS**, 29
checks (not applicable at the top: frozen, antenna, rebuilt, faults, record), among them
levels (the bank's run 88 and the walker's run 94), lvs, drc, equiv, gatesim and bench.
Setup +0.7 ps at SS in func, from bank 0's ``rsp_valid`` into the walker's
``grsp_w_data[47]`` through the partitions' views. Hold +3.5 ps at FF
(``u_axi_port.pending_line_q[21]`` into ``ar_line_q[0][21]``), +12.6 ps at SS. IR drop
1.19% (through a bank 1.895%, through the walker 1.701%, ``make check-ir_split``), 136.57
mW, mutants 93.3% and 100%, coverage 99.4% of lines and 99.3% of branches, 15,502 cells
at the top and 106,633 logic cells over all levels, skew 85.2 ps and latency 504.0 ps at
SS.

With runs 88, 94 and 96 the base revision signs off at every level at 10562d6.

Own checks
----------

Run 95 (``make own-checks`` at 2d7a7f1, while the walker's sign-off ran): six checks pass
(floorplan_targets, four_state, idle_power, rsp_arbiter_copy, scan_shift, slvt_share).
flat_timing fails at -13.1 ps at slow/func on 11 endpoints (open row ``own:flat_timing``:
bank 0's response into the walker, timed flat against the views' ideal clock edge), and
ir_split failed for want of the top's and the walker's sign-off reports, which did not
yet exist.

``make check-ir_split``, run again once the top's sign-off had written its report, passes
(the figures above). flat_timing was not run again: its inputs, the three final databases,
did not change. Its worst paths, bank 0's response FIFO valid into the walker's
``held_entry_page`` through the west guest response data, are the class of the top's
sign-off's worst, which reads them about 14 ps better through the views (slow/func, top
share 337 to 370 ps against 245).

CI (``.ci/run``) passed all ten steps in a clean clone of b99b68e with an empty ``HOME``
beside the walker's repair stage, and again in one of a3c1d6b in about 13 minutes.

What was not run
----------------

- The ECO stages, their sign-off, and the hand-off views.
- No congestion map was written or read in this pass.
