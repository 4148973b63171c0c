Top level from placement to GDS
===============================

The top (``mtt``) is built by ``flow/top.mk`` from its synthesized netlist and the
partitions' abstracts and timing views. Every stage saves its database and runs again
only when the hash of its inputs, of the partition views it reads or of its settings
changes (``build/flow/mtt/*.hash``). The stages and their wall times on 4 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - database
     - time (s)
   * - synthesis
     - ``synth-mtt``
     - ``1_2_yosys.v``
     - 25
   * - floorplan, partitions on track
     - ``floorplan-mtt``
     - ``2_floorplan.odb``
     - 17
   * - scan flops, partition chains
     - ``scan-mtt``
     - ``3_scan.odb``
     - 17
   * - power grid, bump feed points
     - ``floorplan-mtt``
     - ``4_pdn.odb``
     - 17
   * - global placement, top chains
     - ``global-place-mtt``
     - ``5_1_global_place.odb``
     - 41
   * - repair, detailed placement
     - ``place-mtt``
     - ``5_2_place.odb``
     - 23
   * - clock tree, setup and hold repair
     - ``cts-mtt``
     - ``6_cts.odb``
     - 235
   * - global route
     - ``global-route-mtt``
     - ``7_1_global_route.odb``
     - not finished

Placement ends at +8.6 ps of setup slack and +12.5 ps of hold slack at the slow corner,
with ideal clocks, 11,592 cells of the top's own (8.8% of the free core).

Partitions on track
-------------------

M4 and M6 are on-grid-only layers in the kit, so a partition pin off the top's tracks
cannot be reached by a straight wire. The partitions stood at their outline positions,
and every one of their 2,800 pins was off track, the walker's included. The floorplan now
moves each partition by less than one track pattern (0.192 um), toward its channel, to
the nearest position that puts its pins on track. The walker moves west and the east banks
follow it, so no channel grows (west 11.964 um, east 12.000 um, between the banks 11.880
um).

``place_macro`` could not be used. It refuses an instance outside the core rows
(MPL-0034), and the partitions touch the die edge. Asked to place the y-mirrored banks, it
stopped with MPL-0005 (``Couldn't align pin u_bank2/miss_slot[2] from the
RightWayOnGridOnly layer M6 with the track-grid``). The bank's M4 pins sit 0.012 um past an
M4 track and its M6 pins 0.016 um past an M6 track; mirroring in y doubles the difference,
which no shift can undo on both grids. Banks 2 (MX) and 3 (R180) therefore have their 330
M4 pins on track and their 328 M6 pins off by 0.008 um. The router's pin access found an
access point for every partition pin (``#macroNoAp = 0``). The lasting fix is in the
partitions' flow: an M6 track offset that differs from M4's by a multiple of 0.008 um at
every level, or bank pins on M4 only.

Scan
----

The top's 1,182 functional flops became SDFH after synthesis; the four flops of the two
reset synchronizers stay plain. Chains 24 (clk, with the gated regions) and 25 (ring_clk)
are threaded after global placement from their ``scan_in`` pin to the nearest flop each
time. The partitions' chain ends drive ``scan_out[23:0]`` in place of the RTL's tie-offs.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 15, four per bank
     - clk
     - 1,075 or 1,076
   * - 16 to 23, walker
     - clk
     - from the walker's own report
   * - 24, top
     - clk
     - 1,030 (1,812 um of chain wire)
   * - 25, top
     - ring_clk
     - 152 (265 um)

In the flow's own mode ``scan_en`` is free, so its 1,200 loads were timed at the
functional period and took most of the setup repair at placement (-29.8 ps, TNS -9,624
ps). The SDC now cuts setup from ``scan_en`` in that mode only, with its reason; the
sign-off modes hold it by case analysis. Chain 25's ports were timed against clk while its
flops run on ring_clk, which the 909 ps bound on clk to ring_clk paths failed by 49 ps;
they are now timed against ring_clk.

Power grid
----------

The top's rails and M5/M6 straps serve its own rows; M7 straps (0.544 um at 10.8 um)
run over everything and meet the partitions' M6 supply pins; M8 and M9 (1.6 um at 12.5
um) cross the die. The V6 and V8 arrays take explicit cut pitches (0.078 and 0.114 um),
and M8 and M9 get the extraction rules' resistance for the flow's own grid checks.

Each rail's bumps stand on a 50 um grid centred on the die, the VSS grid 25 um east of
the VDD grid, wherever a whole 16 um pad fits: 35 VDD and 30 VSS bumps. Each bump feeds
its rail at points 4 um apart along every M9 strap of the rail under its pad, 280 points
for VDD and 240 for VSS. The stage writes them to
``build/flow/mtt/reports/4_pdn_bump_sources.txt``, the same points stand under
``[power]`` sources in the top's sign-off configuration, and
``make check-power-sources-mtt`` compares the two (it failed on a copy with one point
moved by 0.08 um). The drop has not been computed: no routed database of the top exists
yet.

Clock tree
----------

Every register of the core clock, flat, is to arrive at one target (``TOP_CLOCK_TARGET``,
500 ps at the slow corner). A partition's clock pin gets the target less the partition's
own mean register insertion, read from its flow's reports (the bank's 260.8 ps and the
walker's 383.6 ps from their clock tree summaries, in this run). The top's own registers
are delayed to the target behind their gates. The stage ends with
``build/flow/mtt/reports/6_cts_summary.txt`` and ``6_cts_groups.txt``.

The tree took six runs to settle. Each row is one change and what it showed:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - result
   * - 1
     - tree builder over all sinks, balancing left on
     - 135 delay buffers, every partition pin near 880 ps, 2,394 hold buffers before
       repair stopped (RSZ-0060)
   * - 2
     - balancing off (``-no_insertion_delay``)
     - partitions 230 to 380 ps; the AXI gate (ICGx1) drove its tree's root 100 um away,
       240 ps and a 440 ps slew
   * - 3
     - our leaf delays loaded every sink of a leaf net
     - partition chains ran in series behind register leaves, bank 2 at 1,050 ps; leaf
       delays now take the registers only
   * - 4
     - coarse gates cloned within 40 um
     - AXI registers 461 to 542 ps, but their shared enable arrived 200 ps late at 20 copies
   * - 5
     - partition and gate pins on branches of their own from the port
     - partition pins met their targets within 9 ps; top registers 496 to 534 ps
   * - 6
     - root buffer at the port, clusters for the other sinks, gates cloned within 60 um
     - below

Figures of the last run (slow corner unless stated):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - top registers on clk, min / mean / max (1,032 pins)
     - 440.2 / 487.7 / 515.8 ps
     - 500
   * - top register skew, slow / fast
     - 75.6 / 32.8 ps
     - 100 flat
   * - bank clock pins (0 to 3)
     - 239.7, 238.0, 229.6, 227.1 ps
     - 239.2
   * - walker clock pin
     - 122.4 ps
     - 116.4
   * - flat means, banks 0 to 3 and walker
     - 500.5, 498.8, 490.4, 487.9, 506.0 ps
     - 500
   * - flat range with the partitions' own spread (bank 201 to 262, walker 336 to 396 ps)
     - about 429 to 518 ps
     - 100 ps skew, 590 ps insertion
   * - ring_clk registers (154 pins)
     - 72 to 158 ps
     - no target
   * - clock cells of the top
     - 907
     -

The partitions' views now carry their trees, so the flat figures above rest on the
clock tree reports of the banks' routed database and of the walker's clock tree stage.
None of it is measured flat yet: the flat timing script has not been run on this
database.

Timing after the tree:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - slow
     - -191.6
     - +18.0
   * - fast
     - +151.5
     - +5.3

The setup miss is the AXI coarse gate's enable. It takes the partitions' raw
``miss_valid``: from bank 3 the bank's own arc gives 506 ps after its pin, and the top's
OR of the five sources and the wire to the gate's copies another 520 ps, while the gate's
clock comes 200 ps before its registers' (its own subtree). This is in the RTL: the
enable of a coarse gate should come from a register on the free clock one cycle ahead,
as the specification's clock gating section says of the partitions.

Hold repair inserted 2,555 buffers. Before repair 801 endpoints failed, mostly
``m_axi_rdata`` into ``r_data_q`` (256), ``r_data_q`` into ``fill_data`` (238) and the
walker's descriptor miss into ``pending_line_q`` (47). Each branch now starts at the port,
so two registers on different branches share almost no clock path, and the 5% early and
late derates on 500 ps of insertion cost about 50 ps on every such path.

Global route
------------

Global routing did not converge, so detailed routing, fill, the final stage and the GDS
were not run. With the stage's 20 congestion iterations the router had printed nothing
after 30 minutes and was stopped. Trial runs of 5 iterations that are allowed to finish
congested give the overflow below (track-gcells, all layers):

.. list-table::
   :header-rows: 1

   * - placement
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - density 0.55, timing-driven
     - 30,775
     - 98,982
     - 6,239
     - 13,772
     - 1,477
     - 1,445
     - 152,690
   * - density 0.35, timing- and routability-driven
     - 29,275
     - 92,905
     - 5,159
     - 11,703
     - 1,736
     - 1,364
     - 142,142

Spreading the channels' cells changed little, so density is not the cause. Of the first
20,000 congestion markers (the router writes no more), nine in ten lie over the
partitions, on gcells that the router gives no capacity at all, vertical ones over the
walker included, where M7 is free but for the grid's straps (11% of its width). That is
not understood yet and is the first thing to find. The rest lie in the two vertical
channels between y 80 and 140 um, where the response crossbar runs: there bank 0's
responses go down to the walker's host port and bank 2's up to its guest port, so about
650 signals cross the channel at mid-height against the plan's 380 (one response bus and
the lookups), on 770 raw tracks.

The picture ``build/flow/mtt/7_1_congestion_trial.png`` shows the heat map of the trial.

Not run: detailed route, fill, ``6_final`` and its SPEF, the GDS merge, and every
sign-off check on the top.

The cause of the overflow over the partitions, found in the next pass: the partitions'
abstracts (``flow/scripts/views.tcl``) obstructed M1 to M6 over the whole outline, which
the abstract writer's bloat (``write_abstract_lef -bloat_occupied_layers``) gives by
itself too. The global router then gave those gcells no capacity on any layer but M7
(its resources were 296,535 on M6 and 302,468 on M7 over the whole die), so every signal
between the partitions had to go through the 12 um channels. Those need far more: on each
side, the response buses of two banks to the walker's guest and host ports cross the
channel's mid-height (bank 0's responses leave at y 134 to 172 um for the host port at 44
to 99 um, bank 2's at 59 to 97 um for the guest port at 145 to 197 um), and the fill bus
runs the full height to the south banks, about 900 signals against about 625 vertical tracks
in a 12 um channel.

The bank routes only a tenth of its M6 tracks (16,037 um of wire in the routed bank) and
a sixth of its M5. The abstracts now obstruct M1 to M4 over the outline and give the
partition's own M5 and M6 shapes, each grown by one minimum spacing
(``write_abstract_lef -bloat_factor 1``): 26% of the bank's M5 and 23% of its M6 are then
covered. The top's own M5 and M6 straps still stop at the partitions (``pdngen`` runs with
the outlines held on those layers). A 5-iteration trial of the top's global route with the
same adjustments (0.30 on M2, 0.10 above) then had:

.. list-table::
   :header-rows: 1

   * - abstract
     - M6 resources
     - M7 resources
     - overflow after 5 iterations
   * - M1 to M6 over the outline
     - 302,468
     - 296,535
     - 104,316
   * - M1 to M4 over the outline, own M5 and M6 shapes
     - 931,361
     - 993,198
     - 27,826

Of the remaining markers, nine in ten are again over the partitions, now on vertical gcells
under the top's M7 supply straps (0.544 um wide on 0.57 um gcells), where the partition's
own M5 shapes leave no vertical track either; the nets are the response buses (``rsp_data``),
their buffers and the fill bus.
Route of the top
----------------

With the partitions taken shape by shape for the global route itself (the masters get the
class CORE after pin access and BLOCK again before repair; ``flow/scripts/top_global_route.tcl``),
a 5-iteration trial went from 27,826 to 14 overflow in 31 s, and the stage's own route
converged with no overflow. The top was then rebuilt from its floorplan on the partitions'
final views (bank fourth route, walker second route) at eight threads (``make TOP_CORES=8
gds-mtt``):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - registers 513.1 ps mean at SS, skew 28.9 ps; partition pins set from the partitions'
       means (bank 291.5 ps, walker 360.9 ps); setup +2.1 ps, hold +9.8 ps (fast)
   * - global route and repair
     - no overflow, 440,957 um; setup +0.4 ps at SS, hold +9.5 ps at FF
   * - detailed route
     - 6,507 violations after the first pass, 0 at the end, 26.7 minutes; 0 antenna
       violations; 44,807 fillers
   * - final (OpenRCX)
     - setup -14.8 ps (TNS -15.0 ps) at SS, hold -3.7 ps at FF; 11,729 cells, 10.6% of the
       top's free core, 6.8% SLVT
   * - clock at the top's registers
     - 499.2 / 538.9 / 572.7 ps at SS (skew 73.5 ps), 285.8 / 328.4 / 349.2 ps at FF
   * - GDS
     - the partitions' GDS merged, SRAM cells empty (``GDS_ALLOW_EMPTY``)

The routed top uses M5 to M7 over the partitions' edges next to the channels, as the
picture (``doc/images/mtt_routed.png``) shows. The west mouth's stage report counts the
nets across its cut (M2 52, M4 131 of 248 tracks, M6 45); its line "overflow markers in the
mouth: 7" comes from congestion reports of earlier trials left in the reports folder, which
the stage reads by pattern: this route had none. The detailed route of the top before the
pin and abstract changes was a trial on the earlier views, stopped at 295 violations after
ten passes.
