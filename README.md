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
walker passes every check but `slack`: setup passes (+5.8 ps) and one input misses hold by
4.6 ps at SS. The top was rebuilt with
the partitions' new views and stopped in detailed routing on one short at the walker's west
edge, so it has no routed database or whole run from this pass.

The figures below come from the sixth closure pass (`runs/closure_pass_6.rst`, runs 36 to
39). The partitions were built from commit dbecd2c (bank from the grid stage, walker from
synthesis); the top was built from its sources at dbecd2c, and its detailed route ran again at
cf00f42; later commits change records only. The top's excerpts and picture are still the fifth pass's (run
35, built from 5f07032 with the earlier partitions). Timing is at SS (0.63 V,
100 C) for setup and every corner for hold, with 5% OCV, the SRAMs' 10% derate (their views
are typical only, so every slack that touches them is an estimate) and 30 ps setup
uncertainty. Excerpts of the whole runs are in `runs/excerpts` (`make excerpts`), and each
run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired (one round), GDS, views | **SIGNOFF PASS**, 28 checks, setup +10.2 ps, hold +7.2 ps | none |
| `mtt_walker` | routed (0 router violations), repaired (three rounds), GDS, views | **SIGNOFF OPEN** on `slack` only (run 38), 27 checks pass; setup +5.8 ps, hold -4.6 ps at SS on one endpoint; IR VSS 0.60% | `slack` |
| `mtt` | global route (setup -6.7 ps); detailed route stopped with one M6 short at the walker's west edge | none in this pass (run 35 of the fifth pass: SIGNOFF OPEN on `levels` only) | `levels` |

The project's own checks that need the routed top (flat timing, IR split, idle power,
four-state on the netlists) did not run in this pass. In the fifth pass all passed but flat
timing, which failed setup by 31.8 ps on a path whose slow edge at a walker pin the views
hid; the views now carry it.

Closed in this pass:

- Walker setup (-10.0 ps from `wr_valid`): the input entries load on `in_load_q` alone
  (5f7f924).
- Walker IR (VSS 1.185%): the SRAM macro grid has no halo, so the core straps reach the row
  below the descriptor SRAM (9ef05e1); VSS now 0.60%.
- Repair rounds stopping on DRT-1231: the router leaves wire stubs that end on a pin exactly
  at a gcell line with the pin's access points across it; each round now routes those nets
  again (dbecd2c). The walker kept three rounds and the bank one, with no stop.
- A 37-buffer delay chain left by the clock tree stage's setup repair (-59.7 ps after the
  walker's global route) is removed in that stage (96c28d2).
- The partition timing views hid a slow edge at a partition pin (flat timing's -31.8 ps):
  their setup and hold constraints are now tables indexed by the input transition (3d02316).

Open, in order (each in `signoff/pending` with its figure):

- Walker hold -4.6 ps at SS: the input `grsp_e_tag[1]` into `held_lane[3]` through an SLVT
  input buffer alone, captured 40 ps after the port budget's reference register. Next: the
  SLVT cells of hold paths left short go back to their LVT or RVT twins while setup allows.
- The top's detailed route: one M6 short between `guest_rsp_data[30]` and another top net
  0.47 um inside the walker's west edge stays through 45 passes and two routes again in a
  new session. The spot is a pocket one track high between the walker abstract's own M6
  shapes; obstructing M6 along the walker's edges apart from its pins is the next step.
- Flat timing, last measured at -31.8 ps setup (fifth pass), with the top not routed in this
  pass.
- `levels` at the top, once the walker passes and the top is routed.
- The ECO stage has not run on a routed database, since no netlist freeze is declared.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+10.2 ps, hold +7.2 ps, run 36); walker setup +5.8 ps, hold -4.6 ps at SS on one endpoint (run 38); top met in the fifth pass with the earlier partitions (+9.4 ps, hold +5.4 ps, run 35), not routed in the sixth | whole runs |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,124, walker 62,307 (sixth pass), top 15,478 (fifth pass) (final summaries, fill and taps not counted) | final summaries |
| partition utilization | 46% | bank 49.6%, walker 48.8% of the free core | final summaries |
| skew, insertion | 100 ps and 590 ps flat | fifth pass: skew 70.1 ps, insertion 479.9 to 550.0 ps at SS (flat setup -31.8 ps fails the check); not run in the sixth | `make check-flat_timing` |
| SLVT share | at most 32% | bank 13.5%, walker 14.9%, top 8.0% (fifth pass) | final summaries, `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | bank 0.72%, walker 0.60% (VSS, sixth pass); top 0.984% (fifth pass) | `signoff` ir, `make check-ir_split` |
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
every level. In a clean clone of commit aee8ae2 with an empty `HOME` it passed all nine
steps in about 506 s.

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
