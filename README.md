# Tongariro-MTT

Tongariro-MTT is the two-stage memory region translator of a VM-facing RDMA adapter. A work
request names a memory region by key and a guest virtual range; the block checks it against a
cached region descriptor, walks the region's guest page array and the VF's host leaf table,
merges contiguous host pages into runs and returns run descriptors in request order. It serves
32 virtual functions at 1.1 GHz in ASAP7, as one top level (`mtt`) with one walker partition
(`mtt_walker`) and four identical bank partitions (`mtt_bank`), 25 SRAM macros in all.

<img src="doc/images/mtt_routed.png" width="420" alt="routed top">

The design is described in `doc/spec.rst` (the specification, with floorplan and clocking),
`doc/interface.rst` (ports, registers, and the outcome wherever requests meet),
`doc/design_review.rst` (the review findings and the test or run that covers each),
`doc/own_checks.rst` and `doc/flat_timing.rst` (the project's own sign-off scripts). The
partitions' layout pictures are in `doc/layout.rst`.

| level | outline | placed on the die (lower left, after the floorplan moves each partition onto the top's tracks) |
|---|---|---|
| `mtt` | 319.488 x 231.24 um (1.38:1) | |
| `mtt_bank` | 91.044 x 109.62 um | R0 (0, 121.584), MY (228.408, 121.584), MX (0, 0.036), R180 (228.408, 0.036) |
| `mtt_walker` | 113.4 x 175.23 um | (103.008, 27.84) |

## Status

The design is **not signed off**, and no netlist freeze is declared. The bank signs off. The
walker passes every check but `slack`: hold passes at every corner and one SRAM read path
misses setup by 5.4 ps. The top is routed with no router violations and passes `routing`,
`drc`, `lvs` and hold; it misses setup by 13.5 ps on the walker's `reg_ack` output as the
walker's timing view reads it, and `levels` is open.

The figures below come from the eighth closure pass (`runs/closure_pass_8.rst`, runs 43 to
46), in which every level was rebuilt from its sources on a new machine: the bank and the
walker's routed databases with the flow of fba1650 and 4dcfb4f, the walker's final stage,
GDS and views and the top's whole flow with 57c68e0. Later commits change records only.
Timing is at SS (0.63 V, 100 C) for setup and every corner for hold, with 5% OCV, the SRAMs'
10% derate (their views are typical only, so every slack that touches them is an estimate)
and 30 ps setup uncertainty. Excerpts of the whole runs are in `runs/excerpts` (`make
excerpts`), and each run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired (one round), GDS, views | **SIGNOFF PASS** (run 43), 28 checks, setup +10.2 ps, hold +7.2 ps; IR 0.717% | none |
| `mtt_walker` | routed (0 router violations), repaired (two rounds and a threshold voltage pass), GDS, views | **SIGNOFF OPEN** on `slack` only (run 45), 27 checks pass; setup -5.4 ps on one endpoint (SRAM `rd_out[24]` into `stage_cached`), hold +0.5 ps at FF; IR 0.463% | `slack` |
| `mtt` | routed (0 router violations), repaired (three rounds and a threshold voltage pass), GDS | **SIGNOFF FAIL** (run 46), 25 checks pass; `routing` and `drc` failed only on their pending rows, which nothing failed under any more and which are removed; open: setup -13.5 ps (2 endpoints), hold +5.6 ps; IR 1.022% | `slack`, `levels` |

The project's own checks on these levels: flat timing fails on setup only (-5.4 ps at
slow/func, the walker's SRAM path; hold +0.7 ps and skew 51.6 ps pass, and the top's
`reg_ack` path has setup to spare there); IR split, idle power, four-state (RTL and every
level's routed netlist), scan shift, SLVT share and floorplan targets pass.

Closed in this pass:

- Hold on input ports (walker -1.6 ps, top -1.4 ps, flat timing -1.4 ps in the seventh
  pass). The repair stage measures how far its two-corner session's port budget reference
  register arrives from sign-off's per-corner pick, and holds input-port hold paths to its
  margin plus that offset. Its delay cells are now HB1xp67 (about 36 ps at SS) on the worst
  hold path's pin with the most setup slack, not HB4xp67 (about 106 ps at SS) in front of the
  endpoint (fba1650).
- The top's routing markers at the walker's north pins did not come back (the route
  differs; the abstract pin rewrite of 4dcfb4f joined no jog on this walker).
- Repair delay cells that shared a name with a net broke every netlist check of run 44; the
  final stage renames them (57c68e0).

Open, in order (each in `signoff/pending` with its figure, but the last two):

- The walker's setup on the descriptor SRAM's read into `stage_cached` (-5.4 ps, also flat
  timing's only miss).
- The top's setup from the walker's `reg_ack` output into a ring station clock gate, -13.5
  ps through the walker's timing view (570.5 ps from its clock pin), while flat timing reads
  that boundary with setup to spare.
- `levels` at the top, once the walker passes.
- An M6 bend at the east end of the top's VDD M6 strap at y 190.02 um, found by reading this
  pass's GDS: the via cell `VIA_VIA56_1_2_66_58` carries a second M6 rectangle 8 nm below the
  strap. Sign-off's deck did not draw that window in run 46 (154 of 768 windows), so `drc`
  passed and its pending row was removed; the seventh pass's run flagged it.
- The repair stage corrects only the hold side of the port reference offset; at the top the
  flow reads input setup up to 16.2 ps better than sign-off.
- The ECO stage has not run on a routed database, since no netlist freeze is declared.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+10.2 ps, hold +7.2 ps, run 43); walker setup -5.4 ps on one endpoint, hold +0.5 ps (run 45); top setup -13.5 ps on two endpoints, hold +5.6 ps (run 46) | whole runs |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,124, walker 62,310, top 15,705 (final summaries, fill and taps not counted) | final summaries |
| partition utilization | 46% | bank 49.6%, walker 48.8% of the free core | final summaries |
| skew, insertion | 100 ps and 590 ps flat | skew 51.6 ps, insertion 512.8 to 564.4 ps at SS (the check fails on setup, -5.4 ps at slow/func) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 13.5%, walker 12.6%, top 9.5% | final summaries, `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | bank 0.717%, walker 0.463%, top 1.022% | `signoff` ir, `make check-ir_split` |
| die area | bank 9,981, walker 19,872, top 73,879 um2 | bank 9,980.2, walker 19,871.1, top 73,878.4 um2 | `signoff` goals |

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs, mutants and coverage), takes the bank from
synthesis through global placement with its floorplan and scan checks, shows the ECO
stage's own errors, the abstract pin rewrite and the timing views' merge failing on bad
inputs (`make check-eco-stage-cases`, `make check-abstract-pins-cases`, `make
check-view-slews-cases`), and runs `signoff run --early` at
every level. In a clean clone of commit d609113 with an empty `HOME` it passed all nine
steps in about 660 s.

Other entry points:

| command | what it does |
|---|---|
| `make bench` | the twelve bench runs under Verilator |
| `make bench-contexts` | the workload with `WALK_CONTEXTS` at 16 (or `BENCH_CONTEXTS=N`), to show that hit throughput does not depend on it |
| `make model` | the Murphi models of the bank protocol and pipeline (needs `rumur`; outside CI) |
| `make gds-mtt_bank views-mtt_bank` | a partition from synthesis to its routed database, GDS and the top's views (likewise `mtt_walker`) |
| `make gds-mtt` | the top to its routed database and merged GDS |
| `make repair-LEVEL` | a level's repair stage on its routed database (`flow/scripts/repair.tcl`), which the final stage reads |
| `make units-mtt_walker` | the walker's cell count by unit from a synthesis with its hierarchy kept |
| `make handoff` | the base revision's hand-off views in `build/handoff/base` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode), described in `doc/integration.rst`; the top part has not run yet |
| `make eco-src`, `make eco-bench`, `make eco-count` | the ECO revision's sources (the patches in `eco/` applied to a copy), its bench, and its instance count |
| `make eco-walker`, `make eco-mtt` | the ECO revision of a level on the base revision's routed database (`eco/eco_stage.mk`); not yet run on a routed database |
| `make check-eco-stage-cases` | the ECO stage's bad-input cases (`tests/cases/eco_edits_*`), each of which must stop the stage with its error |
| `make signoff` | every level from the sources to GDS, `signoff run --record` on each level, and the project's own checks (hours, outside CI) |
| `make own-checks` | the project's own checks on the current results |
| `make early` | `signoff run --early` at every level |
| `make pictures` | the layout pictures in `doc/images` from each level's most advanced database |
| `make excerpts` | short excerpts of the latest whole runs, final summaries and flat timing in `runs/excerpts` |

Sign-off is the installed `signoff` command, which the project needs, configured in
`signoff/mtt.toml`, `signoff/mtt_walker.toml` and `signoff/mtt_bank.toml` with the locked
limits files beside them. Only SIGNOFF PASS is signed off. The flow needs
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.11. Builds go to `build/`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: shared wrappers, `bank/`, `walker/`, `top/` |
| `sim/models/` | simulation models of the three SRAM macros and the clock gate cell |
| `tb/` | the self-checking top-level testbench, and `four_state/` for the four-state check |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | constraints (`sdc/`), ORFS configurations, our Tcl stages, make fragments, `checks/` (the project's own sign-off scripts) |
| `designs/`, `signoff/` | sign-off design descriptions (generated by `flow/scripts/design_files.py`) and configurations |
| `runs/` | the table of runs, `signoff.csv` (figures of each recorded whole run), `excerpts/` (generated report excerpts) and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
