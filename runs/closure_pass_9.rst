Closure pass, ninth pass
========================

The walker was rebuilt from synthesis after an RTL change, and the top from synthesis with
the new walker views (thread counts: walker 6, top 8). The bank's layout stands, and it was signed off again (run 50).
Changes on the way:

- df85c2b: the walker front reads the cached flag of both candidate addresses from
  ``desc_valid`` ahead of the address select (see Walker).
- 1707eb4: the top's SDC leaves the partitions' timing views underated (see Top).
- f51dabc: the top's grid loses M5-M6 vias that do not span their M6 strap (see Top).
- 0a3bfb9: the repair stage raises its setup margin to the largest setup-side port reference
  offset plus the hold margin. In this pass no offset was negative (walker +3.9 ps at SS,
  top +1.7 ps and +1.0 ps), so both levels kept 15 ps.
- 7fe22ab: two fixes to the ECO stage from its first trial (see ECO stage trial).

Walker
------

The eighth pass's last miss was the descriptor SRAM's ``rd_out[24]`` into
``u_front.stage_cached`` (-5.4 ps in run 45). The path was the tag compare on the SRAM's
read data, then ``stage_load``, then the SRAM address select, then a 256-to-1 select of
``desc_valid`` (eight cells after the address select). The flag of either candidate address
is now read from ``desc_valid`` in parallel and ``stage_load`` picks one in a single AND-OR.
The new module was proven equivalent to the old one with Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``: 2,365 of 2,365 cells proven, the SRAM
wrapper black-boxed; the same script with the two candidates swapped left one cell
unproven). The bench passed 12 of 12 runs and Verilator ``-Wall`` lint is clean (the unused
``in_count_next`` is removed).

Rebuilt from synthesis: placement -1.0 ps (ideal clocks), global route -40.6 ps, detailed
route 0 violations (1,713 s). The repair stage (3,755 s):

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - delay cells
   * - detailed route
     - -69.5
     - -3.8 / -23.3
     - \-
   * - round 1 (4,659 SLVT swaps)
     - -12.0
     - +2.0 / +2.0
     - 188 on 187 of 189 short endpoints
   * - round 2
     - -9.5
     - +18.0 / +2.7
     - 18 on 18 of 19
   * - round 3 (not kept)
     - -13.1
     - +18.0 / +2.5
     - 10 on 10 of 10

Run 47 (``-j 4``): **SIGNOFF OPEN** on ``slack`` only, 27 checks pass. The SRAM path is gone.
Setup misses by 5.7 ps at SS on 10 endpoints, all inputs of the responses' tags
(``grsp_e_tag[6]``, ``hrsp_w_tag[5]``) into the ``held_context`` registers of the response
ports; hold +1.1 ps at FF. 61,977 cells, 48.3% utilization, 15.1% SLVT, IR 0.530%.

The worst path, from sign-off's report::

    u_issue.u_glk_w.out_data[30]$_DFFE_PP_/CLK (reference)            0.4019
    input external delay                                        0.5910    0.9929
    place8077/Y (BUFx10_ASAP7_75t_SL)                           0.0247    1.0617
    _66882_/Y (AND3x4_ASAP7_75t_SL)                             0.0910    1.1528
    u_response.u_guest_port.held_context[36]$_DFFE_PP_/D                  1.2090
    _92578__split605/GCLK (clk_free tree)                                 1.2520
    slack (VIOLATED)                                                     -0.0057

The ``held_context`` registers hang on the free-running clock's tree and are clocked at
343 ps at SS, while the port budgets count from the register nearest the mean arrival, here
402 ps on the gated tree. The inputs thus have 59 ps less than the partition's 35% share. The
91 ps of ``_66882_`` is mostly the wire of ``place8077``'s net (19.9 fF, four loads). Flat
timing read this boundary (bank response to ``held_context``) with +30.5 ps in the eighth
pass. Not fixed; the next attempts are to balance the free-running tree to the gated tree's
mean, or to decode the context after the register.

Top
---

The eighth pass's last miss was ``u_walker/reg_ack`` into the clock gate ``_11034_`` (-13.5
ps), where flat timing read +15.3 ps. An STA session that printed the flat path beside the
top's showed the cause. The view's clock-to-output arc for ``reg_ack`` is 543.4 ps at that
load, and the top read 570.5 ps, since the top's SDC put its own 5% late derate on the view,
which already carries the walker's derates. The top's SDC now sets a derate of 1.0 on the
partitions' library cells. Read again on run 46's top with this SDC, the path gave +13.7 ps
and the worst setup slack was +9.8 ps. The remaining difference from flat timing (1.6 ps)
comes from two effects that nearly cancel. The view takes the walker's clock pin as a lumped
18.7 fF, which makes the top's last clock buffer 13 ps slower than in flat timing, and the
view's arc has no input-slew index, which misses about 13 ps of the walker's clock gate at
the top's 80 ps slew.

The M6 bend at the east end of the VDD strap at y 190.02 um is removed at its cause. A channel
M5 strap ends inside that M6 strap, and pdngen joined the two with ``VIA56_1_2_66_58``, only
as tall as their overlap. Its GDS cell reaches 8 nm past the strap. The grid script now
removes M5-M6 vias that do not span their M6 strap. On the eighth pass's database the rule
found that one via only, and this build's log reads ``pdn: partial M5-M6 via
VIA56_1_2_66_58 on VDD at 227.292 190.070 removed``. In this build's GDS, M6 merged over the
whole die (KLayout) gives 21,896 polygons and none that is not a rectangle; the eighth
pass's GDS had one.

Rebuilt from synthesis (the SDC changed) with run 47's views. Global route setup -1.0 ps,
hold +26.3 / +10.0 ps. Detailed route 0 violations (1,496 s). The repair stage kept two
rounds (setup -67.8 to +14.6 ps, hold -0.4 to +5.7 ps at FF, 43 slew pins to 0, 366 SLVT
swaps, 54 cells added). 15,618 cells, 9.9% SLVT.

Run 48 (``-j 8``) was stopped after 16 minutes: ``sdc`` failed, since sign-off asks for
5% derates on every instance, ``mtt_bank`` and ``mtt_walker`` included (``derate/func:
mtt_bank -early, mtt_bank -late, mtt_walker -early and 1 more: under 5% (depth-based
derates need timing.depth_derates)``). Every other check that had finished passed, ``slack``
among them. The configuration's ``timing.depth_derates`` takes instance derates under 5%
with a written reason. ``signoff/mtt.toml`` now gives it: the views' arcs already hold the
partitions' derates, and flat timing of both netlists with every derate checks these
boundaries. ``signoff run --only sdc`` then passed 23 of 23 items.

Run 49 (``-j 8``): **SIGNOFF OPEN** on ``levels`` only, 28 checks pass. Setup +14.6 ps at SS,
hold +5.7 ps at FF, ``drc`` passes (154 of 768 windows), LVS passes, IR 1.076% (2.0% share).
``levels`` found the walker open and the bank's run 43 stale, since its inputs include
``rtl/walker/mtt_walker_front.sv``. The bank's layout is unchanged, and run 50 signed it off
again (see Bank). ``levels`` was not run again after run 50.

Own checks
----------

On this pass's routed levels (the bank of the eighth pass), each run once:

- ``check-flat_timing``: PASS. Setup +5.1 ps at slow/func, hold +0.4 ps at fast/func, no
  failing endpoint in any session; skew 59.8 ps at SS and 57.2 ps at FF, register insertion
  479.8 to 539.6 ps at SS. The walker's response-tag inputs, which the walker's own sign-off
  reads at -5.7 ps against its port budget, have setup to spare here.
- ``check-four_state``, ``check-scan_shift``, ``check-idle_power``, ``check-slvt_share``,
  ``check-floorplan_targets``: PASS.
- ``check-ir_split``: PASS, top 1.076%, through the bank 1.793%, through the walker
  1.606% (run after run 49).

ECO stage trial
---------------

The ECO stage had never run on a routed database. It was run once as a trial with ECO 2
(write protection) on a copy of the eighth pass's routed walker, from a worktree at e863104,
whose RTL matches that database (``make eco-walker`` with the base folder pointed at the
copy, 6 threads). The first run finished with 0 router violations, GDS and views that agree,
and two faults. All 47 new SE pins were on the ``scan_en`` port's net (up to 950 ps of slew).
Eight of the ten hold delay cells had the names of nets (``insert_buffer`` numbers cells and
nets from separate counters), so 1,235 SPEF pins were not found. Both are fixed (7fe22ab):
each new SE pin joins the scan enable leaf of the nearest base flop, and cells and nets
take different prefixes. The rerun on the same database gave no SE pin over the slew limit,
no STA-1652 warning and 0 router violations.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - rerun with 7fe22ab
   * - stage time (s)
     - 1,197
     - 1,078
   * - instances added
     - 606
     - 606
   * - setup at SS (ps)
     - -448.8
     - -433.6
   * - hold at SS / FF (ps)
     - -10.9 / -12.1
     - -8.0 / -12.4
   * - slew violations
     - 185
     - 138
   * - router violations
     - 0
     - 0

The trial shows that the stage is not ready:

- It adds 606 instances (``eco_patch``: 72 registers changed, 46 added, 508 logic cells and a
  clock gate, then 10 delay cells), against the specification's 300. The stage copies the
  changed registers' whole cones from a synthesis of the whole patched walker, where the
  standalone count (the ECO's logic synthesized against the tap nets) is 231.
- It never sizes or repairs the cells it adds, so setup misses by 433.6 ps through small
  unsized cells, and 138 pins break the slew limit.
- Its delay cells go only on new registers' D pins. A new flop that feeds a base flop's scan
  input misses hold (-10.1 ps at ``u_front.in_entry[44]/SI``).

A second round of work on the same trial database (worktree runs 4 to 9, mostly at 2 or 3
threads, so their routes are trials) found where the 508 cells came from and changed the
patch writer and the stage:

- 256 cells: in the base, each lane's status bits 1 and 2 equal its error and fault bits, so
  synthesis merged them, and the named taps ``status[1]`` and ``status[2]`` drive nothing
  that the slots read. All 64 slot status registers then differed, and each took its whole
  cone. The writer now first tries to move pins of logic that feeds only the changed
  register, and writes ``new = old | term`` or ``new = old & ~term`` forms on its data pin.
- 90 cells of synthesis noise: the patched synthesis kept ``page_fault_addr[47]`` where the
  base kept the equivalent ``current_vpage[35]``. A second renaming pass pairs such registers.
- The new logic is mapped again on its own (Yosys and ABC, every cell weighted for count).
- A new check: the edits are applied to the database's netlist, and every register's next
  state and clock, every output and every macro input is compared with the patched netlist
  by random simulation (32,768 patterns, ``scan_en`` at 0). A mismatch stops the stage.
  ``make check-eco-stage-cases`` runs it on a small case and rejects a NOR where the patch
  has an OR. It is a simulation, not a proof, and it does not look at scan stitching.
- The stage reads the base's own extraction, repairs slew, setup and hold on the new cells
  and changed nets only, holds every other base cell and net, sets any base cell that the
  resizer sized back to its master, puts delay cells on new scan connections too, and
  stitches a new flop next to a chained flop on its own clock leaf.

Trial run 9 (3 threads, ``make eco-walker``) completed: eco 2,085 s, 0 router violations,
views agree. It added 318 instances (246 logic cells, 45 flops, a clock gate, 18 delay
cells and 8 buffers, no base cell moved or sized), against 300. Setup at SS was -285.6 ps
(-17,959 ps in all), hold +11.7 / -2.5 ps, 59 slew violators. The placement estimate had read
-62.3 ps, and the loss is in long wires from new cells placed at their neighbours' mean and
driven by held base cells. The stage has no repair round after its route yet.

This contradicts the specification's ECO readiness count (231 instances) and review R4,
which assume that the slots read the lane status bits as separate nets. On this base each of
the 32 slots needs at least one new cell. The documents are not changed yet. The way out
that the trial points to is a base change that keeps those status bits and the head status
as separate nets that the slots and the merge stage read (R4's reason), or a stage that
places the new cells with timing in view and repairs after routing.

Bank
----

The layout of the eighth pass stands (run 43). Run 50 (``-j 4``) signed it off again after
the walker RTL change: **SIGNOFF PASS**, 28 checks, setup +10.2 ps, hold
+7.2 ps, IR 0.717%, the figures of run 43.

Not done in this pass
---------------------

- The walker's setup on the responses' tag inputs (-5.7 ps, 10 endpoints).
- ``levels`` at the top, since the walker is open.
- The ECO stage's instance count (318 against 300 on the trial) and its setup after routing
  (-285.6 ps). The top's ECO was not run, and no netlist freeze is declared.
- The specification's ECO readiness section and review R4 still give the standalone count.
