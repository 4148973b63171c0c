Closure pass, seventh pass
==========================

This pass ran the walker's and the bank's repair stage again from their routed databases
(the sixth pass's), wrote their views, rebuilt the top from its sources and ran every level
whole (thread counts: bank 4, walker 6, top 8). Flow changes on the way:

- b6f1d88: the repair stage returns the SLVT cells of hold paths left short to their RVT
  (else LVT) twins while setup allows (see Walker).
- 39cc0c8: the top's ORFS runs read the partitions' views from ``TOP_PARTITION_BUILD``, which
  the top's stage stamps already hashed (see Top: a scratch trial).
- 767b483: the top's detailed route retry keeps its route out of the first route's markers
  (see Top).

Walker
------

A scratch run of the repair stage's threshold voltage pass alone (``REPAIR_ROUNDS=0``) on the
sixth pass's repaired walker swapped one cell, the input buffer ``input8719`` from SLVT to
RVT, and took hold at the flow's extraction from -3.2 / -1.7 ps (SS / FF) to +7.0 / +2.8 ps.

The stage then ran whole in the build from the routed database (3,662 s at 6 threads):

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - hold swaps
   * - detailed route
     - -59.7
     - -16.1 / -17.5
     - \-
   * - round 1
     - -7.0
     - -1.0 / -2.7
     - 6 cells on 5 of 489 short endpoints
   * - round 2
     - -2.6
     - -0.4 / -2.2
     - 1 on 1 of 16
   * - round 3
     - -2.5
     - -0.4 / -2.2
     - 0 of 6
   * - last pass (swaps only)
     - -2.5
     - -0.4 / -2.2
     - 0 of 4

Round 1 swapped ``input8719`` to RVT, but the same round's slew step sized it up to
BUFx12f (RVT), which is faster again, and the endpoint ``held_lane[3]`` stayed short. Its
path has no SLVT cell left, and the delay-cell steps of rounds 2 and 3 took nothing although
sign-off gives it +146 ps of setup: they run after the repairs switch every net to placement
estimates, on which the endpoint reads as met.

62,308 cells, 48.8% utilization, 14.9% SLVT. Whole run 41 (``-j 6``): **SIGNOFF OPEN** on
``slack`` only, 27 checks pass; setup +6.2 ps; hold -1.4 ps at SS and -1.6 ps at FF on that
one endpoint (-4.6 ps in the sixth pass). IR 0.597%. Run 40 before it judged a stale GDS:
the GDS target was named by a relative path that matches no rule, so make kept the sixth
pass's GDS, and ``drc`` and ``lvs`` failed on it; ``make gds-mtt_walker`` then wrote it.

Why the flow reads the input-port hold paths better than sign-off: the port budgets count
from the register that the sign-off SDC helper ``at_mean_arrival`` picks. In a flow session
that holds the slow and the fast corner it picks the register whose arrival is nearest both
corners' means (the walker: ``u_issue.read_base[13]``), while sign-off runs each corner in a
session of its own and picks that corner's register (the walker at FF:
``u_split.split_va[34]``; at SS ``u_regs.size_table[803]``). The top shows the same gap (see
Top).

Bank
----

The repair stage ran again from the routed database with the new script and kept one round
with the same figures as the sixth pass (setup +9.3 ps, hold +27.7 / +7.2 ps); the final
database was not rewritten (its stamp's inputs were unchanged), and the views written again
are byte-identical. Run 36 (**SIGNOFF PASS**) judged this layout; no new whole run.

Top
---

A scratch trial came first. In the abstract, short free stretches of M5 and M6 tracks
(under 3 um, between the partition's shapes or the outline) were filled as obstructions,
since the global router counts them as capacity that leads nowhere. The first scratch top
read the build's views instead of the trial's (the flow bug that 39cc0c8 fixes) and
reproduced the sixth pass's short exactly. The second, with the filled walker abstract
(9,277 M5 and 1,093 M6 stretches filled), ended its 45 passes with 57 markers: 53 M5
end-of-line keep-outs against the walker's north pins and 7 markers between top nets on
M7/V6 over the walker's west pin field. The fill was withdrawn and not committed.

A second scratch trial rebuilt the sixth pass's top (its views, global route -6.7 ps as
recorded) with 767b483. The first route left the same M6 short; the retry, with that marker
grown by a pitch as a routing obstruction, ended with 6 markers, all against the walker's
abstract (4 M5 end-of-line keep-outs at its north pins, 2 M6 spacing markers between the two
nets and the walker's grown obstructions), and wrote the routed database.

The build: rebuilt from its sources with the new walker views. Global route setup -3.0 ps,
hold +27.4 / +10.0 ps, no overflow in the mouths. The detailed route ended with 4 markers, all
against the walker's abstract, so no retry ran. The repair stage kept two rounds (setup
-66.3 to +3.6 ps, hold -11.0 to +5.6 ps at FF, 27 slew pins to 0). 15,335 cells, 10.6% SLVT.

Whole run 42 (``-j 8``): **SIGNOFF FAIL**, 25 checks pass:

- ``routing``: the 4 M5 end-of-line keep-outs at the walker's north pins ``fill_data[192]``
  and ``fill_data[85]``. Each lies at the pin's south end, which the abstract pin rewrite
  extended along the pin's own wire, against the walker's own wire jog just below, which the
  abstract gives as an obstruction. Not fixed.
- ``drc``: 2 markers of M6.AUX.3 (M6 may not bend) at (227.24, 190.02) and (227.34, 190.02) um
  in the top, east of the walker. Both lie on the lower edge of the top's VDD M6 strap that
  runs from x 218.43 to 227.35 um at y 190.02 to 190.31 um, near its east end; the routed
  database has no other M6 shape within about 0.5 um (read with OpenROAD). The shape that
  makes the bend was not found.
- ``slack``: hold -1.4 ps at FF on 7 endpoints, ``m_axi_rdata`` bits into
  ``u_axi_port.r_data_q``, where the flow read +5.6 ps. The flow's port budget reference at
  FF is ``u_ring_station.ring_out_data[10]``, sign-off's ``south_fill_data_q[198]``. Setup
  +3.6 ps.
- ``levels``: open, since the walker's run is open.

IR 0.919% (2.0% share).

Repair stage: a trial not committed
-----------------------------------

A version of the repair stage was tried in a scratch run of one round
(``REPAIR_ROUNDS=1``, 6 threads) on this pass's repaired walker. It

- placed delay cells at hold endpoints short on the extracted wires, before the repairs
  switch to placement estimates, as well as after them;
- gave hold paths from input ports the margin plus the largest distance, at any corner,
  between the flow's port budget reference register and that corner's mean arrival (5.1 ps
  on the walker, so a margin of 10.1 ps).

It took 211 endpoints as short, placed 99 delay cells on the extracted wires and 13 after the
repairs, and routed the round cleanly, with hold +16.0 / +2.8 ps but setup -37.3 ps (from
-2.5 ps), so the round was not kept. Why setup fell was not examined (the delay cells' setup guard,
20 ps at the pin before each cell, is read on a net without parasitics, which is one
candidate). The change is not committed.

Two more scratch runs then kept only the port-path margin (no delay cells on the extracted
wires), with the stage's delay-cell step after the repairs as before:

- The walker, one round on its repaired database (port margin 10.1 ps): 96 delay cells,
  setup -40.3 ps, hold -0.0 / -2.0 ps; not kept. The delay cells cost setup and did not reach
  ``held_lane[3]``.
- The top from its routed database (offset 8.8 ps, port margin 13.8 ps): two rounds kept,
  56 delay cells in the first, setup +3.4 ps, hold +18.0 / +5.4 ps at the flow's extraction
  (the build's stage: +3.6 ps, +18.0 / +5.6 ps). Its GDS and a sign-off run were not made, so
  whether the seven ``m_axi_rdata`` endpoints pass is not known.

The delay-cell step's cost in setup on the walker is the next thing to read (where the cells
were placed and which paths lost setup).

Own checks
----------

On this pass's routed levels (the bank from run 36's layout), each run once:

- ``check-flat_timing``: FAIL. Setup +9.2 ps (-31.8 ps in the fifth pass, on a path whose slow
  edge at a walker pin the earlier views hid; the views now carry slew tables), skew 67.0 ps at SS, insertion
  473.5 to 540.5 ps; hold -1.4 ps at fast/func on 7 endpoints, the top's ``m_axi_rdata``
  class above.
- ``check-ir_split``: PASS, top 0.919%, through the bank 1.636%, through the walker 1.516%.
- ``check-idle_power``: PASS, 12.1% of the die's busy power (an estimate).
- ``check-four_state``: PASS on the RTL and on the routed top's netlist (735 cycles).
- ``check-scan_shift``, ``check-slvt_share``, ``check-floorplan_targets``: PASS.

Not done in this pass
---------------------

- The walker's hold (one input, -1.6 ps) and the top's hold (seven inputs, -1.4 ps), whose
  cause above (the port budget reference register of a two-corner session) is not fixed.
- The top's routing markers at the walker's north pins and the two M6 bends.
