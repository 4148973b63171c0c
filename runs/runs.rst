Runs
====

Placed figures are at the SS corner (0.63 V, 100 C) with ideal clocks, 5% OCV, the SRAMs'
10% derate and 30 ps setup uncertainty. From run 10 on, clocks are propagated, setup is at SS
and hold at FF, and routed figures use OpenRCX parasitics. A dash marks a figure that the run
did not measure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells / core)
     - record
   * - 1
     - ``mtt_bank``
     - placement, 91.044 x 109.62
     - -42.5
     - -7,446.6
     - \-
     - \-
     - \-
     - 2,634 / 9,931
     - Bank response FIFO off the rsp_ready path
   * - 2
     - ``mtt_bank``
     - placement, 91.044 x 109.62
     - +0.1
     - 0.0
     - \-
     - \-
     - \-
     - 2,590 / 9,931
     - Bank response FIFO off the rsp_ready path
   * - 3
     - ``mtt_walker``
     - placement, trial 140.0 x 142.0
     - -24.7
     - -4,440
     - \-
     - \-
     - \-
     - about 7,130 / 19,880
     - Walker placement at eight walk contexts
   * - 4
     - ``mtt_walker``
     - placement, 113.4 x 175.23
     - -0.5
     - -1.4
     - \-
     - \-
     - \-
     - 7,730 / 19,810
     - Walker placement at eight walk contexts
   * - 5
     - ``mtt``
     - placement, stub partitions
     - -173.1
     - -7,645
     - +10.5
     - \-
     - \-
     - 753 top cells
     - Top AXI port inputs registered
   * - 6
     - ``mtt``
     - placement, stub partitions
     - +78.6
     - 0
     - +9.7
     - \-
     - \-
     - 868 top cells
     - Top AXI port inputs registered
   * - 7
     - ``mtt``
     - placement, bank slow views, walker stub
     - -121.8
     - -276.3
     - +8.0
     - \-
     - \-
     - 960 top cells
     - Miss requests registered in the top
   * - 8
     - ``mtt``
     - placement, bank slow views, walker stub
     - +134.5
     - 0
     - +6.1
     - \-
     - \-
     - 995 top cells
     - Miss requests registered in the top
   * - 9
     - ``mtt_bank``
     - clock tree (trial), slow corner only
     - -268.9
     - -7,598.2
     - +7.6
     - \-
     - \-
     - 2,992 / 9,931
     - First clock tree of the bank
   * - 10
     - ``mtt_bank``
     - clock tree, balanced, both corners
     - -15.5
     - -40.0
     - +4.9
     - \-
     - \-
     - 3,089 / 9,931
     - Partition clock trees
   * - 11
     - ``mtt_bank``
     - routed and extracted, first route
     - -60.8
     - -3,293.3
     - -2.8
     - 0
     - 0
     - 3,069 / 9,931
     - Partition routing and the first whole sign-off run of the bank
   * - 12
     - ``mtt_bank``
     - routed and extracted, pins off the straps, 40 ps setup margin at global route
     - -29.6
     - -179.0
     - -2.7
     - 0
     - 0
     - 3,311 / 9,931
     - Partition routing and the first whole sign-off run of the bank
   * - 13
     - ``mtt_walker``
     - routed and extracted, no repair at global route
     - -66.2
     - -9,871.7
     - -21.2
     - 8
     - 0
     - 9,352 / 19,810
     - Partition routing and the first whole sign-off run of the bank
   * - 14
     - ``mtt_bank``
     - routed and extracted, SRAM straps at 1.35 um, leaf gates at their groups' centres
     - -5.2
     - -15.8
     - +7.3
     - 0
     - 0
     - 3,348 / 9,931
     - Partition routing and the first whole sign-off run of the bank (third route)
   * - 15
     - ``mtt``
     - global route and repair, partitions taken shape by shape (partitions' views from the
       second bank and first walker routes)
     - +1.9
     - 0.0
     - +9.6
     - 0
     - \-
     - \-
     - Top level from placement to GDS
   * - 16
     - ``mtt_walker``
     - routed and extracted, leaf gates at their groups' centres, no repair at global route
     - -63.2
     - -12,119.1
     - -20.9
     - 15
     - 0
     - 9,196 / 19,810
     - Partition routing and the first whole sign-off run of the bank (second route of the walker)
   * - 17
     - ``mtt_bank``
     - routed and extracted, core M5 straps at 2.7 um, SRAM straps at 0.9 um, pins on M4
     - -33.5
     - -41.8
     - +7.0
     - 0
     - 0
     - 3,345 / 9,931
     - Partition routing and the first whole sign-off run of the bank (fourth route of the bank)
   * - 18
     - ``mtt``
     - routed and extracted, GDS merged (partitions' views from runs 16 and 17)
     - -14.8
     - -15.0
     - -3.7
     - 0
     - 0
     - 1,484 / 13,968
     - Top level from placement to GDS (route of the top)
   * - 19
     - ``mtt_bank``
     - routed, repaired after routing (two rounds), views; fanout limit 32
     - -0.7
     - -2.1
     - +8.3
     - 0
     - 0
     - 3,278 / 9,931
     - Closure pass
   * - 20
     - ``mtt_walker``
     - routed, one repair round, views; one-hot record pointer, R4 base, pins clear of the straps
     - -44.7
     - -903.1
     - +0.6
     - 0
     - 0
     - 8,851 / 19,810
     - Closure pass
   * - 21
     - ``mtt``
     - detailed route stopped at 3 violations (partitions from runs 19 and 20); global route figures
     - -134.1
     - -10,353.9
     - +9.7
     - 0
     - 3
     - \-
     - Closure pass
   * - 22
     - ``mtt_bank``
     - routed, repaired (three rounds), views; fill register loads on every fill_valid
     - +13.9
     - 0.0
     - +5.6
     - 0
     - 0
     - 3,225 / 9,931
     - Closure pass, second pass
   * - 23
     - ``mtt_walker``
     - routed (0 violations), before repair; input-decided clock gate enables
     - -109.2
     - \-
     - -26.7
     - 0
     - 0
     - \-
     - Closure pass, second pass
   * - 24
     - ``mtt_bank``
     - routed, repaired (one round), views; slew sizing on extracted parasitics; SIGNOFF PASS
     - +12.1
     - 0.0
     - +5.5
     - 0
     - 0
     - 3,225 / 9,931
     - Closure pass, third pass
   * - 25
     - ``mtt_walker``
     - routed, repaired (three rounds), views; register read data decoded from the address alone
     - -25.3
     - -427.3
     - +0.6
     - 0
     - 0
     - 8,858 / 19,810
     - Closure pass, third pass
   * - 26
     - ``mtt``
     - routed (16 markers against the walker's abstract), repaired (SLVT swaps only), GDS; partitions from runs 24 and 25
     - +15.2
     - 0.0
     - -2.5
     - 0
     - 16
     - 1,993 / 73,662
     - Closure pass, third pass
   * - 27
     - ``mtt_bank``
     - routed again from detailed route, repaired (one round), views; repeats run 24; SIGNOFF PASS
     - +12.1
     - 0.0
     - +5.5
     - 0
     - 0
     - 3,225 / 9,931
     - Closure pass, fourth pass
   * - 28
     - ``mtt_walker``
     - routed, repair round not kept (77 router markers), SLVT swaps only, views; SRAM clock tap, response port fields on ready
     - -41.0
     - -785.8
     - -22.8
     - 0
     - 0
     - 8,800 / 19,810
     - Closure pass, fourth pass
   * - 29
     - ``mtt``
     - routed (0 markers), repaired (one round), GDS; partitions from runs 27 and 28
     - -19.5
     - -89.5
     - +5.2
     - 0
     - 0
     - 1,991 / 73,662
     - Closure pass, fourth pass
   * - 30
     - ``mtt_walker``
     - scratch build: pins off the M5 strap pairs, input register late select; routed, one repair round kept, no whole run
     - -14.7
     - -52.3
     - -2.5
     - 0
     - 0
     - 8,845 / 19,810
     - Closure pass, fourth pass
   * - 31
     - ``mtt_walker``
     - scratch: the fourth pass's routed walker through the repair stage with the first route's stop (DRT-1231) forced; rerouted in a new session, round kept
     - -40.5
     - \-
     - +0.6
     - \-
     - 0
     - \-
     - Closure pass, fifth pass
   * - 32
     - ``mtt_bank``
     - rebuilt from the floorplan, repaired (one round), GDS, derated views; SIGNOFF PASS
     - +12.1
     - 0.0
     - +5.5
     - 0
     - 0
     - 3,225 / 9,931
     - Closure pass, fifth pass
   * - 33
     - ``mtt_walker``
     - rebuilt from synthesis, repaired (one round and the second's SLVT swaps), GDS, derated views; open on slack and ir
     - -10.0
     - -65.8
     - +1.2
     - 0
     - 0
     - 8,784 / 19,810
     - Closure pass, fifth pass
   * - 34
     - ``mtt``
     - routed (0 markers), repaired (one round), GDS; partitions from runs 32 and 33; slack and lvs failed only on their pending rows, levels open
     - +9.4
     - 0.0
     - +5.4
     - 0
     - 0
     - 2,025 / 73,662
     - Closure pass, fifth pass
   * - 35
     - ``mtt``
     - whole run of run 34's layout again with the stale pending rows removed: SIGNOFF OPEN on levels only, 28 checks pass
     - +9.4
     - 0.0
     - +5.4
     - 0
     - 0
     - 2,025 / 73,662
     - Closure pass, fifth pass
   * - 36
     - ``mtt_bank``
     - rebuilt from the grid stage (macro grid without halo), repaired (one round), GDS, views indexed by input transition; SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, sixth pass
   * - 37
     - ``mtt_walker``
     - rebuilt from synthesis with the tree stage's delay chains removed, repaired (three rounds), GDS, views; ir failed only on its pending row (VSS 0.60%), slack open on hold
     - +5.8
     - 0.0
     - -4.6
     - 0
     - 0
     - 8,984 / 19,810
     - Closure pass, sixth pass
   * - 38
     - ``mtt_walker``
     - whole run of run 37's layout again with the ir row removed
     - +5.8
     - 0.0
     - -4.6
     - 0
     - 0
     - 8,984 / 19,810
     - Closure pass, sixth pass
   * - 39
     - ``mtt``
     - rebuilt from its sources with run 36's and 37's views; detailed route stopped on one M6 short at the walker's west edge, also after two routes again in a new session; no whole run
     - \-
     - \-
     - \-
     - 0
     - 1
     - \-
     - Closure pass, sixth pass
   * - 40
     - ``mtt_walker``
     - repair stage again from the sixth pass's routed database (b6f1d88, three rounds and the swap pass), views; whole run judged the sixth pass's GDS (not rewritten, see the record), so drc and lvs failed
     - +6.2
     - 0.0
     - -1.6
     - 0
     - \-
     - 8,985 / 19,810
     - Closure pass, seventh pass
   * - 41
     - ``mtt_walker``
     - run 40's layout with its GDS written; SIGNOFF OPEN on slack only (hold on one input)
     - +6.2
     - 0.0
     - -1.6
     - 0
     - 0
     - 8,985 / 19,810
     - Closure pass, seventh pass
   * - 42
     - ``mtt``
     - rebuilt from its sources with run 41's and 36's views; routed with 4 markers against the walker's abstract, repaired (two rounds), GDS; SIGNOFF FAIL on routing (those 4), drc (2 M6 bends), slack (hold on 7 inputs)
     - +3.6
     - 0.0
     - -1.4
     - 0
     - 4
     - 2,018 / 73,662
     - Closure pass, seventh pass
   * - 43
     - ``mtt_bank``
     - rebuilt from synthesis on a new machine, repaired (one round), GDS, views; SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, eighth pass
   * - 44
     - ``mtt_walker``
     - rebuilt from synthesis, repaired with input-port hold margins (fba1650); SIGNOFF FAIL: 157 delay cells shared names with nets, which Yosys refused (eight checks)
     - -5.4
     - \-
     - +0.5
     - 0
     - 0
     - 8,983 / 19,810
     - Closure pass, eighth pass
   * - 45
     - ``mtt_walker``
     - run 44's layout with its final stage's renaming (57c68e0); SIGNOFF OPEN on slack only (setup on one SRAM read path)
     - -5.4
     - -5.4
     - +0.5
     - 0
     - 0
     - 8,983 / 19,810
     - Closure pass, eighth pass
   * - 46
     - ``mtt``
     - rebuilt from its sources with run 45's and 43's views; routed with 0 violations, repaired; SIGNOFF FAIL only on the pending rows routing and drc, which no longer fail (removed); open slack (setup on reg_ack), levels
     - -13.5
     - -26.9
     - +5.6
     - 0
     - 0
     - 2,039 / 73,662
     - Closure pass, eighth pass
   * - 47
     - ``mtt_walker``
     - rebuilt from synthesis with the cached-flag select (df85c2b), repaired (two rounds); SIGNOFF OPEN on slack only (setup on the response tag inputs into held_context)
     - -5.7
     - -28.6
     - +1.1
     - 0
     - 0
     - 8,897 / 19,810
     - Closure pass, ninth pass
   * - 48
     - ``mtt``
     - rebuilt from synthesis with run 47's views, the underated views (1707eb4) and the grid via rule (f51dabc); stopped after sdc FAILED on the views' derates under 5%
     - +14.6
     - \-
     - +5.7
     - 0
     - \-
     - 2,034 / 73,662
     - Closure pass, ninth pass
   * - 49
     - ``mtt``
     - run 48's layout with timing.depth_derates given its reason; SIGNOFF OPEN on levels only
     - +14.6
     - 0.0
     - +5.7
     - 0
     - 0
     - 2,034 / 73,662
     - Closure pass, ninth pass
   * - 50
     - ``mtt_bank``
     - the eighth pass's layout, signed off again after the walker RTL change; SIGNOFF PASS
     - +10.2
     - \-
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, ninth pass
   * - 51
     - ``mtt_walker`` ECO 2
     - ECO stage trial on the eighth pass's routed walker (6 threads), with 7fe22ab; 606 instances added
     - -433.6
     - -70,605.8
     - -12.4
     - 0
     - 0
     - \-
     - Closure pass, ninth pass
   * - 52
     - ``mtt_walker`` ECO 2
     - ECO stage trial with the reworked patch writer and repair (3 threads); 318 instances added
     - -285.6
     - -17,959
     - -2.5
     - 0
     - 0
     - \-
     - Closure pass, ninth pass
   * - 53
     - ``mtt_bank``
     - the eighth pass's layout, signed off again after the walker RTL change (d09432c); SIGNOFF PASS
     - +10.2
     - \-
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, tenth pass
   * - 54
     - ``mtt_walker``
     - rebuilt from synthesis with the context-bit decode and lane code bit 1 (d09432c), repaired (three rounds); stopped after slack: setup passes, hold -3.2 ps at FF on grsp_w_tag[1], structure FAILED on the unread tag bits
     - +0.6
     - 0.0
     - -3.2
     - 0
     - 0
     - 8,751 / 19,810
     - Closure pass, tenth pass
   * - 55
     - ``mtt_walker``
     - run 54's layout (the four-round repair did not keep its fourth round) with the unread tag bits listed (264e345); SIGNOFF FAIL on clocks (clock slew 74.8 ps at TT at one pin), open on slack (hold -3.2 ps at FF on grsp_w_tag[1])
     - +0.6
     - 0.0
     - -3.2
     - 0
     - 0
     - 8,751 / 19,810
     - Closure pass, tenth pass
   * - 56
     - ``mtt_walker`` ECO 2
     - ECO stage trial on run 54's layout (3 threads); the setup repair stopped at its first buffer (RSZ-3006); 305 instances added
     - -304.0
     - -26,644
     - -11.0
     - 0
     - 0
     - \-
     - Closure pass, tenth pass
   * - 57
     - ``mtt_walker`` ECO 2
     - ECO stage trial with sizing then buffering (4ac9643, 3 threads); 309 instances added
     - -128.3
     - -16,349
     - -16.5
     - 0
     - 0
     - \-
     - Closure pass, tenth pass
   * - 58
     - ``mtt_walker``
     - rebuilt from the clock tree stage with balance chains split by location (4995718), repaired (three rounds and a hold round); SIGNOFF PASS
     - +10.1
     - 0.0
     - +1.4
     - 0
     - 0
     - 8,748 / 19,810
     - Closure pass, eleventh pass
   * - 59
     - ``mtt``
     - rebuilt from synthesis with run 58's walker views, repaired (three rounds); stopped after lvs: routing FAILED (8 end-of-line keep-out markers at four walker pins' ends), slack FAILED (setup -0.4 ps, ``u_walker/reg_ack`` into a clock gate)
     - -0.4
     - -0.4
     - \-
     - 0
     - 8
     - \-
     - Closure pass, eleventh pass
   * - 60
     - ``mtt``
     - rebuilt from synthesis with the abstract of 93ebf68, repaired (three rounds); SIGNOFF FAIL on levels only (no bank run has judged the bank's current GDS); flat timing -11.8 ps
     - +0.3
     - 0.0
     - +3.4
     - 0
     - 0
     - 2,023 / 73,662
     - Closure pass, eleventh pass
   * - 61
     - ``mtt_bank``
     - sign-off of the current GDS (the tenth pass's repair rerun); SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, twelfth pass
   * - 62
     - ``mtt``
     - sign-off of run 60's layout after run 61; SIGNOFF PASS at every level; flat timing -11.8 ps
     - +0.3
     - 0.0
     - +3.4
     - 0
     - 0
     - 2,023 / 73,662
     - Closure pass, twelfth pass
   * - 63
     - ``mtt``
     - trial: 30 ps setup margin before routing and BUFx12 drivers at the partitions' clock pins; repaired (one round, not kept); not kept, flat timing -36.7 ps
     - -27.5
     - \-
     - -6.4 (SS)
     - 0
     - 0
     - \-
     - Closure pass, twelfth pass
   * - 64
     - ``mtt``
     - trial: 30 ps setup margin and 60 um wire length limit; stopped at global route (94 overflows); not kept
     - \-
     - \-
     - \-
     - 94
     - \-
     - \-
     - Closure pass, twelfth pass
   * - 65
     - ``mtt``
     - rebuilt from synthesis with the response arbiters' tag grant (a616a31), repaired (one round); SIGNOFF FAIL on levels only (the partitions' runs predate the RTL change); flat timing -7.6 ps
     - +10.7
     - 0.0
     - +5.1
     - 0
     - 0
     - 2,059 / 73,662
     - Closure pass, twelfth pass
   * - 66
     - ``mtt_bank``
     - sign-off again at a616a31 (same GDS); SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, twelfth pass
   * - 67
     - ``mtt_walker``
     - sign-off again at a616a31 (run 58's layout); SIGNOFF PASS
     - +10.1
     - 0.0
     - +1.4
     - 0
     - 0
     - 8,748 / 19,810
     - Closure pass, twelfth pass
   * - 68
     - ``mtt``
     - sign-off of run 65's layout after runs 66 and 67; SIGNOFF PASS at every level; flat timing -7.6 ps; netlist freeze at a616a31
     - +10.7
     - 0.0
     - +5.1
     - 0
     - 0
     - 2,059 / 73,662
     - Closure pass, twelfth pass
   * - 69
     - ``mtt_bank``
     - rebuilt from synthesis at bf56c66 on a new build machine (same sources, same 20,124 cells); SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, thirteenth pass
   * - 70
     - ``mtt_walker``
     - rebuilt from synthesis at bf56c66 (6 threads): placement -14.3 ps, clock tree -55.5 ps, global route -100.0 ps, detailed route 0 violations; the repair stage's first round (5,924 SLVT swaps) read -106.5 ps and was not kept; the stage ended with the session, in its setup repair, with no final database
     - -129.6
     - \-
     - -21.8
     - 0
     - 0
     - \- / 19,810
     - Closure pass, thirteenth pass
   * - 71
     - ``mtt_bank``
     - sign-off again at a16e9e4 (run 69's layout; the bank's sources did not change); SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, fourteenth pass
   * - 72
     - ``mtt_walker``
     - rebuilt from synthesis at a16e9e4 (6 threads): 55,518 cells, placement -0.4 ps, clock tree -251.0 ps before repair; the build machine was replaced during the clock tree stage's setup repair, with no database after placement kept
     - -251.0
     - \-
     - \-
     - \-
     - \-
     - \- / 19,810
     - Closure pass, fourteenth pass
   * - 73
     - ``mtt_bank``
     - rebuilt from synthesis at a16e9e4 on a new build machine (4 threads; same 20,124 cells and 13.5% SLVT as run 69); SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, fourteenth pass
   * - 75
     - ``mtt_bank``
     - the repair stage again at 04b2794 (hold delay cells' nets renamed), from run 73's routed database: the same figures and final timing; SIGNOFF PASS
     - +10.2
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, fourteenth pass
   * - 74
     - ``mtt_walker``
     - rebuilt from synthesis at a16e9e4 on the new machine (6 threads): placement -0.4 ps, clock tree -18.3 ps, global route -73.6 ps (no overflow), detailed route 0 violations; the repair stage ran three times (a16e9e4, 04b2794, ae19c11; rounds -497.7, -497.7 and -166.5 ps after their route, a scratch copy -154.2 ps) and kept no round
     - -115.9
     - -67,483.4
     - -12.9
     - 0
     - 0
     - 9,148 / 19,810
     - Closure pass, fourteenth pass
   * - 76
     - ``mtt_walker``
     - sign-off of run 74's layout; SIGNOFF FAIL on slack and electrical (116 slew pins), 26 checks pass, IR 0.514%, 34.08 mW
     - -115.9
     - \-
     - -15.0
     - 0
     - 0
     - 9,148 / 19,810
     - Closure pass, fourteenth pass
   * - 77
     - ``mtt_bank``
     - the repair stage again at ae19c11 (no layer adjustment on M4 and above in its incremental route), from run 73's routed database; SIGNOFF PASS, IR 0.694%
     - +11.0
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, fourteenth pass
   * - 78
     - ``mtt_walker``
     - laid out from synthesis at 2ecf7c1 (6 threads): 60,616 cells at synthesis; placement -1.6 ps (63,104 cells, 47.5%), clock tree -1.1 ps (71,560 cells, 53.7%), global route -243.0 ps with 800,020 um of wire and no overflow after extra iterations; detailed route stopped
     - -243.0
     - -186,173.8
     - -48.2
     - 0
     - \-
     - 9,892 / 19,810
     - Closure pass, fifteenth pass
   * - 79
     - ``mtt_bank``
     - sign-off of run 73's layout (the repair stage of run 77) at 2ecf7c1; SIGNOFF PASS, 28 checks
     - +11.0
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, fifteenth pass
   * - 80
     - ``mtt_walker``
     - laid out from synthesis at 1d6c1ed (6 threads): 61,871 cells at synthesis; placement -7.1 ps (63,753 cells, 48.3%), clock tree -43.3 ps (71,652 cells, 54.2%), global route -194.6 ps with 804,177 um of wire; detailed route stopped
     - -194.6
     - -105,263.8
     - -31.5
     - 0
     - \-
     - 9,976 / 19,810
     - Closure pass, fifteenth pass
   * - 81
     - ``mtt_bank``
     - sign-off of the same layout at 1d6c1ed; SIGNOFF PASS, 28 checks
     - +11.0
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, fifteenth pass
   * - 82
     - ``mtt_walker``
     - laid out from synthesis at 144b293 (6 threads): 57,289 cells at synthesis; placement +0.1 ps (60,252 cells, 45.5%), clock tree -2.9 ps (68,486 cells, 51.8%), global route -115.1 ps (703,418 um), detailed route 0 violations at -176.0 ps, hold -19.7 ps at FF, 116 slew pins; repair round 1 -213.9 ps, not kept; stopped in round 2
     - -176.0
     - \-
     - -19.7
     - 0
     - 0
     - 9,532 / 19,810
     - Closure pass, fifteenth pass
   * - 83
     - ``mtt_bank``
     - sign-off of the same layout at 144b293; SIGNOFF PASS, 28 checks, 23.55 mW
     - +11.0
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, fifteenth pass
   * - 84
     - ``mtt_walker``
     - a variant of 144b293 in a worktree, not committed (leaf check held a cycle, neighbour compare registered): placement -0.1 ps (59,385 cells, 45.1%), clock tree -15.9 ps, global route -197.0 ps (722,858 um), detailed route 0 violations at -250.3 ps, 530 slew pins; stopped in its repair stage
     - -250.3
     - \-
     - -66.1
     - 0
     - 0
     - 9,531 / 19,810
     - Closure pass, fifteenth pass
   * - 85
     - ``mtt_walker``
     - rebuilt from synthesis at 65cacdf (RTL of 144b293; signal wire estimate scaled by 1.2, SDFH flops sizable, repair at global route; 6 threads): placement -14.1 ps (61,449 cells, 46.2%), clock tree -31.7 ps, global route -62.4 ps before repair and -16.4 ps after its setup repair (702,794 um); stopped in the global route's hold repair, since run 86 was ahead
     - -16.4
     - \-
     - \-
     - 0
     - \-
     - \-
     - Closure pass, sixteenth pass
   * - 87
     - ``mtt_bank``
     - sign-off at 3d37740 (run 73's layout, with run 77's repair stage), since the walker's RTL changed; SIGNOFF PASS, 28 checks
     - +11.0
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, sixteenth pass
   * - 86
     - ``mtt_walker``
     - rebuilt from synthesis at 29acf12 (held leaf check, the flow of 65cacdf; 6 threads): placement -0.5 ps (60,381 cells, 45.7%), clock tree -3.3 ps, global route -16.0 ps before repair and -3.6 ps after it (690,116 um), detailed route 0 violations at -15.9 ps, hold +1.2 / +3.2 ps, 74 slew pins; repair stage (7b065cb, one full round with no setup repair margin, the hold round, the last threshold voltage pass) setup +6.0 ps, hold +15.1 / +5.8 ps, 13 slew pins; the stage again at 4f8b084 gave the same figures
     - +6.0
     - 0.0
     - +5.8
     - 0
     - 0
     - 9,785 / 19,810
     - Closure pass, sixteenth pass
   * - 88
     - ``mtt_bank``
     - repair stage, final stage, GDS and views made again at 4f8b084 (the repair script changed; the bank's settings did not), then signed off; SIGNOFF PASS, 28 checks, IR 0.703%, 23.55 mW
     - +11.0
     - 0.0
     - +7.2
     - 0
     - 0
     - 3,250 / 9,931
     - Closure pass, sixteenth pass
   * - 89
     - ``mtt``
     - rebuilt from synthesis on run 86's walker views (8 threads): global route +1.8 ps, detailed route 1,421 s, repair stage -51.0 ps to +15.2 ps in two rounds (hold +15.9 / +4.9 ps, 0 slew pins), final stage and merged GDS; the flow's own figures, not signed off
     - +15.2
     - 0.0
     - +4.9
     - 0
     - 0
     - \-
     - Closure pass, sixteenth pass
   * - 90
     - ``mtt_walker``
     - sign-off of run 86's layout at 89a6110 (``-j 6``); SIGNOFF FAIL: slack's 36 timing items pass (the check failed only on its pending row ``mtt_walker:slack``, removed after the run), electrical open (13 slew pins), 26 checks pass (mutants 86.7% and 95%, IR 0.51%)
     - +14.6
     - 0.0
     - +5.8
     - 0
     - 0
     - 9,785 / 19,810
     - Closure pass, sixteenth pass
   * - 91
     - ``mtt_walker``
     - repair stage, final stage, GDS and views made again from run 86's routed database at b99b68e (two full repair rounds, 6 threads): round 1 as in run 86 (setup +2.2 ps, 13 slew pins), round 2 sized up ``fanout14123`` on routed slew and added 2 delay cells (20 nets routed again): setup +5.7 ps, hold +15.1 / +5.9 ps at SS / FF, 0 slew pins, 0 router violations, 69,166 cells, 53.2%, SLVT 8.9%; 2,268 s; the flow's own figures
     - +5.7
     - 0.0
     - +5.9
     - 0
     - 0
     - 9,785 / 19,810
     - Closure pass, seventeenth pass
   * - 92
     - ``mtt``
     - made again from its placement stage on run 91's walker views (8 threads): global route +1.8 ps, detailed route 0 violations (426,370 um, 1,379 s), repair stage -50.4 ps to +0.7 ps in one round (hold +12.6 / +3.5 ps, 0 slew pins, 467 s), final stage and merged GDS, 15,502 cells; the flow's own figures
     - +0.7
     - 0.0
     - +3.5
     - 0
     - 0
     - 2,042 / 73,662
     - Closure pass, seventeenth pass
   * - 93
     - ``mtt_walker``
     - sign-off of run 91's layout at b99b68e (``-j 6``), stopped after 21 checks had passed, since electrical failed only on its pending row ``mtt_walker:electrical`` (no slew pin left), which was then removed
     - \-
     - \-
     - \-
     - 0
     - 0
     - 9,785 / 19,810
     - Closure pass, seventeenth pass
   * - 94
     - ``mtt_walker``
     - sign-off of run 91's layout at 2d7a7f1 (``-j 6``, 38 minutes): **SIGNOFF PASS**, 28 checks (mutants 86.7% and 95%, coverage 99.5% and 99.4%, IR 0.51%, 36.35 mW)
     - +14.3
     - 0.0
     - +5.9
     - 0
     - 0
     - 9,785 / 19,810
     - Closure pass, seventeenth pass
   * - 95
     - ``mtt``
     - the project's own checks (``make own-checks``) on run 92's top and the partitions' final databases at 2d7a7f1: 6 pass; flat_timing fails (setup -13.1 ps at slow/func on 11 endpoints), ir_split fails (no sign-off report of the top or the walker yet: the walker's sign-off was running)
     - -13.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - Closure pass, seventeenth pass
   * - 96
     - ``mtt``
     - sign-off of run 92's layout at 10562d6 (``-j 8``, 29 minutes): **SIGNOFF PASS**, 29 checks (levels on the bank's run 88 and the walker's run 94; IR 1.19%, 136.57 mW, mutants 93.3% and 100%, coverage 99.4% and 99.3%); the base revision signs off at every level
     - +0.7
     - 0.0
     - +3.5
     - 0
     - 0
     - 2,042 / 73,662
     - Closure pass, seventeenth pass
   * - 97
     - ``mtt``
     - ``make check-ir_split`` on runs 96, 94 and 88's reports: PASS (through a bank 1.895%, through the walker 1.701%, against 3.0%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Closure pass, seventeenth pass
