Bank response FIFO off the rsp_ready path
=========================================

The first placement of the bank in its 91.044 x 109.62 um outline (SS, 0.63 V, 100 C,
ideal clocks, 5% OCV, 10% SRAM derate, 30 ps setup uncertainty, inputs due 591 ps after
the edge) missed setup. Every one of the worst paths ran from the ``rsp_ready`` input to
the entries of the three-entry response FIFO::

  startpoint rsp_ready (input port)  endpoint u_rsp_fifo.entry_q[*]  11 stages  slack -42.5 ps

``rsp_ready`` arrives through the top's response arbiter, so the bank has only its 35%
share of the period for it. It drove the load enable of every FIFO entry (three entries of
about 270 bits), which took a buffer tree and clones.

We changed the FIFO to a pointer FIFO. The entries are written only by the write side,
whose enables come from bank registers, and the outputs are selected by a registered read
pointer (kept in 17 copies, one per 16 output bits). ``rsp_ready`` now moves only the read
pointer, the occupancy and the credit. The ports are cycle-exact: the old and new bank ran
side by side on 8 seeds of 300,000 random cycles with no mismatch, and the twelve bench
runs gave identical logs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS / TNS (ps)
     - -42.5 / -7,446.6
     - +0.1 / 0.0
   * - WNS before repair (ps)
     - -154
     - -110.5
   * - placed cells
     - 16,327
     - 15,499
   * - utilization
     - 40.2%
     - 39.6%

The tightest bank paths are now the read pointer copies to the ``rsp_data`` pins, at
+0.1 ps against the 288 ps output share, and ``lk_valid`` to the tag SRAM chip enable,
which repair closes from -110.5 ps. Hold and routing were not run.
