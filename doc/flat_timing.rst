Flat timing
===========

The sign-off command times the top with each partition as a block, by the
partition's Liberty view. None of its runs therefore times a boundary path cell
by cell on both sides, or measures the clock arrival at a partition's registers
against the top's own. We time the whole
hierarchy flat with ``make check-flat_timing``. The top ``mtt`` is read with its
five partition instances (``u_bank0`` to ``u_bank3`` of ``mtt_bank`` and
``u_walker`` of ``mtt_walker``), and every path and every register clock pin is
timed from the ``clk`` port.

Inputs
------

Each level's routed netlist and extracted parasitics are named by a make
variable. The defaults are the final results of the flow.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variable
     - Default
   * - ``FLAT_TIMING_TOP_NETLIST``, ``FLAT_TIMING_TOP_SPEF``
     - ``build/flow/mtt/6_final.v``, ``6_final.spef``
   * - ``FLAT_TIMING_BANK_NETLIST``, ``FLAT_TIMING_BANK_SPEF``
     - ``build/flow/mtt_bank/6_final.v``, ``6_final.spef``
   * - ``FLAT_TIMING_WALKER_NETLIST``, ``FLAT_TIMING_WALKER_SPEF``
     - ``build/flow/mtt_walker/6_final.v``, ``6_final.spef``

The three netlists are read and linked under ``mtt``. The top's SPEF is read
first, then the bank's SPEF on each bank instance and the walker's on
``u_walker`` (``read_spef -path``), since one bank extraction serves all four
copies. The cells use the kit's SS Liberty at the slow corner and FF at the fast
corner, in all three threshold flavours. The SRAMs have only a typical view,
which serves both corners with the SDC's 10% derate. ASAP7 has one RC set, so
the same SPEF serves both corners.

Each corner and mode gets an OpenSTA session of its own, four in all
(``slow/func``, ``slow/shift``, ``fast/func``, ``fast/shift``), and each session
uses one thread. ``FLAT_TIMING_JOBS`` (at most 4) sets how many run at once.
A session needs about 3 GB.

Constraints
-----------

Each session reads ``flow/sdc/mtt.sdc`` with ``SIGNOFF_MODE`` set to the mode and
``::clock_tree_built`` set to 1, and the clocks are propagated. The top's SDC
names only top ports and library cells. The partitions' internal paths are
timed by the top's clock through their ``clk`` pins, and the partition SDCs are
not read. Their clock, uncertainty, case analysis and derates equal the top's,
and their port drivers, loads and budgets give way to the real cells and paths.

One part of the top's SDC depends on the partitions being blocks. Its port
budgets count from the mean clock arrival of the registers, and at the top this
is the mean of the top's own registers, because the partitions are blocks there.
Read flat, the same helper would average over every partition register as well.
While the SDC is read, the script therefore narrows the helper's measure to the
top's own registers, so the reference pin is the one the top is signed off
with. The report names that pin in each session.

In the shift sessions the SDC holds ``scan_en`` at 1, and OpenSTA passes no
rising edge through a clock gate whose test enable is held at 1, so every gated
register would go untimed. The script therefore leaves that one case analysis
out while the SDC is read, and fails if shift mode does not set it exactly once.
It was first lifted only after the SDC was read; the port budgets' reference
pins had then been measured over the ungated registers alone, and for
``ring_clk`` the shift sessions counted from another register than sign-off's
shift mode names, which put ``scan_in[25]`` at -13.8 ps of hold (fourth closure
pass). Lifting the case inside the helper's measure instead stopped the helper
("clk reaches every register inverted"). With the case left out, a slow/shift
session on the fourth pass's routed netlists chose the pins that sign-off's
shift mode names and read hold +11.1 ps (fifth closure pass). In shift the scan
registers' D inputs are not selected, and a case analysis on their SE pins does
not remove their D checks, since the kit's scan flops have no conditional arcs
(this was tried: the figures did not change). So the shift sessions do not time
paths to the D pins of scan registers, which the functional sessions time, and
do not time the setup of ``scan_en``, which changes only with the clocks stopped
or at shift speed, as in the flow's own mode of the SDC; its hold is timed. Both
are timing exceptions of this check only, not of the design's SDC. Before this,
the shift session reported functional D paths against shift mode's port
references (hold -42.7 ps from ``ring_in_valid`` into the ring station) and
``scan_en`` into the ring_clk chain under the clock crossing's 909 ps bound (setup
-4,272.7 ps), which shift mode does not have (runs: Closure pass, fourth pass).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Limit
   * - setup and hold slack over the flat design, every corner and mode
     - not negative
   * - register insertion delay, slow corner
     - at most 590 ps
   * - register skew, every corner and mode
     - at most 100 ps
   * - partition instances linked to their netlists, leaf cells to Liberty
     - every one, besides taps, fillers and decaps
   * - SPEF read
     - no warning
   * - nets with a load but no parasitics
     - at most 10
   * - register clock pins reached by the active edge of ``clk``
     - every one

Registers are flops and latches. The arrival of a register is the mean of its
early and late arrival from the ``clk`` port, as the SDC helper measures it. The
skew is the latest arrival less the earliest over every register of the design.
The SRAM clock pins and the clock gates are reported separately and are not
part of the skew, since the SRAMs are meant to sit at the early end of the
window. Registers on ``ring_clk`` alone are counted but not measured. The
fast-corner insertion delay is reported without a limit, and so is the number
of registers outside the plan's window of 450 to 550 ps.

A boundary path is one through any partition pin other than ``clk``, so it
starts or ends in a partition and its other end is in the top, at a port, or in
a partition (the same one when the path returns through the top). The worst
boundary setup and hold slack and their failing endpoints are reported apart
from the rest. They are the check of the boundary budget, because the two
partition sides (35% each), the top (27%) and the reserve (3%) add up to the
period. For the worst setup paths the report also splits the path into shares:

- the launching partition's share runs from the mean arrival of its registers
  to its last cell on the path;
- the capturing partition's share runs from its first cell on the path to the
  required time, counted from the mean arrival of its registers;
- the top's share is the rest, with the nets across the boundary included.

The shares are reported with the number of endpoints over each budget, and are
not judged.

Reports
-------

``build/checks/flat_timing/report.txt`` gives, per session, the reading figures,
the slack and failing endpoints over the design and over the boundary, the
clock arrival statistics, the boundary classes with their worst paths, and the
session's run time. Its last line is ``flat_timing: PASS`` or ``flat_timing:
FAIL`` with the figures that failed. ``instance_means.csv`` holds, for each
session, the registers' minimum, mean and maximum arrival of each partition
instance and of the top's own registers. It also holds the arrival at each
partition's first cells on its ``clk`` net, and the internal mean (the mean less
that arrival), from which the partitions' clock pin arrivals are set.
``paths.txt`` lists the ten worst paths of each session, and each session's log
and figures stay in a folder of its own.

Development runs
----------------

Before the levels are routed, ``make check-flat_timing-development`` writes a
netlist of each level from its most advanced database (the top's and the
walker's ``5_2_place.odb``, the bank's ``6_cts.odb``, each a make variable
``FLAT_TIMING_DB_LEVEL``) and a SPEF of parasitics estimated from placement, and
times them in the same way under ``build/checks/flat_timing/development``. Such a
run is not the sign-off input. Its report says so and it always fails.
Where a level has no built clock tree its clock figures mean little.

At this size (153,500 leaf cells, 27,500 registers), with the four sessions
running side by side, each functional session took about 4.5 minutes and each
shift session about 1.2 minutes. Most of the time goes into the first full
timing update, which the walker's placed database, with no clock tree, makes
slow.

Bad case
--------

``make check-flat_timing-case`` copies the top's SPEF, raises to 200 kOhm every
resistor that ends on ``u_bank2``'s ``clk`` pin, and runs the slow functional
session on it. The sign-off inputs are used once the top's SPEF exists, and the
development inputs before. The case succeeds only when the check fails on skew
and ``u_bank2``'s clock arrives at least 300 ps after every other bank's. On the
development inputs, the edit moved ``u_bank2``'s first clock cells from about
490 ps to 1,624 ps, while those of the other banks stayed between 435 and 678 ps.

First run on the routed levels
------------------------------

Run once on the bank's fourth route, the walker's second and the top's first (``make
check-flat_timing``, four sessions of about two minutes each, 155,365 leaf cells): it fails.
Setup is -86.7 ps at SS in func mode (634 endpoints, 248 across a boundary; the worst is the
fill bus from the AXI port to bank 2, whose top share is 598 ps against the 245 ps budget),
hold -23.1 ps at SS and -20.4 ps at FF (the walker's descriptor miss address into the AXI
port's pending line), and the skew 136.2 ps against 100: the walker's registers arrive at
480.8 ps on average and the top's own at 538.9 ps, since the top's tree set the walker's pin
from the walker's internal mean at its clock tree stage (360.9 ps) where the routed walker
measures 318.8 ps. Insertion is 436.6 to 572.7 ps at SS, within 590 ps. In shift mode the
check times ``scan_en`` free (see Constraints), and its setup figure (-4,094.7 ps at SS, 160
endpoints) is reported, not yet read through. An excerpt is in ``runs/excerpts/flat_timing.txt``.

Fourth closure pass
-------------------

Run on the fourth pass's routed levels (bank from run 27, walker from run 28, top from run
29 of the runs table; 155,804 leaf cells), with the shift sessions as described under
Constraints: it fails. Setup is -33.6 ps at SS in func mode (91 endpoints, all across a
boundary), bank 0's response FIFO valid through the top's response arbiter into the walker's
host port held context. Hold is -13.8 ps at SS in shift mode (``scan_in[25]`` into the ring
station's first chain register, against the shift sessions' ring_clk reference, the ungated
``ring_out_valid``, where the functional sessions take a gated ``ring_out_data`` register)
and -22.3 ps at FF inside the walker, whose hold was not repaired in that build. The skew is
69.7 ps and insertion 466.8 to 536.5 ps at SS, within the limits (runs: Closure pass, fourth
pass).

Fifth closure pass
------------------

Run on the fifth pass's routed levels (bank from run 32, walker from run 33, top from run 34
of the runs table; 154,600 leaf cells), with the shift sessions reading the SDC without shift mode's case on
``scan_en`` and the partition views carrying the timing derates: it fails on setup only.
Setup is -31.8 ps at SS in func mode on 8 endpoints: bank 2's response FIFO valid through the
top's guest-west response arbiter into the walker's guest port held entry pages (bank share
282.1 ps, top 395.0 ps, walker 253.0 ps), bank 0 paths into the held fields at -3.0 to -0.3
ps, and one path inside the walker at -5.7 ps. Hold passes in every session (+18.8 ps at
SS, +4.8 ps at FF). The skew is 70.1 ps and insertion 479.9 to 550.0 ps at SS (runs: Closure
pass, fifth pass).
