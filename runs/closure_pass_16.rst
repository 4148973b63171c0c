Closure pass, sixteenth pass
============================

The fifteenth pass left the walker, with the host-leaf sharing in either answer order, at
-176.0 ps after detailed routing (run 82), while its placement had read +0.1 ps. This pass
looked for where the 176 ps went, changed the walker's flow and one slot path, and laid the
walker out again from synthesis. Changes:

- 65cacdf: the walker's signal wire estimate scaled by 1.2, its SDFH flops sizable in the
  OpenROAD stages, timing repair at global route.
- 29acf12: the leaf check's result held a cycle in the slot ring.
- be4766f: the walker's repair stage makes the hold round and the last threshold voltage
  pass only.
- 3d37740: the ECO 2 patch regenerated (hunk line numbers only).

Where run 82 lost its slack
---------------------------

Run 82's clock tree database was read with the placement estimate and its routed database
with OpenRCX parasitics (``extract_parasitics`` with the platform's rules), in OpenROAD
sessions of their own, and the wire capacitance of each signal net present in both was
compared (64,200 nets; the scripts were scratch files and are not in the tree).

.. list-table::
   :header-rows: 1

   * - placement estimate
     - nets
     - routed / estimated wire capacitance
   * - under 2 fF
     - 53,101
     - 1.06
   * - 2 to 5 fF
     - 5,537
     - 1.17
   * - 5 to 10 fF
     - 3,539
     - 1.21
   * - 10 to 20 fF
     - 1,843
     - 1.22
   * - over 20 fF
     - 180
     - 1.30
   * - all
     - 64,200
     - 1.18

The worst global-route path's first net, a slot's ``lead`` bit (an SDFHx1 with four
loads, 44 um apart), was estimated at 8.0 fF of wire and routed at 15.6 fF. 747 of the
9,010 nets over 3 fF routed at more than 1.5 times their estimate, many with 14 to 20 fF
more, such as slot page bits whose loads, in the issue stage's read multiplexers, lie
50 um from the flop. Timing-driven placement and the repairs of the placement and clock
tree stages saw the estimate, so they left the slot paths at +47 ps (the lead path at
placement) that routed at -115 ps.

The repair stage of run 82 showed the same in small: its first round's setup repair reached
-31.2 ps on the placement estimate of the 2,999 nets it changed, and read -213.9 ps once
they were routed among the others.

Changes
-------

- The walker's signal wire estimate is the platform's, scaled by 1.2, the ratio of the
  nets over 5 fF (``flow/scripts/scaled_rc.tcl``, named by the walker's configuration);
  the placer, the repairs before routing and the repair stage's changed nets use it.
- The walker's OpenROAD stages may size the scan flops (SDFH x2 to x4); synthesis still
  maps to DFFHQN only.
- The walker repairs setup (40 ps margin) and hold (12 ps) at global route, as the bank
  does, so that the detailed router routes the repaired netlist whole.
- 29acf12: the leaf check's result is held a cycle in the slot ring before the slots take
  it. The join of a later leader lands at the edge after the pick, so the held check reads
  the stored leads, and the path from a slot's lead through the join's lead update into the
  leaf check (run 82's worst at global route) is gone. Bench 12 of 12 (workload 0.9904
  pages per cycle, latency 21 cycles), ``bench-ports`` 5 of 5 (``host_share`` and
  ``host_share_late`` 2, 3, 3, 3), 16 contexts 0.9908, eco-bench 14 of 14, lint clean.
- The walker's repair stage makes no full round: the hold round, then the last pass of
  threshold voltage swaps.

Runs
----

Run 85 (``mtt_walker``, 6 threads) laid the walker out from synthesis at 65cacdf (the
RTL of 144b293 with the new flow settings); run 86 (6 threads, beside it, in a worktree
at 29acf12) with the held leaf check as well.

.. list-table::
   :header-rows: 1

   * - stage
     - run 85 (144b293 RTL)
     - run 86 (29acf12)
   * - synthesis
     - 57,288 cells
     - 57,326 cells
   * - placement (ideal clocks, scaled estimate)
     - -14.1 ps (input ports into the guest port's ``held_context``), 61,449 cells, 46.2%
     - -0.5 ps, 60,381 cells, 45.7%
   * - clock tree, after repair
     - -31.7 ps (the same input ports), 69,623 cells, 52.5%, skew 65.4 ps at SS; 3,706 s
     - -3.3 ps (an output port), 68,828 cells, 52.4%, skew 55.6 ps at SS; 4,297 s
   * - global route, before repair
     - -62.4 ps (a slot page bit through the hold into the host pick), hold -14.7 ps,
       702,794 um
     - -16.0 ps, hold -6.4 ps, 690,116 um
   * - global route, after setup repair
     - -16.4 ps (1,576 cells resized, 76 buffers)
     - -1.5 ps (1,386 cells resized, 58 buffers)
   * - global route, after hold repair
     - stopped in the hold repair (3,465 endpoints) after 97 minutes in the stage, since
       run 86 was ahead at every stage
     - setup -3.6 ps (``run_ready`` into a clock gate's enable), hold +6.0 ps at FF
       (286 hold buffers); 2,544 s
   * - detailed route
     - \-
     - 0 violations, 573,335 um; setup -15.9 ps, hold +1.2 / +3.2 ps at SS / FF, 74 slew
       pins; 2,190 s

At every stage the two runs differ by the held leaf check alone, and run 86 read 14 to 46
ps better up to the global route's repair, where run 82 (144b293, the flow of the fifteenth
pass) had read -115.1 ps.

Run 86's 74 slew pins after detailed route (OpenRCX parasitics of its routed database,
read in a session of its own): the net of ``u_issue.guest_select[26]`` (seven pins at 425
to 452 ps), the scan enable's fanout to slot flops (up to 350 ps), and the enable net of
one slot clock gate's copies (up to 335 ps), against 320 ps. The repair stage as first set
(be4766f: the hold round and the last threshold voltage pass) repairs no slew, so it was
stopped in its hold round and set again (7b065cb): one full round whose setup repair has
no margin, so that it changes no net for setup where its threshold voltage swaps have met
it, then the hold round and the last pass.

The bank's repair stage reads the new setting at its default, the stage's margin, so its
repair is unchanged; since the script changed, the bank's repair, final stage, GDS and
views were made again (run 88) and signed off again.

Run 86's repair stage, as set at 7b065cb: the threshold voltage swaps of its round (258
cells to SLVT, SLVT share 8.9%), then three buffers sized up on routed slew, 14 buffers of
the design repair, 4 of the setup repair (one endpoint below 0), 8 hold buffers and 52
delay cells, 165 nets routed again; the round read setup +2.2 / +108.3 ps, hold +14.9 /
+5.8 ps, 13 slew pins, 0 router violations, and was kept. The hold round added 2 delay
cells and the last pass 15 SLVT cells: setup +6.0 / +108.3 ps, hold +15.1 / +5.8 ps at SS
/ FF, 13 slew pins, 0 capacitance, 69,166 cells, 53.2%, in 2,594 s. The 13 slew pins all
lie behind the scan enable's BUFx2 ``fanout14123``, whose seven fanout buffers the round
had sized up: their inputs, moved and routed again, put its net and the scan enable pins
after it at 322 to 364 ps against 320 ps.

4f8b084 makes the slew step run again until a pass sizes up nothing. The stage was run
again with it from run 86's routed database (copied into the main checkout's build, with
the stage stamps written again there for the same commit). Its second pass found no new
violation, since the net went over the limit only once the sized-up buffers had been
moved and routed again, and the stage repeated the first result to the figure (round 1
setup +2.2 / +108.3 ps, hold +14.9 / +5.8 ps, 13 slew pins).

Sign-off and the top
--------------------

Run 87 (``mtt_bank``, ``-j 3``) signed the bank off again at 3d37740, since the walker's
RTL had changed: **SIGNOFF PASS**, 28 checks. Its repair script then changed (7b065cb,
4f8b084), so run 88 made the bank's repair stage, final stage, GDS and views again at
4f8b084 and signed it off (``-j 4``): **SIGNOFF PASS**, 28 checks, setup +11.0 ps, hold
+7.2 ps, mutants 90% and 95%, coverage 99.2% and 99.1%, IR drop 0.703%, 23.55 mW.

Run 90 (``mtt_walker``, ``-j 6``) judged run 86's layout at 89a6110 in 53 minutes: **SIGNOFF
FAIL**, 26 checks pass (among them lvs, drc, equiv, gatesim, bench, power, ir at 0.51%).
The slack check's 36 timing items all pass (setup +14.6 ps at SS, hold +5.8 ps at FF); it
fails only on its pending row ``mtt_walker:slack``, which nothing failed under and which
was removed after the run. Electrical is open on the 13 slew pins, at func and at shift.
Mutants and coverage pass; the survivors are 12, 28 and 29 (the review's equivalent
mutants M10, M15 and M13), 20 (M17, caught by ``make bench-ports``) and 96 (M18, 93 at
144b293, equivalent).

Run 89 (``mtt``, 8 threads) built the top from synthesis on run 86's walker views (the
views of the stage as set at 7b065cb, copied in while the stage ran again; the views that
the stage wrote at 4f8b084 have the same SHA-256 sums, so the top's stamps take them as
its inputs): global route +1.8 ps, hold +9.8 ps at FF; detailed route 1,421 s; repair
stage from -51.0 ps (hold -6.6 ps at FF, 65 slew pins) to setup +15.2 ps, hold +15.9 /
+4.9 ps at SS / FF, 0 slew pins, in two rounds (1,444 s); final stage and merged GDS.
These are the flow's own figures. The top's sign-off was not run in this pass.

CI (``.ci/run``) passed all ten steps in a clean clone of 89a6110 with an empty ``HOME``,
in about 23 minutes beside the layout runs.

What was not run
----------------

- The top's sign-off, flat timing and the project's other own checks on run 89's layout.
  The top's level check would in any case fail while the walker is not signed off.
- A second full round of the walker's repair stage (``REPAIR_ROUNDS=2``), the next step
  for its 13 slew pins.
- The ECO stages and the hand-off views.
- No congestion map was written or read in this pass either.
