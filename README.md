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
top meets setup (+9.4 ps) and hold (+5.4 ps) and passes every check of its own, drc and lvs
included; its `levels` check is open because the walker does not pass. The walker misses
setup by 10.0 ps on one input class and its VSS drop is 1.185% against its 1.0% share.

The figures below come from the fifth closure pass (`runs/closure_pass_5.rst`, runs 31 to
35), built from commit 5f07032 (bank from the floorplan and again from its repair stage,
walker from synthesis, top from its sources). The commits after it change documents and
`signoff/pending`, apart from the walker input entries' load and the grid stage's SRAM halo
(see Open), which are not built. Timing is at SS (0.63 V, 100 C) for setup and every corner
for hold, with 5% OCV, the SRAMs' 10% derate (their views are typical only, so every slack
that touches them is an estimate) and 30 ps setup uncertainty. Excerpts of the whole runs
are in `runs/excerpts` (`make excerpts`), and each run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired (one round), GDS, views | **SIGNOFF PASS**, 28 checks, setup +12.1 ps, hold +5.5 ps | none |
| `mtt_walker` | routed (0 router violations), repaired (one round and the second round's SLVT swaps), GDS, views | FAIL on `ir` (VSS 1.185%) and OPEN on `slack` (setup -10.0 ps, 11 endpoints; hold +1.2 ps); 25 checks pass; `electrical` failed only on its stale pending row, now removed | `slack`, `ir` |
| `mtt` | routed (0 router violations), repaired (one round), GDS | **SIGNOFF OPEN** on `levels` only (run 35), 28 checks pass, drc, lvs, ir, setup (+9.4 ps) and hold (+5.4 ps) included; in run 34 `slack` and `lvs` had failed only on their stale pending rows | `levels` |

The project's own checks on this build: floorplan targets, four-state (RTL and routed
netlists of all three levels), scan shift, SLVT share, the IR split (top 0.984%, 1.666%
through a bank, 2.169% through the walker, against 3.0%) and idle power pass. Flat timing
passes hold at every corner and mode and skew (70.1 ps) and fails setup by 31.8 ps on 8
endpoints (bank 2's response valid through the top's response arbiter into the walker's
guest port).

Closed in this pass:

- Top setup (-19.5 ps from `m_axi_arready`): the AXI port issues into a two-entry AR queue,
  so ARREADY reaches no clock gate enable (f42c193).
- Top LVS short `guest_addr[10]` to `guest_addr[5]`: gone with the abstract pins joined only
  along each pin net's own wires (a0cd146).
- Walker hold (-22.8 ps at FF) and slew (61 pins): the repair stage's rounds are kept. After
  a detailed route that stops on a pin without an access point (DRT-1231), the round is
  routed again in a new OpenROAD session (73a90f3); a round that still stops after two is
  given up (5f07032).
- Flat timing's shift-mode hold (`scan_in[25]`, -13.8 ps): the shift sessions measure the
  port budgets' reference with every register, as sign-off does (e6b9837).
- Partition timing views leave out the timing derates (`write_timing_model`), which hid
  about 50 ps of a bank-to-walker path from the top: the views are now shifted by the
  derates (7e44ad7); flat setup went from 91 failing endpoints to 8.

Open, in order (each in `signoff/pending` with its figure):

- Walker setup -10.0 ps: `wr_valid` into the input entries' clock gate enables. The entries
  now load on `in_load_q` alone, as the AR queue does (the commit after the records; bench
  12 of 12, ECO bench 14 of 14, four-state on the RTL passes; not built).
- Walker IR: VSS 1.185% on the row segment below the descriptor SRAM at the west edge, fed
  from its east end only, where the repair stage put the west pins' hold buffers. The grid
  stage now lets the core straps reach that row (not built).
- The walker's second repair round stops on scan pins of `u_regs` without access points in
  every new session; the cause is not known.
- Flat timing setup -31.8 ps: the views assume an ideal edge at partition pins.
- `levels` at the top, once the walker passes.
- The ECO stage has not run on a routed database, since no netlist freeze is declared.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+12.1 ps, hold +5.5 ps); walker setup -10.0 ps, hold +1.2 ps; top met (+9.4 ps, hold +5.4 ps) | whole runs |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 19,737, walker 60,149, top 15,478 (final summaries, fill and taps not counted) | final summaries |
| partition utilization | 46% | bank 49.3%, walker 47.7% of the free core | final summaries |
| skew, insertion | 100 ps and 590 ps flat | skew 70.1 ps, insertion 479.9 to 550.0 ps at SS (flat setup -31.8 ps fails the check) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 14.4%, walker 15.7%, top 8.0% | final summaries, `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | top 0.984%, bank 0.682%, walker 1.185% (VSS, over its share) | `signoff` ir, `make check-ir_split` |
| die area | bank 9,981, walker 19,872, top 73,879 um2 | bank 9,980.2, walker 19,871.1, top 73,878.4 um2 | `signoff` goals |

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs, mutants and coverage), takes the bank from
synthesis through global placement with its floorplan and scan checks, shows the ECO
stage's own errors and the abstract pin rewrite failing on bad inputs (`make
check-eco-stage-cases`, `make check-abstract-pins-cases`), and runs `signoff run --early` at
every level. In a clean clone of commit 3378f77 with an empty `HOME` it passed all eight
steps in about 507 s.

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
