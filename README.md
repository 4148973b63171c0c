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
walker passes every check but `slack`: setup passes (+6.2 ps) and one input misses hold by
1.6 ps at FF. The top is routed and run whole: it fails `routing` (4 markers at the walker's
north pins), `drc` (2 M6 bends) and `slack` (hold -1.4 ps at FF on seven inputs), and
`levels` is open.

The figures below come from the seventh closure pass (`runs/closure_pass_7.rst`, runs 40
to 42). The walker's repair stage ran at b6f1d88 from the sixth pass's routed database; the
bank's layout is the sixth pass's (run 36, built from dbecd2c; its repair stage ran again
at b6f1d88 with the same result); the top was built from its sources at 767b483. Later
commits change records only. Timing is at SS (0.63 V, 100 C) for setup and every corner for
hold, with 5% OCV, the SRAMs' 10% derate (their views are typical only, so every slack that
touches them is an estimate) and 30 ps setup uncertainty. Excerpts of the whole runs are in
`runs/excerpts` (`make excerpts`), and each run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired (one round), GDS, views | **SIGNOFF PASS** (run 36), 28 checks, setup +10.2 ps, hold +7.2 ps | none |
| `mtt_walker` | routed (0 router violations), repaired (three rounds and a threshold voltage pass), GDS, views | **SIGNOFF OPEN** on `slack` only (run 41), 27 checks pass; setup +6.2 ps, hold -1.4 ps at SS and -1.6 ps at FF on one endpoint; IR 0.597% | `slack` |
| `mtt` | routed (4 markers against the walker's abstract), repaired (two rounds), GDS | **SIGNOFF FAIL** (run 42), 25 checks pass; setup +3.6 ps, hold -1.4 ps at FF; IR 0.919% | `slack`, `routing`, `drc`, `levels` |

The project's own checks on these levels: flat timing fails on hold (-1.4 ps at fast/func,
the top's `m_axi_rdata` class; setup +9.2 ps and skew 67.0 ps pass); IR split, idle power,
four-state (RTL and the routed top's netlist), scan shift, SLVT share and floorplan targets
pass.

Closed in this pass:

- The top's detailed route: its retry now keeps its route out of the first route's markers
  (767b483); in a scratch rebuild of the sixth pass's top this cleared the M6 short at the
  walker's west edge. The build's top routed without needing the retry.
- Flat timing setup (-31.8 ps in the fifth pass): +9.2 ps with the views' slew tables.
- The top's ORFS runs read the partitions' views from the folder their stamps hash
  (39cc0c8); before, a top built against other views silently read the build's.

Open, in order (each in `signoff/pending` with its figure):

- Hold on input ports, walker (-1.6 ps, one endpoint) and top (-1.4 ps, seven `m_axi_rdata`
  bits; also flat timing's hold). Cause: the flow's sessions hold two corners, and the SDC
  helper then picks a port budget reference register that is not the one sign-off picks for
  each corner alone, so the flow reads these paths 3 to 7 ps better. Returning SLVT cells on
  short hold paths to RVT (b6f1d88) took the walker from -4.6 ps to -1.6 ps. A scratch trial
  with delay cells on the extracted wires and a larger margin on port paths met hold but lost
  37 ps of setup and is not committed.
- The top's `routing`: 4 M5 end-of-line keep-outs where a walker north pin, extended along
  its own wire by the abstract pin rewrite, ends against the walker's own wire jog, which the
  abstract gives as an obstruction.
- The top's `drc`: two M6 bends east of the walker, not examined.
- `levels` at the top, once the walker passes.
- The ECO stage has not run on a routed database, since no netlist freeze is declared.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+10.2 ps, hold +7.2 ps, run 36); walker setup +6.2 ps, hold -1.6 ps at FF on one endpoint (run 41); top setup +3.6 ps, hold -1.4 ps at FF on seven inputs (run 42) | whole runs |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,124, walker 62,308, top 15,335 (final summaries, fill and taps not counted) | final summaries |
| partition utilization | 46% | bank 49.6%, walker 48.8% of the free core | final summaries |
| skew, insertion | 100 ps and 590 ps flat | skew 67.0 ps, insertion 473.5 to 540.5 ps at SS (the check fails on hold, -1.4 ps at fast/func) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 13.5%, walker 14.9%, top 10.6% | final summaries, `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | bank 0.717%, walker 0.597%, top 0.919% | `signoff` ir, `make check-ir_split` |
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
every level. In a clean clone of commit 08f4f71 with an empty `HOME` it passed all nine
steps in about 540 s.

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
