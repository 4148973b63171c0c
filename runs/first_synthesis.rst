First synthesis and the walk context count
==========================================

We synthesized each partition with the flow's own script (ORFS Yosys, WC corner, clock
gating on register groups of four or more, DFFHQx4 barred so that every flop has a scan
twin, no ABC adder map). The walker was synthesized at 8, 16 and 20 walk contexts.

.. list-table:: Cells after synthesis, before scan
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - macros
     - cell area (um2)
   * - ``mtt_bank``
     - 14,253
     - 4,141
     - 48
     - 6
     - 2,216
   * - ``mtt_walker``, 8 contexts
     - 48,205
     - 8,383
     - 109
     - 1
     - 6,230
   * - ``mtt_walker``, 16 contexts
     - 66,672
     - 11,500
     - 189
     - 1
     - 8,725
   * - ``mtt_walker``, 20 contexts
     - 74,832
     - 13,080
     - 229
     - 1
     - 9,928
   * - ``mtt`` (own logic)
     - 5,923
     - 1,034
     - 11
     - 0
     - 705

The walker RTL changed between the three walker runs, so those rows are not from one
snapshot. The walker is nearly three times its planned size: every slot selects its entry
from four 256-bit response lanes, and the slot fields, VF table and issue selects are all
flops and wide multiplexers.

After placement a bank holds about 15,500 cells and the walker at 8 contexts about 50,800.
Four banks, the walker and the top's own 6,000 give about 119,000 placed cells at 8
contexts and about 137,000 at 16. We therefore set ``WALK_CONTEXTS`` to 8, the value that
brings the total nearest 118,000. Hit throughput does not depend on it (the bench's
``bench-wc8`` target checks this), and miss tolerance is halved against the plan.

Outlines were then set for about 40% utilization at placement, which leaves room for the
clock tree and hold repair to reach the 46% target at the final database:

.. list-table:: Outlines from the first synthesis
   :header-rows: 1

   * - level
     - plan (um)
     - set (um)
     - placed utilization
   * - ``mtt_bank``
     - 91 x 99
     - 91.044 x 109.62
     - 39.6%
   * - ``mtt_walker``
     - 91 x 126
     - 113.4 x 175.23
     - see the walker placement record

At the plan's 91 x 99 um the bank placed at 47.0% and failed the floorplan check's band of
38% to 46%. The die follows from the outlines: 319.5 x 231.2 um (1.38:1).

Not checked here: the cell counts of the flow's scan and repair stages at the final
database, which move the utilization by several points.
