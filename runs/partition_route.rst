Partition routing and the first whole sign-off run of the bank
==============================================================

The first routed bank came from the clock tree of bank run 5 in ``runs/partition_clock_trees.rst``,
global route with repair at both corners, and detailed route at four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - no overflow, M3 at 52% of its tracks; after repair setup -30.6 ps (TNS -507.5 ps) at
       the slow corner and hold 0.0 ps at the fast corner
   * - detailed route
     - 0 violations after the last iteration, 0 antenna violations (the kit has no antenna
       rules), about 10 minutes
   * - extracted (OpenRCX)
     - setup -60.8 ps (TNS -3,293 ps), hold -2.8 ps at the fast corner, 46.9% utilization,
       10.9% SLVT

The incremental global router took over half an hour on the repaired nets of the first
attempt (``grt::FastRouteCore::getCongestionNets`` in ``endIncremental``), so the stage now
routes afresh after its repairs, in 2.5 minutes.

Sign-off on that database
-------------------------

``signoff run signoff/mtt_bank.toml`` (both modes, every check) found, besides the timing misses
above:

- 39 shorts between M6 signal pins on the east edge and the M6 supply straps, which run out to
  the edge to form the supply pins (``routing``, ``lvs``), and M6 spacing and bend markers at the
  same pins (``drc``).
- The cloned leaf gates' test enables at 0.85 ns of slew, because ``scan_en`` was buffered before
  the gates were cloned (``electrical``).
- 219 register clock pins over the 60 ps slew limit at the typical corner, behind leaf gates
  that drove 16 registers spread over more than 12 um, and behind balance chains whose last
  BUFx4 drove a whole leaf net (``clocks``).
- Every gate-level bench run fails at the first ring clock edge, while ``ring_rst_n`` is low,
  on a flit that the ring station's flops started with (``gatesim``). The RTL bench starts every
  flop at zero and hides it.
- ``lk_addr[1:0]`` unread, which is by design and is now listed under ``[[allow]]``.

The clock tree stage now moves each signal pin that overlaps a supply strap on its own layer to
the nearest free track (45 pins in the bank, 141 in the walker), buffers ``scan_en`` after the
gates are cloned, splits a gate's group while it spans more than 12 um or holds more than 12
registers, and gives the last buffer of a balance chain the drive of a BUFx12. The bench's reset
window is being corrected on the bench side.

A repair stage on the routed database (``flow/scripts/eco.tcl``) was tried twice on this bank
and failed both times: without a global route loaded, the resizer's first cell swap crashed
in the global router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``), and with a
fresh global route it stopped on RSZ-0074 ("found route to 1 pins, expected 3") for a net that
the router had left to its detailed wires. The stage is kept outside the chain to the final
database, and the last setup and hold misses stay open.

Second route of the bank
------------------------

With the pins moved off the straps, the leaf groups bounded and global route repairing to a
40 ps setup and 12 ps hold margin, the bank routed with no DRC violation and setup -29.6 ps
(19 endpoints) at SS, hold -2.7 ps (one scan path) at FF, 50.6% utilization and 13.6% SLVT.
The whole run (``signoff run signoff/mtt_bank.toml --record``) then left four checks open:
``ir`` (0.745% against 0.5%), ``slack`` (the figures above), ``clocks`` (34 pins up to 66.0 ps
of slew at TT against 60 ps) and ``mutants`` (24 of 30, since raised to 26 of 30 by a second
LRU round in the bench). ``routing``, ``lvs``, ``drc``, ``electrical`` and ``gatesim`` passed.

The walker's global route kept an overflow of 8 in the first column of cells at its west edge,
where its ``wr_`` and ``run_`` pins sit, and each repair at that stage rerouted through the congested
cells (``grt::Graph2D::updateCongestionHistory`` under ``rsz::RepairHold::makeHoldDelay``). Setup
repair ran 20 minutes without finishing a pass and hold repair 25, so the walker keeps the
timing of its clock tree stage and routes with the overflow left to the detailed router.

Route of the walker
-------------------

The walker was routed from its clock tree (insertion 336 / 384 / 396 ps at SS, 1,906 balance
points, 3,118 balance buffers) with no timing repair at global route. Global route ended with
an overflow of 8 at the west pins (M4 1, M5 5, M6 2) and setup -52.3 ps (TNS -6,722 ps) at
SS and hold -18.0 ps (TNS -992 ps) at FF. Detailed routing at eight threads went from 2,966
violations after its first optimization pass to 26 by the sixteenth and 0 at the end. The
extracted walker has setup -66.2 ps (TNS -9,872 ps) at SS and hold -21.2 ps (TNS -867 ps) at
FF, 64,833 cells, 50.8% utilization and 14.3% SLVT. Its whole sign-off run was started as the
pass ended and did not finish.

Third route of the bank
-----------------------

Two changes, each from the second route's sign-off report:

- ``clocks`` had 34 register clock pins over 60 ps of slew at TT. All of them were behind
  leaf clock gates that kept the first group of their registers when the clock tree stage
  cloned them, but stayed where placement had put them, up to 35 um from that group (12 to
  13 fF of wire on an ICGx4). The gate now moves to its first group's centre, as its clones
  do.
- ``ir`` found 0.745% at the host tag SRAM, which draws about 2.9 mW (each of the six SRAMs
  takes about 2.9 mW of the bank's 23.9 mW at the workload) through a 6 x 11 um outline. The
  SRAM grid's M5 straps went from 2.7 um to 1.35 um.

The bank was rebuilt from its power grid stage (``make gds-mtt_bank views-mtt_bank`` at four
threads): clock tree 2.5 minutes (mean register insertion 287.7 ps at SS, 261 before; the
SRAMs at 207.7 to 253.8 ps), global route with repair and no overflow, detailed route with 0
violations and 0 antenna violations. The extracted bank has setup -5.2 ps (TNS -15.8 ps, 4
endpoints) at SS and hold +7.3 ps at FF, 20,195 cells, 51.1% utilization and 12.7% SLVT.

Its whole run (``signoff run signoff/mtt_bank.toml --record``): ``clocks`` passes, so its
pending row went; ``slack`` is open on setup only (-5.2 ps, ``u_mshr.fill_index_q[0]`` to the
host tag SRAM's write data); ``ir`` is open at 0.574% on VDD and 0.705% on VSS. The tag SRAM
now drops 0.51%, and the worst point is a row end beside it (``clkbuf_leaf_134_gated_clk`` at
51.0, 19.2 um), whose current reaches the core grid's M5 straps (5.4 um apart) only through the
0.018 um M1 and M2 rails, about 56 ohm for 2 um of both. The next step is a core M5 pitch of
2.7 um; the grid script is shared with the walker, whose rebuild was already under way, so it
was not changed in this pass.

A hold margin of 25 ps at the walker's clock tree stage (its routed hold came out 25.6 ps
below that stage's estimate) was tried in the same pass: 9,957 endpoints, mostly scan paths,
took 16,743 hold buffers (5,451 at 5 ps), utilization rose to 55.3% and setup to -78.8 ps, and
some endpoints still fell short of the margin. The walker was rebuilt from its clock tree
stage with 5 ps again.

Second route of the walker
--------------------------

The walker was rebuilt from its power grid stage with the scripts of the bank's third route
(leaf gates at their groups' centres, the same grid as before), at six threads, after the 25
ps hold margin trial above was stopped and the margin set back to 5 ps. Clock tree: mean
register insertion 360.9 ps at SS, skew 59.8 ps. Global route without repair kept an overflow
of 15 at the west pins; detailed route ended with 0 violations and 0 antenna violations. The
extracted walker has setup -63.2 ps (TNS -12,119 ps) at SS, hold -20.9 ps (TNS -1,389 ps) at FF
and -17.8 ps at SS, 62,923 cells, 50.0% utilization and 14.5% SLVT.

Fourth route of the bank
------------------------

Two more changes from the third route's reports, and the bank rebuilt from synthesis (its
configuration changed):

- ``ir``: the core grid's M5 straps at 2.7 um (5.4 before) and the SRAM grid's at 0.9 um
  (1.35), set per level in ``flow/partition.mk``; the walker keeps 5.4 and 1.35 um.
- Pins on M4 only. In the top's first detailed route (a trial on the earlier views, stopped
  after ten passes at 295 violations), 421 of the 762 violations after five passes lay at
  the edges of banks 2 (MX) and 3 (R180), whose M6 pins stand 0.008 um off the top's M6
  tracks; with M4 alone every mirrored copy sits on track.

Detailed route went from 8,534 violations after its first pass to 0. The extracted bank has
setup -33.5 ps (TNS -41.8 ps) at SS, worst on ``fill_data`` inputs into ``fill_q_data``, whose
paths carry three hold buffers each (170 ps at SS) under the input budget of 65% of the
period; hold +7.0 ps at FF; 20,172 cells, 51.1% utilization and 12.5% SLVT. Setup at global
route was -2.5 ps.

Its whole run (``signoff run signoff/mtt_bank.toml --record``) passes 24 checks. Open:
``ir`` at 0.637% on VDD and 0.554% on VSS, worst again at the row end beside the host tag
SRAM's keep-out (``clkbuf_leaf_135_gated_clk`` at 51.0, 18.9 um), which the denser straps did
not improve (the likely cause, not tested, is that the core grid's straps stop at the SRAM
grid's halo there); ``slack`` (setup -30.2 ps on two ``fill_data`` inputs, output setup -5.8
ps); and ``electrical``, new in this route: 90 pins over the 0.32 ns slew limit at SS, all on
one select net in the MSHR (124 AO21 inputs, 83 fF on a BUFx10), which the repair at global
route left under the limit on estimated wires. The third route was better on timing and
slew; the fourth was kept because the top needs the bank's pins on M4.

Thread counts and stamps
------------------------

The detailed router's result depends on its thread count, so each level keeps the count its
recorded route was made with (``flow/partition.mk``, ``flow/top.mk``): the bank four, the
walker six, the top eight. After the walker's second route, the grid script's strap pitches
became per-level settings with the walker's values unchanged (5.4 and 1.35 um), so its power
grid stamp no longer matches and ``make`` rebuilds the walker from that stage with the same
settings; that rebuild was not run in this pass.
