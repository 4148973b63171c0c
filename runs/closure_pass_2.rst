Closure pass, second pass
=========================

This pass rebuilt the bank and the walker from synthesis on a new machine, with the RTL of
commit 32b20a9 and the flow of commit fd00dd9 (the repair stage weighs setup and hold misses
together). Thread counts stayed at bank 4 and walker 6. The top was not rebuilt.

Changes since the closure pass
------------------------------

- Inputs that enable leaf clock gates. The closure pass's reports put the bank's last setup
  miss (``fill_id[3]``, -0.7 ps) and the walker's (``wr_valid``, -44.7 ps) on paths from an
  input through logic into a leaf gate's enable. The bank's fill register now loads on every
  ``fill_valid`` and the ID compare only sets ``fill_q_valid``. The walker's input buffer
  loads on ``wr_valid`` and a registered per-entry load flag, and an output queue's port
  register loads whenever its head is free. Bench 12 of 12.
- The top's north and south pins keep 0.4 um clear of each M5 strap pair, and the
  abstracts move pin stubs into their pins (``flow/scripts/abstract_pins.py``). Neither has
  been seen on a routed top yet.
- The repair stage keeps a round when its route is clean and the sum of its setup and hold
  misses is no worse, with neither growing by more than 5 ps.

Bank
----

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - clock tree
     - global route
     - routed
     - after repair (3 rounds)
   * - setup at SS
     - -2.4 ps
     - -3.9 ps
     - -1.2 ps
     - +15.5 ps
   * - hold at FF
     - +5.0 ps
     - +7.8 ps
     - +4.3 ps
     - +5.6 ps
   * - slew violations
     - \-
     - \-
     - 41
     - 20

Detailed route: 0 violations in 1,942 s. The repair stage swapped 76 cells to SLVT (14.4%)
and rerouted 16 nets. Cells 19,741, utilization 49.3%.

The whole run (``signoff run signoff/mtt_bank.toml -j 4 --record``) gave::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 20 pins over; worst fanout3006/A 0.346 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row mtt_bank:slack: remove the row
   SIGNOFF FAIL mtt_bank (not signed off): 26 passed; failed: slack, electrical

Setup passes at +13.9 ps and hold at +5.6 ps, so the fill ID class is closed and its
pending row is removed. The 20 slew pins are the inputs of the scan enable's fanout buffers,
all on one net driven by a BUFx2 (``fanout3007``). The repair stage's design repair runs on
placement estimates, which kept that net under the limit. The stage now sizes up any buffer
whose net is over the limit on the extracted parasitics before the design repair. The
selection was tried on this database (it picks ``fanout3007`` only), but the stage has not
been run with it, so ``electrical`` stays open. Scan shift and four-state on the routed
netlist pass (``make check-scan_shift-mtt_bank``, ``make check-four_state
FOUR_STATE_LEVELS=mtt_bank``).

Walker
------

Clock tree: setup -26.1 ps, register skew 42.0 ps. Global route: setup -120.7 ps, hold -21.6
ps at FF. The detailed route ended with 0 violations, and the routed walker read setup
-109.2 ps and hold -26.7 ps at FF before repair. The worst paths are no longer the input
gate enables. They run from ``u_regs.state`` through a BUFx2 fanout buffer with 32 loads
(285 ps slew) into the register read data ``u_regs.reg_rdata``::

     0.0    3.5   55.7   79.0  482.4 ^ u_regs.state[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    32   45.3  284.9  136.6  968.6 ^ fanout15308/Y (BUFx2_ASAP7_75t_L)
                            -120.7   slack (VIOLATED)

This is the same class as the bank's slew miss: a fanout buffer of the flow's fanout limit
left at the smallest size. The repair stage's first round swapped 4,460 cells to SLVT and was
still running when this record was written, so the walker has no final database or whole
run of this pass.

Not done in this pass
---------------------

- The walker's repair, final stage, views and whole run; the top's rebuild, whole run and
  the own checks at the top (flat timing, IR split, idle power, four-state).
- The ECO stage (``eco/eco_stage.mk``, ``eco/eco_stage.tcl``, ``eco/eco_patch.py``) is
  written but has not run on a routed database. The ECO revision's bench passes 14 of 14
  (``make eco-bench``).
