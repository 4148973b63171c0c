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

Every level passes a whole `signoff run` at the frozen commit: the bank in run 66, the
walker in run 67 and the top in run 68, which judged the top rebuilt with the response
arbiters' tag grant (run 65) with both partitions' own runs. **Netlist freeze (the base
revision) is declared at commit a616a31.** The three signed-off layouts are of its
RTL; the commits after it change records, the ECO patches and scripts and
the hand-off collection only. One of the project's own checks still fails: flat timing
misses setup by 7.6 ps on run 65's layout after three attempts in this pass, and the miss
stands in `signoff/pending` with its figure and cause. The design is not released.

The figures below come from the twelfth closure pass (`runs/closure_pass_12.rst`, runs 61
to 68). The walker's layout is the eleventh pass's (`runs/closure_pass_11.rst`, run 58),
rebuilt from its clock tree stage with 4995718. The top was rebuilt from synthesis at a616a31 with the walker's views of run 58 and the
abstract of 93ebf68 (run 65). The bank's layout is the eighth pass's, with the tenth
pass's repair rerun. Timing is at SS (0.63 V, 100 C) for setup and every corner for hold,
with 5% OCV, the SRAMs' 10% derate (their views are typical only, so every slack that
touches them is an estimate) and 30 ps setup uncertainty. Excerpts of the whole runs are in
`runs/excerpts` (`make excerpts`), and each run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired (one round), GDS, views | **SIGNOFF PASS** (run 66), 28 checks, setup +10.2 ps, hold +7.2 ps; IR 0.717%, 24.02 mW | none |
| `mtt_walker` | routed (0 router violations), repaired (three rounds and a hold round), GDS, views | **SIGNOFF PASS** (run 67), setup +10.1 ps, hold +1.4 ps at FF, worst clock slew 26.6 ps; IR 0.575%, 34.82 mW | none |
| `mtt` | routed (0 router violations), repaired (one round), GDS merged with the partitions | **SIGNOFF PASS** (run 68), 29 checks; setup +10.7 ps, hold +5.1 ps, worst clock slew 46.6 ps; IR 0.992%; 137.09 mW with the partitions | `own:flat_timing` (the project's own check) |

The project's own checks on run 65's layout: SLVT share, floorplan targets, four-state,
scan shift, idle power, the response arbiter state copy and the IR split (top 0.992%
plus bank 0.717%, 1.709% of 3%) pass.
Flat timing **fails**: setup -7.6 ps at slow/func on 11 endpoints, bank 0's response FIFO
valid through the west response arbiter's data grant into the walker's `held_entry_page`,
with 364 to 381 ps of top share against 245 ps. Hold +1.4 ps, skew 67.4 ps.

Closed in this pass:

- `levels` at the top: the bank's own run judged the GDS that the top merges (run 61),
  and the partitions' runs 66 and 67 were made again at a616a31, whose RTL they read.
- The guest response tag paths into the walker (-11.8 ps in flat timing of run 60's
  layout): each response arbiter keeps a second, proved-equal copy of its priority state,
  so the tag select has a grant of its own and sits by the banks' pins instead of among
  the data bits. The top's repair now ends at +10.7 ps after one round (+0.3 ps after
  three before).
- Netlist freeze.

Open, in order:

- Flat timing at the top (own check, -7.6 ps): the data select's grant, and the partitions'
  views, written with an ideal clock edge, which put bank 0's clock-to-output about 10 ps
  early at the top. Next: views written at the clock edge that the top delivers.
- ECO 2's timing: with the reworked patch and the mended ECO stage, ECO 2 on the frozen
  walker adds 282 instances (268 from the patch, 14 from the repair, within 300) and
  routes with 0 router violations, but misses setup by 189.5 ps after its route, with 57
  slew pins. No ECO sign-off has run, and the top's ECO has not run.
- The ECO revision's runs, the top's hand-off views, and release 1.0.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+10.2 ps, hold +7.2 ps, run 66); walker met (+10.1 ps, hold +1.4 ps, run 67); top met (+10.7 ps, hold +5.1 ps, run 68); flat timing -7.6 ps (run 65's layout) | whole runs, `make check-flat_timing` |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,124, walker 60,761, top 15,728, 156,985 on the die (fill and taps not counted) | `make check-slvt_share` on run 65's top |
| partition utilization | 46% | bank 49.6%, walker 51.6% of the free core (sign-off figure, run 58) | final summaries, whole runs |
| skew, insertion | 100 ps and 590 ps flat | skew 67.4 ps, insertion 471.1 to 538.5 ps at SS (run 65's layout; the check fails on setup) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 13.5%, walker 16.1%, top 10.9%, die 14.2% (run 65's top) | `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | bank 0.717% (run 66), walker 0.575% (run 67), top 0.992% (run 68); 1.709% through a bank | `signoff` ir, `make check-ir_split` |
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
every level. In a clean clone of commit 3a7f004 with an empty `HOME` it passed all nine
steps in about 620 s, beside a top sign-off run on the same machine.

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
| `make handoff` | the base revision's hand-off views in `build/handoff/base` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode), described in `doc/integration.rst`; the partitions' part ran on the signed-off bank and walker, the top's stopped at its func SDC read-back before 3cf05d5 and has not run since |
| `make eco-src`, `make eco-bench`, `make eco-count` | the ECO revision's sources (the patches in `eco/` applied to a copy), its bench, and its instance count |
| `make eco-walker`, `make eco-mtt` | the ECO revision of a level on the base revision's routed database (`eco/eco_stage.mk`); the walker's ran on run 58's walker with the previous ECO 2 patch and stopped on 835 router violations, and has not run with the reworked patch; the top's has not run |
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
