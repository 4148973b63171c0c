============================
Tongariro-MTT project checks
============================

The sign-off command judges timing, layout, power, drop and function at each
level. Five short scripts of our own cover the targets that it does not
measure. Each runs with ``make check-NAME`` on the final databases of every level
(``build/flow/LEVEL/6_final.*``) and writes ``build/checks/NAME/report.txt``,
whose last line is ``NAME: PASS`` or ``NAME: FAIL`` with the figure and the
reason. A check that cannot read its inputs fails. ``make check-NAME-case`` runs
the check on a bad input kept in ``tests/cases`` and succeeds only when the check
fails there for the expected reason.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Reads
     - Limit
   * - ``four_state``
     - RTL and final netlist of each level, Icarus
     - no unknown control output after reset
   * - ``slvt_share``
     - final database of each level
     - SLVT at most 32% of cells
   * - ``floorplan_targets``
     - final databases of the partitions and the top
     - 46% utilization, 12 um channels, 1.4:1 outline, pin sides
   * - ``ir_split``
     - the ir figures of each level's sign-off report
     - 3% static drop per rail through the hierarchy
   * - ``idle_power``
     - trace of the workload run, final database of each level
     - idle power at most 15% of busy
   * - ``rsp_arbiter_copy``
     - RTL of the top's response arbiter, Yosys
     - the tag select's copy of the priority state equals the data select's

A make variable names the stage of each check's inputs (for example
``FOUR_STATE_STAGE=5_2_place``), so that the scripts can be tried on the placed
databases before the levels are routed. The tools run on one thread, except the
compile of the idle power trace, which takes four.


Four-state simulation
=====================

A small bench per level in ``tb/four_state`` drives every input to a known idle
value, holds reset, releases it and runs a short legal stimulus for at least 400
core cycles. From the first clock edge after reset ends, every control output is
sampled once per cycle and must be 0 or 1. Payload fields that the receiver acts
on are checked only while their valid is high. Data buses may be unknown while
their valid is low and are not checked, and neither is ``scan_out``, which is the
last flop of a chain in the netlist and carries data only in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Level
     - Control outputs, every cycle
     - Checked while the valid is high
   * - ``mtt``
     - ``wr_ready``, ``run_valid``, ``m_axi_arvalid``, ``m_axi_rready``,
       ``ring_out_valid``
     - ``run_data`` status and last, ``m_axi_arid``, ``arlen``, ``arsize``,
       ``arburst``, ``ring_out_data`` reply, write and status
   * - ``mtt_walker``
     - ``wr_ready``, ``run_valid``, the four lookup valids, the four response
       readies, ``dmiss_valid``, ``reg_ack``, ``inv_valid``
     - ``run_data`` status and last, ``reg_status``, ``inv_kind``
   * - ``mtt_bank``
     - ``lk_ready``, ``rsp_valid``, ``miss_valid``, ``stale_busy``
     - ``rsp_kind``, ``rsp_tag``, ``rsp_retry``, ``rsp_error``, ``miss_slot``

The stimulus is the same in kind at each level. The walker and the top program
one region table entry and VF 0 over the register bus or the ring, then send a
three-page request that merges into one run, a request whose key lies beyond
the table, and a second request of the region, and end with an invalidation
and a STATUS read. The top's AXI model and the walker's fill and response models
answer from one fixed memory image. The bank bench sends misses of both kinds,
hits and MSHR waiters, fills the misses, and invalidates with a miss
outstanding. A bench that cannot complete its stimulus fails.

Icarus 13 does not elaborate the variable indices into multi-dimensional arrays
that the RTL uses. The RTL view is therefore the RTL as ``read_slang`` reads it,
written out as plain Verilog after ``proc``, with the project's SRAM and clock
gate models. The netlist view takes the kit's behavioural cell models, which
come for RVT only and are repeated under the LVT and SLVT names, and at the top
the partitions' netlists of the same stage.

Bad case: ``tests/cases/four_state_lost_reset.sed`` takes the reset out of the
bank's skid register in a copy of the RTL, and the check fails on ``lk_ready``.


SLVT share
==========

Instances of each level's database are counted by the Vt suffix of their cell
names (``_L``, ``_R``, ``_SL``). Fillers and decaps (LEF class CORE SPACER),
well taps (CORE WELLTAP) and macros and partitions (BLOCK) are left out and
counted apart. A cell without a kit Vt suffix fails the check. The share is
judged at each level and over the die, which is the top's own cells with each
partition counted once per instance (four banks and one walker).

Bad case: ``tests/cases/slvt_share_swapped.tcl`` turns every RVT cell of the bank
into its SLVT twin, which gives about 54% SLVT.


Floorplan targets
=================

Partition utilization is standard-cell area (taps and tie cells included,
fillers and decaps left out) over core area less the macros, as the
specification defines it. The figure with the macros' halos taken out as well is
printed beside it. The target is a die cost target stated as 46%, so a partition
at 45.5% or more meets it.

At the top the check reads the placed partitions and the die:

- Channels are the gaps between two partitions that face each other with no
  third partition between them, and each must be at most 12 um.
- The outline must be wider than tall at about 1.4:1. Since the ratio is stated
  to one decimal, 1.35 to 1.45 is accepted. The planned die is 1.38:1.
- Top pins: ``wr_*`` and ``run_*`` on the west edge between the two west banks,
  ``m_axi_*`` on the north edge over the spine, and the ring, clock, reset and
  scan pins on the south edge over the spine.
- Walker pins as placed in the top: west-side lookups, responses, work requests
  and runs on its west edge, east-side lookups and responses on its east edge,
  fill, descriptor fetch, register and invalidation pins on its north edge, and
  clock, reset and scan on its south edge.
- Bank pins as placed in the top: every pin on the edge that faces the walker,
  lookups and responses on the half toward the die's mid-height, fills and
  misses on the half toward the AXI or ring region, and clock, reset, scan,
  bank number and invalidation pins in the middle fifth.

The CI floorplan check holds each partition's own placed database to its pin
edges. This check holds the final databases, and the partitions as the top
turns and places them.

Bad case: ``tests/cases/floorplan_targets_bank_turned.tcl`` turns bank 1 to R0 in
place, so that its pins face the die's east edge, and the check fails on that
bank's pins.


IR drop through the hierarchy
=============================

The split of the 3% static limit per rail (2.0% on the top's grid, 1.0% inside a
partition) stands in the locked limits of each level. The sign-off command's ir
check judges each level against its own share, so the script does not repeat
it. It reads ``ir_drop_pct`` of the ir check from each level's
``build/signoff/LEVEL/report.json`` and checks the sum that no single level
measures: the top's worst drop plus each partition's drop, at most 3%. The top's
worst point stands in for the partition's supply pins, so the sum is an upper
bound. A missing report, ir check or figure fails.

Bad case: ``tests/cases/ir_split_over_*.json`` give 2.4% at the top and 0.7% in the
bank, 3.1% through the bank.


Idle power
==========

The main bench runs the workload (``+test=workload``) under Verilator inside a
wrapper, ``flow/checks/idle_power.sv``, that writes a VCD trace, because the
bench itself writes no files. The run prints the bounds of its busy window
(``busy_start_ns``, ``busy_end_ns``) and of the idle window that follows
(``idle_start_ns``, ``idle_end_ns``), and each window is cut out of the trace
as a file of its own.

``read_vcd`` annotates pins only. Ports keep their names, and every net of the
database that keeps its RTL name gets the activity of that RTL signal on the
pin that drives it. OpenROAD then reports power at the typical corner with the
level's functional SDC, once per window and per instance, each bank under its
own scope. Standard-cell power is the total less macros and pads, and at the top
the partitions are left out as well. The idle figure over the die is the sum of
the top's own cells, the four banks and the walker in the idle window, against
the same sum in the busy window.

Most register outputs lose their RTL names in synthesis, so only a small share
of pins is annotated and the rest of the activity is propagated by OpenSTA. The
report gives that share for each level, and the figure is an estimate until a
trace of the netlist is used (``--vcd`` and ``--bench-log`` take one).

Bad case: ``tests/cases/idle_power_busy_idle.sed`` sets the idle window of the
workload log to its busy window, and the check fails at 100%.

Response arbiter state copy
===========================

Each of the top's four response arbiters keeps two copies of its priority state, one for
the data select and one for the tag, retry and error select, so that synthesis keeps the
two grants apart and the tag select can be placed near the walker's pins. The copy is
updated from its own grant, which synthesis cannot merge with the first. Yosys's temporal
induction (``sat -tempinduct -verify``) on the arbiter's RTL proves the two copies equal in
every cycle from reset, and with them the tag and data selects.

Bad case: the make target inverts the copy's update in a copy of the source, and the proof
must fail there with a counterexample in its base case.


Results
=======

Each check's current result is given in the README's status section and targets
table, with the run that made it. The figures each check reports are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Figure
   * - ``four_state``
     - unknown control values, RTL and netlist
   * - ``scan_shift``
     - every chain shifts its length, inverted as predicted
   * - ``slvt_share``
     - SLVT share per level and over the die
   * - ``floorplan_targets``
     - utilization per partition, channels, ratio, pins
   * - ``ir_split``
     - worst drop through a partition
   * - ``idle_power``
     - idle share of busy power, annotated share
   * - ``flat_timing``
     - skew, insertion, setup and hold flat
