=================================
Tongariro-MTT integration notes
=================================

Tongariro-MTT is delivered as one hard block, ``mtt``, of 319.488 x 231.24 um in
ASAP7. It holds four identical bank partitions (``mtt_bank``) and one walker
partition (``mtt_walker``), each hardened on its own and placed in the top as a
block, and the top's own crossbars, AXI read port and register ring station. The
partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry power, and the
block is fed from bumps on M9. Everything seen at the ports is specified in the
Tongariro-MTT interface. These notes give what the chip team needs to place,
time and feed the block.

The base revision is delivered first and the ECO revision later (section ECO
revision). ``make handoff`` builds the base revision's views into
``build/handoff/base`` (section Views). The block is not signed off yet. The open
checks and their figures are in the README and in ``signoff/pending``.

Figures below name the run they come from. Unless stated otherwise, they are from
the closure pass (runs 19 to 21 in the table of runs, runs: Closure pass): the
bank and the walker routed, repaired and run whole, and the top's second route,
which stopped in detailed routing. The top's routed figures are therefore open,
and the figures of its clock tree stage (run 21) date from before its reset
registers changed (commit 272dab3). Timing is at SS (0.63 V,
100 C) for setup and FF (0.77 V, 0 C) for hold, with 5% OCV and 30 ps of setup
uncertainty.


Floorplan
=========

The banks sit in the four corners and the walker in the spine between the bank
columns, with the AXI region above it and the ring region below it. Each
partition is moved by less than one track pattern so that its pins fall on the
top's tracks, so the channels come out slightly under 12 um.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Instance
     - Master
     - Orientation
     - Box (um, lower left to upper right)
   * - ``u_bank0``
     - ``mtt_bank``
     - R0
     - (0.000, 121.584) to (91.044, 231.204)
   * - ``u_bank1``
     - ``mtt_bank``
     - MY
     - (228.408, 121.584) to (319.452, 231.204)
   * - ``u_bank2``
     - ``mtt_bank``
     - MX
     - (0.000, 0.036) to (91.044, 109.656)
   * - ``u_bank3``
     - ``mtt_bank``
     - R180
     - (228.408, 0.036) to (319.452, 109.656)
   * - ``u_walker``
     - ``mtt_walker``
     - R0
     - (103.008, 27.840) to (216.408, 203.070)

The west channel is 11.964 um, the east channel 12.000 um and the two horizontal
channels 11.928 um. The AXI region is 28.170 um tall and the ring region
27.840 um (floorplan report of run 21).


Pins
====

Top
---

There are no supply pins at the edge (section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 10 34

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - west
     - M4 and M6
     - ``wr_*``, ``run_*``
     - 228
     - y 110.220 to 121.068
   * - north
     - M5
     - ``m_axi_*``
     - 341
     - x 152.172 to 216.396
   * - south
     - M5
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 187
     - x 103.020 to 216.396

The west pins sit in the mouth of the west horizontal channel, between bank 2 and
bank 0. They alternate between M4 and M6 (114 each) in the order of the walker's
own pins, so that no two cross in the channel. The M6 pins take adjacent tracks
and the M4 pins every second track. The work request and run descriptor wires of
the chip should arrive in the same order.

``clk`` is on M5 at x 159.708 um, the centre of the spine, and ``ring_clk`` at x
155.96 um. The scan pins of the west banks' chains (0 to 3 and 8 to 11) lie within
12 um of the spine's west end and those of the east banks' chains (4 to 7 and 12
to 15) within 12 um of its east end. The other south pins lie between them.

Partitions
----------

These are the pins of the partitions' abstracts, in the partition's own
coordinates (R0). A chip team that reuses the top needs them only for reference.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - Partition
     - Edge
     - Layer
     - Pins
     - Ports, in order along the edge from its lower end (um)
   * - bank
     - east
     - M4
     - 658
     - lookup 2.27 to 10.57, response 10.72 to 50.36, reset, bank number,
       invalidation, ``stale_busy``, ``clk`` (54.83) and scan 50.70 to 58.91,
       fill 59.24 to 99.42, miss 99.56 to 107.34
   * - walker
     - west
     - M4 340, M6 534
     - 874
     - host-leaf lookup and response 3.56 to 73.42, ``wr_*`` and ``run_*`` 73.62
       to 105.10 (M6 only, beside the descriptor SRAM), guest-line lookup and
       response 105.30 to 171.66
   * - walker
     - east
     - M4 442, M6 204
     - 646
     - host-leaf lookup and response 3.61 to 83.98, guest-line lookup and
       response 91.26 to 171.60
   * - walker
     - north
     - M5
     - 398
     - register bus and invalidation 2.41 to 33.85, descriptor miss 34.19 to
       50.84, fill 51.13 to 110.99
   * - walker
     - south
     - M5
     - 19
     - ``rst_n`` (40.57), ``scan_en``, ``scan_in``, ``clk`` (56.70), ``scan_out``
       to 72.78

All bank pins are on the inner edge, so after MY, MX and R180 every bank faces
the spine, and its fill and miss pins face the AXI region (banks 0 and 1) or the
ring region (banks 2 and 3). Bank pins are on M4 only, because a y-mirrored bank
cannot have M4 and M6 pins on the top's tracks at once. Each partition's VDD and
VSS pins are its M6 straps, which run across the whole partition to both edges,
with its M1 and M2 rails.

The abstracts obstruct M1 to M4 over the whole outline. On M5 and M6 they give
only the partition's own shapes, each grown by one minimum spacing, and its V5
cuts are added as obstructions, so the top routes over a partition on the tracks
it leaves free.


Clocks
======

``clk`` is the only core clock: 0.909 ns in ``func`` and 10 ns in ``shift``. Its
tree starts at the ``clk`` pin, runs north up the spine, and gives each
partition's ``clk`` pin and each of the top's coarse clock gates a branch of its
own. Every register, flat, is to arrive at one target. The top's clock tree stage
sets each partition's pin to the target less the partition's own mean register
insertion, measured on the partition's routed database where its views are
written.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (SS unless stated)
     - Value
     - Source
   * - target, flat, every register on ``clk``
     - 516 ps (setting 500 ps)
     - top clock tree, run 21
   * - limits, flat (the specification's)
     - insertion 590 ps, skew 100 ps
     -
   * - bank registers from the bank's ``clk`` pin, min / mean / max
     - 245.0 / 261.6 / 275.6 ps
     - bank views, run 19
   * - walker registers from the walker's ``clk`` pin
     - 277.6 / 305.7 / 345.4 ps
     - walker views, run 20
   * - bank ``clk`` pins, banks 0 to 3
     - 254.0, 260.7, 254.7, 254.1 ps
     - top clock tree, run 21
   * - walker ``clk`` pin
     - 211.6 ps
     - top clock tree, run 21
   * - top registers (1,516 pins), min / mean / max
     - 503.7 / 514.5 / 534.4 ps, skew 30.7 ps
     - top clock tree, run 21
   * - top registers at FF
     - 290.8 / 314.7 / 333.7 ps, skew 42.9 ps
     - top clock tree, run 21
   * - flat range, sum of the rows above
     - about 489 to 557 ps, skew about 68 ps (estimate)
     -
   * - flat range and skew, measured
     - open
     - flat timing check, after the top's next route

The stage raised the target from its 500 ps setting to 516 ps, because a gated
leaf of the top or a partition's mean already reached 515.8 ps with no delay
added, and nothing can make those earlier. The clock tree stage times
placement-estimated wires, and the flat range above adds the partitions' routed
spreads to it, so it is an estimate until the flat timing check runs on the
routed top. On the first routes (commit 7b6e157) that check measured 436.6 to
572.7 ps and a skew of 136.2 ps, which failed (Flat timing, section First run on the routed levels).

The partitions' timing models carry their own tree as the clock pin's clock tree
path and no source latency. At SS the path is 175.8 to 282.1 ps in the bank
(the SRAM clock pins at the early end) and 272.6 to 352.2 ps in the walker.

Each partition has one coarse clock gate at the root of its tree and the top has
eight. Every clock gate takes ``scan_en`` on its test enable.

``ring_clk`` runs at 100 MHz, asynchronous to ``clk``, and its tree stays in the
ring region. It has no insertion target. Its 154 registers arrive at 64.8 to
151.4 ps at SS (top clock tree, run 21). The two clocks meet only in the ring
station, through two-flop synchronizers.


Port budgets
============

Each budget is the delay outside the block, with a minimum of 0. It counts from
the clock arrival at the register nearest the mean of the top's own registers
(``-reference_pin`` in the SDC), not from the ``clk`` pin, so the chip's timing
at the port is relative to the block's clock at its registers. Inputs are driven
by a BUFx4_ASAP7_75t_R and every output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - ``func``
     - ``shift``
     - Clock
   * - ``wr_*`` in and out
     - 320 ps
     - 4 ns
     - ``clk``
   * - ``run_*`` in and out
     - 365 ps
     - 4 ns
     - ``clk``
   * - ``m_axi_*`` in and out, ``m_axi_aresetn`` included
     - 500 ps
     - 4 ns
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 4 ns
     - ``ring_clk``
   * - ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - 363.6 ps
     - 4 ns
     - ``clk``
   * - ``scan_in[25]``, ``scan_out[25]``
     - 4 ns
     - 4 ns
     - ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - 909 ps to the first synchronizer flop, no hold check
     - same
     - none

Chain 25 runs through the ring station's ``ring_clk`` registers, so its ports are
timed against ``ring_clk``. Paths between ``clk`` and ``ring_clk`` are bounded to
909 ps in both directions with clock latency ignored, and their hold checks are
cut. Inside the block the core ports have the period less the outside delay and
30 ps uncertainty: 559 ps for ``wr_*``, 514 ps for ``run_*`` and 379 ps for
``m_axi_*``.

Inside the block, a path between two partitions through the top gets 35% of the
period on each partition's side (318 ps, its own uncertainty included), 27% in
the top (245 ps) and 3% (27 ps) for OCV on the top's clock branches and the spread
of partition pin arrivals. Each partition's SDC therefore gives every port 65% of
the period outside (591 ps in ``func``, 6.5 ns in ``shift``), its ``rst_n`` and
scan ports included.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Kind
     - Inside the block
   * - ``rst_n``
     - active low, asynchronous
     - two-flop synchronizer on ``clk``, registered once per partition in the top
       and once more in the partition, which uses it as a synchronous reset
   * - ``ring_rst_n``
     - active low, asynchronous
     - two-flop synchronizer on ``ring_clk``
   * - ``m_axi_aresetn``
     - active low, synchronous to ``clk``
     - registered once in the AXI port, resets only its handshake and
       outstanding-read state

Each reset must last at least four ``ring_clk`` cycles with both clocks running,
and the ring station recovers from a reset only with a ``clk`` period below about
7 ns. ``m_axi_aresetn`` must be asserted only together with ``rst_n``. The core
is in reset from the fourth ``clk`` edge after ``rst_n`` falls to the fourth
after it rises, and every partition leaves reset in the same cycle. What each
port does during and after each reset is given in the Tongariro-MTT interface,
section Resets.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Layer
     - Level
     - Straps
   * - M1, M2
     - every level
     - rails on the rows, 0.018 um at 0.54 um
   * - M5
     - partitions, top channels
     - 0.12 um pairs, at 2.7 um in the bank's core and 0.9 um over its SRAMs,
       5.4 um and 1.35 um in the walker, 5.4 um in the top
   * - M6
     - partitions, top channels
     - 0.288 um pairs at 5.4 um, which in a partition run to both edges and
       are its supply pins
   * - M7
     - top, over everything
     - 0.544 um pairs at 10.8 um, meeting the partitions' M6 pins
   * - M8, M9
     - top
     - 1.6 um pairs at 12.5 um across the die

The top's M5 and M6 straps stop at the partitions. The bumps of each rail stand
on a 50 um grid centred on the die, the VSS grid 25 um east of the VDD grid,
wherever a whole 16 um pad fits: 35 VDD bumps and 30 VSS bumps. Each bump feeds
its rail at points 4 um apart along every M9 strap of the rail under its pad,
280 points for VDD and 240 for VSS. The points are written by the power grid
stage to ``build/flow/mtt/reports/4_pdn_bump_sources.txt``, and sign-off's IR
drop feeds the grid there. The chip's bump map must put the block's bumps at
these positions.

The static drop limit is 3% per rail. The drops of the two levels add, so the
limit is shared: 2.0% for the top's grid and 1.0% inside a partition.

.. list-table::
   :header-rows: 1
   :widths: 20 12 38 30

   * - Level
     - Share
     - Worst static drop
     - Run
   * - top
     - 2.0%
     - open (1.090% in the first route)
     - top whole run, commit 7b6e157
   * - bank
     - 1.0%
     - 0.600% VDD, 0.624% VSS (estimate)
     - bank whole run, run 19
   * - walker
     - 1.0%
     - 0.629% VDD, 0.40% VSS (estimate)
     - walker whole run, run 20

Through a partition the earlier routes measured 1.728% (bank) and 1.562%
(walker), within the 3% (``ir_split``, commit 7b6e157). Every drop figure rests
on the SRAMs' power figures (section SRAM views) and is an estimate.


Scan
====

There are 26 chains. The partitions' chains are stitched in their own flows and
their ends run to the top's ports. Every functional flop is an SDFHx1, except
the reset synchronizers' flops, which stay out of the chains. Chains are
stitched by location and never cross a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 44

   * - Chains
     - Level
     - Clock
     - Flops per chain
   * - 0 to 15
     - banks 0 to 3, four each
     - ``clk``
     - 1,075 or 1,076
   * - 16 to 23
     - walker
     - ``clk``
     - 1,157 (chain 23 1,158)
   * - 24
     - top
     - ``clk``
     - 1,514
   * - 25
     - top
     - ``ring_clk``
     - 152

Chain lengths are from the scan chain reports of runs 19 to 21. The top's are
from before its reset registers changed. The kit's scan flop has only an
inverted output, so some chains invert between ``scan_in`` and ``scan_out``. The
polarity of each chain is taken from the netlist.

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en`` also
opens every clock gate, and the sign-off and hand-off SDCs time shift with it
held at 1 by case analysis. Its transition is timed in neither mode.


Views
=====

``make handoff`` runs the stage targets of each level (``gds-mtt_bank``,
``views-mtt_bank``, ``gds-mtt_walker``, ``views-mtt_walker``, ``gds-mtt``) one
after another, and then collects the views into ``build/handoff/base``. The
collection stops before copying anything when a view is missing or empty, when a
view is older than its level's final database, or when the top is older than the
partition views it reads and merges. ``make handoff-collect`` does the
collection alone. ``MANIFEST`` in the folder gives the commit and a checksum of
every file.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - File
     - Levels
     - Content
   * - ``LEVEL.gds``
     - all
     - layout; the top's has the partitions' GDS merged in, and the SRAM cells
       are empty because the kit has no layout for them
   * - ``LEVEL.lef``
     - partitions
     - abstract, as described in section Pins
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - partitions
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session holding that corner only, from the routed
       database and its extraction, with propagated clocks
   * - ``LEVEL.v``
     - all
     - routed netlist without fill and tap cells; the top's instantiates
       ``mtt_bank`` and ``mtt_walker``
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - all
     - OpenRCX extraction of the routed database
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - all
     - the level's constraints in one mode, resolved

The kit has a single set of extraction rules, so the slow and the fast SPEF of a
level are the same extraction under two names, and the typical timing models
were written with it too. The timing models leave out the input driving cell,
which the top counts with its own drivers. OpenSTA's ``write_timing_model``
leaves the SDC's timing derates (5% on cells and nets, 10% on the SRAMs) out of
every arc, so the flow measures each port's arcs again with and without them and
shifts the model by the difference: setup constraints by the late data and early
clock derates, hold constraints by the reverse, and the clock-to-output tables
by the late derate in the slow model and the early one in the typical and fast
models, since one delay arc serves both checks
(``flow/scripts/view_derates.tcl``). ``write_timing_model`` gives each input
a scalar constraint at the session's input transition, so each model is written
at input transitions of 5, 40, 120, 240 and 480 ps and the setup and hold
constraints are merged into tables indexed by the data pin's transition
(``flow/scripts/view_slews.py``, template ``view_input_slew``). A top that reads
the models times a slow edge at a partition pin in the partition's share of the
path. Beyond 480 ps the tables are extrapolated.

Because the models already carry the partition's derates, the reading level must
not derate them again. The top's SDC sets a derate of 1.0 on the partitions'
library cells. With its own 5% on the walker's model as well, the eighth closure
pass's top read the ``reg_ack`` clock-to-output arc 27 ps longer than the model
gives and missed setup on it, where flat timing of both netlists passed.

The flow's SDCs take their mode from ``SIGNOFF_MODE`` and find their port budget
reference by measuring the built clock tree. The hand-off SDCs are these
constraints read in one mode on the routed database, with both corners loaded,
and written out, so the reference register is named in them. A second session
reads each written SDC on the hand-off netlist and SPEF alone, and the
collection stops unless it gives the same worst slacks as the first. Sign-off
picks the reference register in a session per corner, so its figures can differ
from these by a few ps (the bank's worst setup is -0.7 ps in sign-off and
-4.3 ps here). The top's hand-off SDC times the partitions through their
Liberty models. For flat timing the Flat timing notes, section Constraints,
explain how the reference is taken.

Worst slack with the hand-off SDC, netlist and SPEF (the second session of a
collection of runs 19 and 20; the top's are open until its next route):

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level
     - Mode
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - bank
     - func
     - -4.3
     - 23.5
     - 115.2
     - 8.3
   * - bank
     - shift
     - 3,182.7
     - 40.6
     - 3,302.6
     - 15.4
   * - walker
     - func
     - -43.4
     - 1.7
     - 64.3
     - 0.2
   * - walker
     - shift
     - 3,154.9
     - -7.6
     - 3,258.6
     - -5.9
   * - top
     - func
     - open
     - open
     - open
     - open
   * - top
     - shift
     - open
     - open
     - open
     - open


SRAM views
==========

The three SRAM macros (fakeram7_64x256, fakeram_32x46 and fakeram_256x128) have
only a typical Liberty view (0.70 V, 25 C) and no layout in the kit. We time them
with that view at every corner and a 10% derate either way, twice the OCV of the
other cells. The following rest on those views and are estimates:

- every slack through an SRAM pin, in particular the bank's tag compare and way
  select after the tag read and the walker's descriptor check;
- the arcs of the partitions' SS and FF timing models that pass through an SRAM;
- the SRAM clock pins' place at the early end of the clock window, which covers
  the macros' 50 ps hold;
- the power of the SRAMs, and every static drop and idle power figure that
  includes it. No sign-off configuration sets the SRAM powers of the
  requirements (2.0 mW per 64x256, 0.5 mW per 32x46 and 2.5 mW for the 256x128),
  so signoff's power and ir checks take each SRAM's power from its Liberty view,
  about 2.84 mW for each of the bank's six SRAMs (run 69), which is higher for
  all three kinds. The static drops are therefore upper bounds;
- the GDS, in which the 25 SRAM cells are empty, so DRC and LVS do not see inside
  them.


ECO revision
============

The ECO revision applies two changes to the base revision's routed databases,
each adding or moving at most 300 instances. The floorplan, macros, pins, clock
tree and power grid stay frozen, so the outline, the pins and the abstracts' pin
shapes do not change, and new flops join existing clock leaves and scan chains.
Each ECO also adds one clock gate, below an existing leaf net, for its new flops.

- Crossbar arbitration (top). In each of the top's four request arbiters
  (``mtt_req_arbiter``), a host-leaf lookup wins over a guest-line lookup, but a
  guest-line lookup waits at most four cycles. This replaces round-robin. The
  count is about 75 cells, 12 flops and a clock gate.
- Write protection (walker). An RDMA write whose host leaf entry has the write
  bit clear ends with status 6 on its fault descriptor, and FAULT (0x006) records
  it (Tongariro-MTT interface, registers). The top does not change for it. The
  ECO stage's patch writer counts 268 instances (227 logic cells, 40 flops, a
  clock gate). On the twelfth closure pass's routed walker the stage added 282 in
  all and routed them with no violation, but setup missed by 189.5 ps after its
  route.

Neither ECO has been signed off, and ``make signoff`` builds and judges the base
revision only. The README's status gives the current state.

The ECO revision will have its own folder of views beside the base revision's,
made by the same target from the ECO flow's results. The top's and the walker's
netlists, GDS, SPEF and SDCs change, and so do the walker's timing models. The
bank's views stay those of the base revision.
