Closure pass, twelfth pass
==========================

Every level passed a whole ``signoff run`` on the files that the top merges: the bank on
its current GDS (run 61), then the top on run 60's layout (run 62). The project's own
checks all passed on that layout but flat timing, whose miss (bank 0's guest responses
into the walker) was attacked three times at the top. The third attempt, a grant of its
own for each response arbiter's tag select (a616a31), was kept: the top was rebuilt with
it (run 65) and flat timing went from -11.8 to -7.6 ps. Netlist freeze is declared at
a616a31 with that miss listed in ``signoff/pending``. Changes on the way:

- 45dd89d: the sign-off figures of runs 61 and 62, and the ``levels`` row closed.
- a616a31: the response arbiters' second copy of their priority state, with its proof
  (see Attempt 3).
- 3cf05d5: the hand-off SDCs keep the partitions' cell derate of 1.0 (see Hand-off).
- c30835b: ECO 2's patch reworked, 268 instances by the patch writer (see ECO 2 patch).

Sign-off at every level
-----------------------

Run 61 (``mtt_bank``, ``-j 4``, 15 minutes) judged the GDS written by the tenth pass's
repair rerun: **SIGNOFF PASS**, 28 checks, setup +10.2 ps and hold +7.2 ps, IR 0.717% (VSS),
24.02 mW, clock slew 30.1 ps at TT, 20,124 placed cells.

Run 62 (``mtt``, ``-j 8``, 40 minutes) on run 60's layout: **SIGNOFF PASS**, 29 checks.
``levels`` reads both partitions' own runs now. Figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run 60
     - run 62
   * - setup at SS / hold at FF (ps)
     - +0.3 / +3.4
     - +0.3 / +3.4
   * - IR drop, worst rail
     - 1.000%
     - 1.181% (VSS), 0.879% (VDD)
   * - power (mW)
     - 40.88
     - 136.96, each bank counted with its run's 24.02 mW and the walker with 34.82 mW
   * - clock slew (ps), skew (ns)
     - 46.1
     - 46.1, 0.084

The top's power figure now holds the partitions' own (the ``power`` check's notes say so),
which run 60 could not count while ``levels`` failed. Its own part is 6.06 mW. The IR figure
differs from run 60's on the same layout. We have not read why, but it is inside the top's
2.0% share either way.

Own checks on run 60's layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slvt_share``, ``floorplan_targets``, ``four_state``, ``scan_shift``, ``idle_power``
     - pass
   * - ``ir_split``
     - pass, top 1.181% + bank 0.717% = 1.898% and top + walker 1.756% against 3%
   * - ``flat_timing``
     - **fail**, setup -11.8 ps at slow/func on 13 endpoints (as in the eleventh pass)

Flat timing, bank 0 into the walker's guest port
------------------------------------------------

The failing path, read with a flat session of run 60's layout (slow/func, the check's own
setup with ``report_checks`` added):

- bank 0 launches at 555.1 ps (its mean is 527.3 ps) from ``u_rsp_fifo.read_q[50]``, out of
  its ``rsp_kind`` pin at 806.7 ps through a BUFx2 output buffer,
- the top's west guest arbiter forms the grant (INVx2, NAND2x1, OA21x2 at x 63 um, y 120 um,
  28 um west of the banks' pin edge), spreads it through two BUFx12f (the second at y 60 um)
  and selects the tag in an AO21x2 at y 101 um, which drives 103 um of wire up the west
  channel to ``grsp_w_tag[1]`` at the walker's north-west corner (y 199 um) unbuffered:
  32.7 fF, 60.4 ps of wire, 216 ps edge at the pin,
- the walker's input buffer takes 52.5 ps on that edge, and its ``held_context[5]`` is
  clocked at 486.5 ps (walker mean 506.2 ps), so the path misses by 11.8 ps.

Timed with the partitions' views, the top reads the same path at +3.8 ps. The difference is
mostly bank 0's clock-to-output: the view has 532.7 ps from ``clk`` to ``rsp_kind`` and flat
timing 543.2 ps. The views are written with an ideal edge at the partition's ``clk`` pin,
and the top drives its pins with edges of 34 to 65 ps (banks) and 106.1 ps (walker, from a
BUFx3 at the end of its delay chain) at SS. The bank's first clock cells slow down with that
edge. Its registers' insertion measured where the views are written is 271.4 ps, in flat
timing 277 to 281 ps.

Attempt 1: setup margin and clock pin drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top repaired setup with no margin before routing, and its routed database started the
repair stage at -60.4 ps against -23.6 ps after global route. Two changes went into one
build (``build/trial``, 8 threads, top only, partitions unchanged):

- setup margin 30 ps in the placement, clock tree and global route repairs,
- each partition ``clk`` pin with a delay chain or an edge over 40 ps driven by a BUFx12
  beside it, with the chain ahead of that buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - run 60
     - attempt 1
   * - clock pin edges at SS, clock tree stage (ps)
     - 54 to 83 (estimate)
     - 19.4 to 36.9 (estimate)
   * - bank 0 pin arrival, routed (ps, goal 246.6)
     - 263.5
     - 287.7
   * - setup after global route (ps)
     - -23.6
     - -35.0 (the ``reg_ack`` clock gate enable)
   * - setup at the start of the repair stage (ps)
     - -60.4
     - -27.4
   * - repair stage
     - three rounds kept, +0.3 ps
     - round 1 not kept (-34.4 ps after its reroute), -27.5 ps, hold -6.4 ps at SS
   * - flat timing setup / hold (ps)
     - -11.8 / +1.4
     - -36.7 (44 endpoints) / -6.4

The banks' internal insertion fell to 274 ps with the sharper edge, as expected, but the
buffer beside bank 0's and bank 1's pins, which had no chain, put them 24 ps later after
routing (the clock tree stage's estimate was 13 and 22 ps over the goal), and bank 0's
launch is the path's start. The top's share of the path did not shrink (338 ps), since no
repair buffered the tag net. The hold miss is a ring station shift path between two copies
of one clock gate. The attempt was not kept.

Attempt 2: setup margin and a wire length limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage as in run 60, the 30 ps margins, and ``repair_design
-max_wire_length 60`` at placement and global route, to buffer the tag net. Placement
inserted 4,158 buffers in 2,250 nets (run 60's placed top had 2,464 nets over 60 um of
half-perimeter, 837 over 100 um), setup after placement +32.7 ps. Global route ended with
94 overflows (34 on M4, 59 on M6) and stopped (GRT-0116). Not kept.

Attempt 3: a grant of its own for the tag select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 60 the tag select shares its grant with the 256-bit data select, whose buffer tree
runs the length of the west channel (the second BUFx12f at y 60 um), so the tag select was
placed at y 101 um among the data bits. Each response arbiter now keeps a second copy of
its priority state, updated from its own grant, for the tag, retry and error select
(``rtl/top/mtt_rsp_arbiter.sv``). Synthesis cannot merge the copies, since each feeds back
its own grant (a plain copy with ``keep`` on its net was merged: one flop). Yosys's
temporal induction proves the copies equal in every cycle, and fails with the copy's
update inverted (``make check-rsp_arbiter_copy``, ``make check-rsp_arbiter_copy-case``).
The bench passes its 16 items on the new RTL with the same figures (hit latency 21
cycles, 0.9918 pages per cycle).

The top was rebuilt from synthesis with run 60's scripts (8 threads, run 60's database kept aside):
the tag selects of ``guest_rsp_tag[1]`` and ``[2]`` and their grant sit at y 114 to 116 um,
the grant 22 um from the banks' pins, and no longer pass the data select's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run 60
     - attempt 3 (run 65)
   * - setup after global route (ps)
     - -23.6
     - -17.4
   * - setup at the start of the repair stage (ps)
     - -60.4
     - -40.8
   * - repair stage
     - three rounds, 1,510 s
     - one round, 496 s
   * - setup / hold at the stage's end (ps)
     - +0.3 / +3.4
     - +10.7 / +5.1
   * - flat timing setup (ps), endpoints
     - -11.8, 13 (tag into ``held_context``)
     - -7.6, 11 (valid into ``held_entry_page``)
   * - flat timing hold (ps), skew (ps)
     - +1.4, 67.0
     - +1.4, 67.4

The tag paths pass now. The miss moved to the data select: bank 0's
``u_rsp_fifo.valid_q[0]`` through the data grant into the walker's ``held_entry_page`` of
both response ports, 364 to 381 ps of top share against 245 ps, capture 231 to 261 ps. The
top, timed with the views, reads these paths at +10.7 ps or more, about 18 ps better than
flat timing. The attempt is kept, as it improves every figure above.

Left for this class: the data select's grant tree, and the views' ideal clock edge, which
puts bank 0's clock-to-output about 10 ps early at the top (section above). Writing the
views at the edge that the top delivers, with the top's clock pins driven to a known edge,
would let the top's repair see these paths as flat timing does.

ECO 2 patch
-----------

ECO 2's patch was reworked against review R4's count. Counted with the ECO stage's patch
writer (``eco/eco_patch.py``) on the flow synthesis of the patched walker against the
netlist of the tenth pass's routed walker, the form that the stage copies. The earlier
scratch counts of 262 logic cells had skipped the writer's remap (the SRAM Liberty stopped
it), so the writer's 236 is the figure to compare with.

.. list-table::
   :header-rows: 1

   * - patch
     - instances (logic / flops / clock gates)
     - VF select
     - lanes
     - merge and FAULT
   * - tenth pass
     - 282 (236 / 45 / 1)
     - 100 + 10 flops
     - 69 + 8
     - 66 + 27
   * - twelfth pass
     - 268 (227 / 40 / 1), 270 against the synthesized base
     - 95
     - 64
     - 68

The changes: a valid host entry with W clear takes slot code 2 (bit 1 alone), a bounds
fault enters the slot as code 6 and the merge stage maps 6 to 2 and 2 to 6 for a write
or 0 for a read; the fault is recorded as its page leaves the slot, gated by the merge
stage's dropping term, so the page's VF register (5 flops) goes; the FAULT clear takes the
register decode's write strobe. The ECO bench passes 14 of 14 (its write protection run
gained a write to a protected page behind a failed page of the same request, which must
record nothing; with the dropping term removed it fails with "register 006 reads
00000301, expected 00000000"), and the ECO model test passes. These runs used the bench's
steps with 2 compile jobs, not ``make eco-bench`` itself.

The VF select stays near 95 cells in every form tried, as no base register holds the VF
at one point that the merge stage reaches. ``eco/base_r4b.patch`` (not applied) would
keep the raw slot code in the merge stage's page register and map the bus error on the
fault descriptor's status, with no new base cell; the base bench passes 12 of 12 on it and
ECO 2 then counts 229 against the synthesized base. On that base the patch writer's clock
check rejected 40 ``u_split.split_rel`` registers (their synthesized clock gate enable
keeps a redundant input), so the 229 is not clean.

ECO stage on the frozen walker
------------------------------

``make eco-src eco-stage-mtt_walker`` (6 threads) on run 58's walker with the tenth
pass's patch: the patch writer added 282 cells (236 logic cells, 45 flops, one clock gate)
and swept 5, setup after the setup repair -56.0 ps, 27 cells from the repair (21 delay
cells), 62 base cells sized and set back, and "setup -1,106.8 ps" printed after the delay
cells. The route of 777 nets ended with 835 router violations (FLW-0808).

- The -1,106.8 ps was a stale worst slack in the timer after the delay cells went in: a
  path search read -55.9 ps, and so did the same figure after ``sta::delays_invalid``. No
  decision of the stage reads it. The stage now invalidates the delays before it prints
  its repair figures.
- The route first stopped on DRT-1231 (no access point at
  ``u_merge.u_records.entry[287]/SE``, whose base M2 wire ends across a gcell line at x
  33.060 um), and a second ``detailed_route`` in the same session stayed at 835 markers
  from its 15th iteration on (334 shorts and 316 end-of-line keep-outs, most on M2, 745
  within 2 um of a new cell). The stage now removes the wires of nets ending on a pin at a
  gcell line before routing (17 nets, the repair stage's ``gcell_edge_nets.tcl``) and routes
  and extracts in sessions of their own, a new session after a DRT-1231 with that pin's net
  unrouted.
- 19 of the 21 delay cells were chains of HB1xp67 at the eight new ``held_entry_write``
  flops, whose D pins take the ``hrsp_*_data`` ports. A delay cell that leaves its endpoint
  short is now sized up (HB2xp67 to HB4xp67, each tried, the smallest that ends the miss
  kept while its output keeps 15 ps of setup) before another cell is added.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - with the three changes (3a7f004)
   * - instances added (patch writer + repair)
     - 309 (282 + 27)
     - 298 (282 + 16: 4 setup buffers, 2 hold buffers, 10 delay cells)
   * - base cells sized and set back
     - 62
     - 62
   * - setup / hold at SS after route (ps)
     - -171.4 / -8.0 (835 markers)
     - -159.4 / +7.8, hold -1.8 ps at FF
   * - router violations
     - 835
     - 0
   * - stage time (s)
     - 1,971 (stopped)
     - 1,440

These runs were made in a separate work tree against run 58's walker with the previous
patch. With 3a7f004 and the reworked patch, ``make eco-src`` then ``make
eco-stage-mtt_walker`` (6 threads, 1,327 s) on run 58's walker added 282 instances (268
from the patch writer, 14 from the repair, 12 of them delay cells) and set back 59 base
cells it had sized; setup -30.1 ps after the repair, and after the route (0 router
violations) setup -189.5 ps at SS (TNS -8.43 ns), hold +7.7 / +1.4 ps (SS / FF), 57 slew
pins. ECO 2 now fits its count, and misses setup. The worst path after the route is the tenth pass's: ``held_context`` through the
base OR3x1 ``_51881_``, whose net took ECO loads (about 281 ps of slew), into the slots'
status registers. The stage's delay cells sit on the ``hrsp_*_data`` port nets at the new
flops, which the base repair stage avoids, and sign-off's electrical check has not judged
that yet.

Sign-off of the frozen base
---------------------------

Run 65 (``mtt``, ``-j 8``) on the rebuilt top passed 28 checks and failed ``levels``:
"build/signoff/mtt_bank/report.json says PASS, but changed since:
rtl/top/mtt_rsp_arbiter.sv", and the same for the walker, since each partition's run reads
the whole RTL for its bench. The partitions were run again at a616a31 on the same GDS:
run 66 (bank, ``-j 4``) and run 67 (walker, ``-j 6``), both **SIGNOFF PASS** with the
figures of runs 61 and 58. Run 68 (``mtt``, ``-j 8``): **SIGNOFF PASS**, 29 checks, setup
+10.7 ps, hold +5.1 ps at FF, clock slew 46.6 ps, IR 0.992% (VSS) and 0.988% (VDD), 137.09
mW with the partitions, 15,728 placed cells. The own checks on run 65's layout: SLVT share
(top 10.9%, die 14.2%), floorplan targets, four-state, scan shift, idle power, the
response arbiter state copy and the IR split (1.709% through a bank) pass; flat timing
fails at -7.6 ps.

Hand-off
--------

``make handoff-collect`` on the signed-off bank and walker wrote each level's SDC per mode
and read it back on the hand-off netlist and SPEF with equal worst slacks (bank func: slow
setup +10.0 ps, fast hold +7.2 ps; walker func: +10.4 ps, +1.3 ps). On run 60's top the
func SDC read back at -29.4 ps against +0.3 ps, and the collection stopped. ``write_sdc``
leaves out a cell derate of 1.0, so the partitions' views took the global 5% derate again;
the write session now appends the two derate lines for the views (3cf05d5). The top's
collection has not been run again.

Not done in this pass
---------------------

- Flat timing at the top (own check): -7.6 ps on run 65's layout after three attempts,
  listed in ``signoff/pending`` as the project's own row.
- ECO 2's timing: on the frozen walker the stage adds 282 instances (within 300) and
  routes cleanly, but misses setup by 189.5 ps after its route (``held_context`` through
  base cells that took ECO loads into the slots' status registers), with 57 slew pins. No
  ECO sign-off has run. The top's ECO has not run.
- The top's hand-off collection after 3cf05d5, and release 1.0.
