Closure pass, eighth pass
=========================

The machine was new, so every level was rebuilt from its sources at this pass's commits
(thread counts: bank 4, walker 6, top 8). Flow changes on the way:

- fba1650: the repair stage holds input-port hold paths to the margin plus the port
  reference offset, and its delay cells are HB1xp67 on the worst hold path's pin with the
  most setup slack (see Repair stage).
- 4dcfb4f: the abstract pin rewrite joins shapes of a pin's own wire that touch the pin (jogs,
  abutting stubs).
- 57c68e0: the final stage renames cells that share a name with a net (see Walker).

Repair stage
------------

The seventh pass traced the last hold misses to the port budget reference register. The
SDC helper ``at_mean_arrival`` picks the register nearest the mean clock arrival. Sign-off
reads each corner in a session of its own and picks per corner, while a flow session with
both corners picks the register nearest both means at once. The stage now measures, per
clock, how much later its own reference arrives than sign-off's pick at each corner, and
gives input-port hold paths the stage's 5 ps margin plus the larger of the two.

The delay-cell step was read again. HB4xp67 adds about 106 ps at SS and 50 ps at FF on a
light load, and HB1xp67 about 36 ps and 19 ps (Liberty, read through OpenSTA on a one-cell
netlist). The old step put HB4xp67 in front of the endpoint behind a guard of 20 ps of setup
slack, which explains the 37 to 40 ps of setup that the seventh pass's scratch trials lost.
The step now puts HB1xp67 on the load pin of the endpoint's worst hold path with the most
setup slack, which must be at least 50 ps, and never on the net of an input port.

Offsets measured by the stage (later is optimistic for input hold):

.. list-table::
   :header-rows: 1

   * - level, clock
     - flow reference
     - at SS (ps)
     - at FF (ps)
   * - ``mtt_bank``, clk
     - ``u_rsp_fifo.entry_q[192]``
     - +0.6
     - +0.9
   * - ``mtt_walker``, clk
     - ``u_response.u_host_port.held_entry_page[155]``
     - +9.0
     - +5.7
   * - ``mtt``, clk
     - ``south_fill_valid_q``
     - -16.2
     - -9.4
   * - ``mtt``, ring_clk
     - ``u_ring_station.ring_out_data[11]``
     - +1.5
     - +1.3

At the top the flow's reference arrives earlier than sign-off's, so there the flow reads
input hold worse and input setup up to 16.2 ps better than sign-off. The stage corrects only
the hold side.

Bank
----

Rebuilt from synthesis. Detailed route 0 violations; the repair stage kept one round
(setup -24.9 to +9.3 ps, hold +27.7 / +7.2 ps, 15 slew pins to 0, 54 SLVT swaps; no delay
cells were needed). Run 43 (``-j 4``): **SIGNOFF PASS**, 28 checks, setup +10.2 ps, hold
+7.2 ps; the figures match run 36.

Walker
------

Rebuilt from synthesis. Detailed route 0 violations (1,796 s). The repair stage (3,489 s):

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - delay cells
   * - detailed route
     - -69.1
     - -1.7 / -17.7
     - \-
   * - round 1 (3,718 SLVT swaps)
     - -13.4
     - +18.9 / -2.1
     - 144 on 144 of 149 short endpoints
   * - round 2
     - -8.5
     - +18.7 / +0.5
     - 17 on 17 of 17
   * - round 3 swaps (the full round was not kept, -12.1 ps)
     - -5.4
     - +18.7 / +0.5
     - \-

Run 44 (``-j 6``) FAILED on eight checks that read the netlist: Yosys stopped at
``Cannot add cell `\hold_delay15795' because a signal with the same name was already
created``, and ``parasitics`` found 152 nets without parasitics, all named ``hold_delay*``.
``insert_buffer`` numbers cells and nets from separate counters, so 157 delay cells took the
names of other nets. The final stage now renames such cells (57c68e0); final, GDS and views
were written again from the same repaired database.

Run 45 (``-j 6``): **SIGNOFF OPEN** on ``slack`` only, 27 checks pass. Hold passes at every
corner (+0.5 ps at FF), the first time at this level; the input ``grsp_e_tag[1]`` class of
the seventh pass is gone. Setup -5.4 ps on one endpoint, the descriptor SRAM's ``rd_out[24]``
into ``u_front.stage_cached`` (a path that touches the typical-only SRAM view, so an
estimate). 62,310 cells, 48.8% utilization, 12.6% SLVT, IR 0.463%.

Top
---

Built from its sources, twice. The first build routed against the walker's views of run
44's database; ``make gds-mtt`` after it found those views rewritten by the renaming final
stage (their content changed) and rebuilt the top from global placement. Figures are those
of the second build.

Global route setup -5.4 ps, hold +17.7 / +10.1 ps, no overflow in the mouths. Detailed
route 0 violations, so no retry ran. The repair stage kept three rounds and a last swap pass
(setup -89.8 to -13.5 ps, hold -7.9 to +5.6 ps at FF, 28 slew pins to 0, 302 SLVT swaps,
47 cells added). It could not move the last path, ``u_walker/reg_ack`` into the clock gate
``_11034_`` (the ring station's core side), where the walker's view gives 570.5 ps from its
clock pin to ``reg_ack``. 15,705 cells, 9.5% SLVT.

The abstract pin rewrite joined no jog on this walker (678 stubs joined along their own
wires, 0 touching shapes), and the four end-of-line keep-outs of the seventh pass did not
come back: the route differs, so 4dcfb4f is not shown to be what cleared them.

The two M6 bends of the seventh pass were traced in this build's GDS (KLayout, M6 merged
over the die). There is one non-rectangular M6 polygon on the die: the top's VDD M6 strap at
y 190.023 to 190.311 um, which ends at x 227.352 um, with the via cell
``VIA_VIA56_1_2_66_58`` at its east end. There the channel's VDD M5 strap (x 227.232 to
227.352 um) ends inside the M6 strap, at y 190.117 um, and pdngen places a two-cut via whose
M6 enclosure (y ±0.047 um) meets the strap's lower edge. In the GDS that via cell holds a
second M6 rectangle of y ±0.055 um, 8 nm below the strap, which makes the bend. The DEF and
the database hold only the first. Not fixed.

Whole run 46 (``-j 8``): **SIGNOFF FAIL**, 25 checks pass. ``routing`` and ``drc`` failed only
because nothing failed under their pending rows any more (0 router markers; the deck ran on
154 of the die's 768 windows, which did not include the bend above), and the rows were
removed. Open: ``slack``, setup -13.5 ps at SS on the ``reg_ack`` pair above, hold +5.6 ps at
FF (the seventh pass's ``m_axi_rdata`` hold miss is gone); ``levels``, since the walker is
open. LVS passes, IR 1.022% (2.0% share).

Own checks
----------

On this pass's routed levels, each run once:

- ``check-flat_timing``: FAIL on setup only, -5.4 ps at slow/func on one endpoint, the
  walker's SRAM read path above. Hold +0.7 ps at fast/func (was -1.4 ps), skew 51.6 ps at SS
  and 52.4 ps at FF, insertion 512.8 to 564.4 ps at SS. The top's ``reg_ack`` path, which
  the views read at -13.5 ps, is not among the misses (worst boundary setup +15.3 ps).
- ``check-ir_split``: PASS, top 1.022%, through the bank 1.739%, through the walker 1.485%
  (run after run 46; the first try in ``make own-checks`` failed because that run's report
  did not exist yet).
- ``check-idle_power``, ``check-four_state`` (RTL and routed netlists of every level),
  ``check-scan_shift``, ``check-slvt_share``, ``check-floorplan_targets``: PASS.

Not done in this pass
---------------------

- The walker's setup on the SRAM read into ``stage_cached`` (-5.4 ps) and the top's
  ``reg_ack`` path as the views read it (-13.5 ps).
- The M6 bend at the top's VDD strap end (found in the GDS, not in the windows that sign-off's
  deck drew this time).
- The repair stage corrects only the hold side of the port reference offset; at the top the
  flow reads input setup up to 16.2 ps better than sign-off.
