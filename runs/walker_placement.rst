Walker placement at eight walk contexts
=======================================

With ``WALK_CONTEXTS`` at 8 the walker was placed in its 113.4 x 175.23 um outline (SS,
0.63 V, 100 C, ideal clocks, 5% OCV, 10% SRAM derate, 30 ps setup uncertainty, ports at
65% of the period). The descriptor SRAM stands upright at the west edge, next to the
``wr_*`` pins and the front end.

.. list-table::
   :header-rows: 1

   * - figure
     - trial outline 140.0 x 142.0 um
     - set outline 113.4 x 175.23 um
   * - WNS / TNS (ps)
     - -24.7 / -4,440
     - -0.5 / -1.4
   * - placed cells
     - 50,831
     - 55,156
   * - utilization
     - 38.6%
     - 42.0%
   * - SLVT share of cells
     - 11.9%
     - 13.2%

The RTL changed between the two runs: the guest and host issue was split into stages, the
response context became one-hot and the head pointer gained a one-hot copy. These added
about 4,300 placed cells and took the worst path from the issue stage to the register read
path::

  u_regs.state[0] -> register read select -> u_regs.reg_rdata[31]   24 stages   slack -0.5 ps

Global placement took 690 s and detailed placement with repair 127 s on 4 threads. At 42%
the walker is above the 40% we aim for at placement, so the clock tree and hold repair may
take it past 46% at the final database; the outline is to be checked again after the tree.
Not run: clock tree, hold, routing.
