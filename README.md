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

Every level passes a whole `signoff run`: the bank in run 61 (on its current GDS), the
walker in run 58 and the top in run 62, which judged run 60's layout with both partitions'
own runs. The design is **not released** and no netlist freeze is declared, because one of
the project's own checks fails: flat timing misses setup by 11.8 ps on run 60's layout.

The figures below come from the twelfth closure pass (`runs/closure_pass_12.rst`, runs 61
to 64, sign-off figures committed at 45dd89d) for the bank and the top, and from the
eleventh (`runs/closure_pass_11.rst`, run 58) for the walker. The walker was rebuilt from
its clock tree stage with 4995718. The top was rebuilt from synthesis with the walker's views
of run 58 and the abstract of 93ebf68 (run 60). The bank's layout is the eighth pass's,
with the tenth pass's repair rerun. The twelfth pass's two top trials were not kept, so
the flow scripts are those that built run 60.
Timing is at SS (0.63 V, 100 C) for setup and every corner for hold, with 5% OCV, the SRAMs'
10% derate (their views are typical only, so every slack that touches them is an estimate)
and 30 ps setup uncertainty. Excerpts of the whole runs are in `runs/excerpts` (`make
excerpts`), and each run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired (one round), GDS, views | **SIGNOFF PASS** (run 61), 28 checks, setup +10.2 ps, hold +7.2 ps; IR 0.717%, 24.02 mW | none |
| `mtt_walker` | routed (0 router violations), repaired (three rounds and a hold round), GDS, views | **SIGNOFF PASS** (run 58), setup +10.1 ps, hold +1.4 ps at FF, worst clock slew 26.6 ps; IR 0.575%, 34.82 mW | none |
| `mtt` | routed (0 router violations), repaired (three rounds), GDS merged with the partitions | **SIGNOFF PASS** (run 62), 29 checks; setup +0.3 ps, hold +3.4 ps, worst clock slew 46.1 ps; IR 1.181%; 136.96 mW with the partitions | `own:flat_timing` (the project's own check) |

The project's own checks on run 60's layout: SLVT share, floorplan targets, four-state,
scan shift, idle power and the IR split (top 1.181% plus bank 0.717%, 1.898% of 3%) pass.
Flat timing **fails**: setup -11.8 ps at slow/func on 13 endpoints, bank 0's response
FIFO into the walker's guest port, with 330 ps of top share against 245 ps. Hold +1.4 ps,
skew 67.0 ps.

Closed in this pass:

- `levels` at the top: the bank's run 61 judged the GDS that the top merges, and the top's
  run 62 passes every check.
- The own checks other than flat timing on run 60's layout, the IR split among them.

Open, in order:

- Flat timing at the top (own check, -11.8 ps). The west guest arbiter's tag select drives
  103 um of wire to the walker's pins unbuffered, and the partitions' views, written with
  an ideal clock edge, put bank 0's clock-to-output 10.5 ps early. Two attempts this pass,
  neither kept: a 30 ps setup margin before routing with buffers at the partitions' clock
  pins (-36.7 ps; bank 0's pin came 24 ps later) and a 60 um wire length limit (global
  route overflow 94). The hit latency is at its limit, so no register stage can go in.
- ECO 2 does not fit yet: its patch adds 282 cells before any repair, against the
  specification's 300 with the repair. On run 58's walker the ECO stage ended with setup
  -1,106.8 ps after its delay cells and 835 router violations, causes not yet found. The
  top's ECO has not run.
- Netlist freeze, the ECO revision's runs, the hand-off views of the top, and release 1.0.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+10.2 ps, hold +7.2 ps, run 61); walker met (+10.1 ps, hold +1.4 ps, run 58); top met (+0.3 ps, hold +3.4 ps, run 62); flat timing -11.8 ps (run 60's layout) | whole runs, `make check-flat_timing` |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,124, walker 60,761, top 15,429, 156,686 on the die (fill and taps not counted) | `make check-slvt_share` on run 60's top |
| partition utilization | 46% | bank 49.6%, walker 51.6% of the free core (sign-off figure, run 58) | final summaries, whole runs |
| skew, insertion | 100 ps and 590 ps flat | skew 67.0 ps, insertion 480.7 to 547.7 ps at SS (run 60's layout; the check fails on setup) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 13.5%, walker 16.1%, top 9.0%, die 14.1% (run 60's top) | `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | bank 0.717% (run 61), walker 0.575% (run 58), top 1.181% (run 62); 1.898% through a bank | `signoff` ir, `make check-ir_split` |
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
every level. In a clean clone of commit 93ebf68 with an empty `HOME` it passed all nine
steps in about 700 s, beside a top build on the same machine.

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
| `make eco-walker`, `make eco-mtt` | the ECO revision of a level on the base revision's routed database (`eco/eco_stage.mk`); the walker's was tried on the tenth pass's routed walker (309 instances, setup -128.3 ps), not on run 58's; the top's has not run |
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
