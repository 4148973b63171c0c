First clock tree of the bank
============================

We ran a first clock tree stage (``make cts-mtt_bank``, the script
``flow/scripts/cts.tcl``) on the placed bank to see where the plan's clock budget stands.
The tree was built with LVT buffers, clock wires estimated on M5, the SRAM clock pins taken
off the tree during synthesis and hung on the register tree afterwards, and then setup and
hold repair with clocks propagated. Only the slow corner was loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - register insertion, min / mean / max (4,201 pins)
     - 207.9 / 376.1 / 470.5 ps
     - about 230 mean in a bank, 590 flat
   * - register skew
     - 262.6 ps
     - 40 ps inside a partition
   * - SRAM insertion, min / mean / max
     - 207.9 / 310.7 / 374.6 ps
     - early end of the window
   * - setup WNS / TNS
     - -268.9 / -7,598.2 ps
     - 0
   * - hold WNS (10 ps margin asked)
     - +7.6 ps
     - 0
   * - utilization
     - 45.7% (39.6% at placement), 736 clock buffers
     - 46% final

The worst setup paths start at inputs. The SDC counts port delays from the mean register
arrival (about 408 ps here), so ``lk_valid`` reaches the coarse clock gate's enable, which
sits at the root and is clocked early, 268.9 ps late, and ``lk_addr`` reaches the tag SRAMs
151 ps late. Three SRAMs were hung on the root net and three on a delay net that the tree
builder added for balancing, which is not the early end.

Open, for the next run: where the 263 ps of skew comes from (the register groups behind the
48 leaf gates are the first suspect), how the ports that feed the coarse gate enable and the
SRAM addresses are budgeted against an early-clocked capture, and the SRAM hook-up rule. The
fast corner, routing and extraction were not run.
