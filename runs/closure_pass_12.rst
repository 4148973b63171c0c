Closure pass, twelfth pass
==========================

Every level now passes a whole ``signoff run`` on the files that the top merges. The bank
was run on its current GDS (run 61), and the top's run on run 60's layout followed (run
62). The project's own checks all pass on that layout but flat timing, whose miss (bank 0's
guest responses into the walker) was attacked twice at the top. Neither attempt was kept,
and the flow scripts are those of run 60. Commit 45dd89d holds the sign-off figures and
closes the ``levels`` row.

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

What is left for this class: the west arbiter's grant and tag select want to sit between
bank 0's pins (y 133 um) and the walker's guest pins (y 199 um), and only the tag bits
need it. A local copy of the grant for the tag and status bits, or a placement region for
them, is the next attempt. Limiting wire length for all nets costs the channels more than
they hold.

ECO stage on the frozen walker
------------------------------

``make eco-src eco-stage-mtt_walker`` (6 threads) on run 58's walker: the patch writer
added 282 cells (236 logic cells, 45 flops, one clock gate) and swept 5. Setup after the
design repair -186.5 ps, after the setup repair -56.0 ps, then 27 cells from the repair (21
delay cells) and 62 base cells sized and set back, and setup -1,106.8 ps after the delay
cells. The route of 777 nets ended with 835 router violations (FLW-0808), so the stage
stopped. Neither cause has been found yet.

Not done in this pass
---------------------

- Flat timing at the top (own check): -11.8 ps on run 60's layout. Two attempts, neither
  kept. Listed in ``signoff/pending`` as the project's own row.
- ECO 2's size (282 cells from the patch writer against 300 with the repair's cells) and
  the ECO stage's failures on the frozen walker; the top's ECO has not run.
- Netlist freeze is not declared, since flat timing fails.
