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

The base revision was changed after its netlist freeze at a616a31: two walker faults were
mended in the RTL (`inv_valid` high in the first cycle of the walker's reset, and host
leaf lines looked up twice when they span two guest lines of one request). Since 144b293
the second is mended for either order in which the two guest lines are answered, with
the join decided at the host pick. **The base revision is not signed off at 144b293**: the
bank is signed off on it (run 83), but no walker layout of this RTL reached its final
stage, and the top has not been rebuilt. The walker's new layout (run 82) routes with 0
violations and misses setup by 176.0 ps. The design is not released. The figures of this
pass are in `runs/closure_pass_15.rst` (runs 78 to 84, at commits 2ecf7c1 to 144b293);
those of the fourteenth pass in `runs/closure_pass_14.rst`, and those of the signed-off
layouts at a616a31 (runs 61 to 68, on layouts that no longer match the walker's RTL) in
`runs/closure_pass_12.rst`.

Timing is at SS (0.63 V, 100 C) for setup and every corner for hold, with 5% OCV, the
SRAMs' 10% derate (their views are typical only, so every slack that touches them is an
estimate) and 30 ps setup uncertainty. Each run's main figures are in `runs/signoff.csv`.

| level | stage reached at 144b293 | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | run 73's layout (its sources did not change): routed (0 router violations), repaired, GDS, views | **SIGNOFF PASS** (run 83), 28 checks, setup +11.0 ps, hold +7.2 ps; 23.55 mW | none |
| `mtt_walker` | laid out again from synthesis (run 82): routed with 0 router violations, setup -176.0 ps; its repair stage's first round read -213.9 ps and was not kept, and the stage was stopped, so there is no final database, GDS or views | not run at 144b293; mutants and coverage alone on the sources pass (survivors in the design review, M17 to M19 new). The last whole run (76, at a16e9e4) was SIGNOFF FAIL on slack and electrical | `mtt_walker:slack`, `mtt_walker:electrical` |
| `mtt` | not rebuilt since a616a31 | not run since a616a31 (run 68 was SIGNOFF PASS on the walker of a616a31) | `mtt:levels`, `own:flat_timing` (-7.6 ps on run 65's layout) |
| ECO revision | patches regenerated for 144b293, eco-bench 14 of 14 | not run (`make signoff` judges the base revision only) | `own:eco_signoff`, `own:eco_clock_gate` |

Closed in this pass:

- Pages of one request share a host-leaf lookup across their guest lines whichever line is
  answered first. While a host leader waits in the pick stage its leaf line goes to every
  slot, and an open leader of the same request up to three slots after it on that line
  joins, with its followers, at the next edge. A leader waits while a page of its request
  within three slots either way has no guest entry, and while an earlier one in that reach
  with the same guest page bits 7 to 2 leads an unissued lookup or sits in the pick
  stage. `+test=host_share_late` (`make bench-ports`) caches the second guest line first,
  checks that it is answered first, and counts 2, 3, 3 and 3 host lookups for the four
  alignments (2, 4, 4, 4 at a16e9e4); `+test=host_share` still counts 2, 3, 3, 3. Bench
  12 of 12 (workload 0.9904 pages per cycle, latency 21 cycles), 16 contexts 0.9908.
- `inv_valid` is 0 from the first cycle of the walker's reset (since a16e9e4), shown by
  `+test=reset_outputs`.

Open, in order:

- The walker's layout at 144b293, then the top rebuilt on it, its sign-off and the
  project's own checks. Run 82 read +0.1 ps at placement and -2.9 ps after the clock
  tree, then -115.1 ps at global route and -176.0 ps after detailed route; two earlier
  forms of the sharing (runs 78 and 80) read -243.0 and -194.6 ps at global route, and an
  uncommitted variant (run 84) -197.0 ps. The worst nets are x1 slot flops driving 15 to
  22 fF between slots, whose fields the placer spreads by bit over most of the core
  (runs: Closure pass, fifteenth pass). Next: keep each slot's control fields together
  (a placement region per lane, or the join's neighbour terms registered at the slot
  that reads them), and size the slots' flops for the wire they drive.
- A host-leaf lookup is shared only within three slots of its leader, and by the pages
  of one guest line that share a leaf line together or not at all; whether a page given
  its slot after the lookup became ready shares it is free (interface, Concurrent cases,
  two pages on one line).
- Flat timing at the top (own check, -7.6 ps on run 65's layout): the data select's grant,
  and the partitions' views, written with an ideal clock edge.
- The ECO revision: `make signoff` builds and judges the base revision only, each ECO adds
  a clock gate inside the frozen tree (both in `signoff/pending`), ECO 2 missed setup by
  189.5 ps after its route on the twelfth pass's walker, and no ECO sign-off has run.
- The top's hand-off views, and release 1.0.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9904 at 144b293 (0.9918 at a616a31) | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL and 5 of 5 partition port runs at 144b293; gate-level runs pass on the bank's final netlist (run 83), on the walker's routed netlist at a16e9e4 (run 76), and at a616a31 on the top's (run 68) | `make bench`, `make bench-ports`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | at 144b293 bank 90% and 95% (run 83), walker 86.7% and 90% (sources alone, not a sign-off); walker 93.3% and 95% at a16e9e4 (run 76); at a616a31 top 97% and 100% (run 68); the top's pass on the sources in CI | `signoff` mutants |
| coverage | 90% of lines and branches | at 144b293 bank 99.2% and 99.1% (run 83), walker 99.5% and 99.4% (sources alone); walker 99.5% and 99.4% at a16e9e4 (run 76) | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+11.0 ps, hold +7.2 ps, run 83); walker missed (-176.0 ps after detailed route in run 82, not signed off; -115.9 ps at a16e9e4, run 76); the top not judged since a616a31; at a616a31 the walker (+10.1 ps, run 67) and the top (+10.7 ps, run 68) met, flat timing -7.6 ps (run 65's layout) | whole runs, `make check-flat_timing` |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,124 (run 73), walker 57,289 at synthesis and 68,486 after its clock tree (run 82); at a616a31 walker 60,761, top 15,728, 156,985 on the die (fill and taps not counted) | final summaries; `make check-slvt_share` on run 65's top |
| partition utilization | 46% | bank 49.6% (run 73), walker 51.8% after its clock tree (run 82) | final summaries, whole runs |
| skew, insertion | 100 ps and 590 ps flat | skew 67.4 ps, insertion 471.1 to 538.5 ps at SS (run 65's layout at a616a31; the check fails on setup) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 13.5% (run 73), walker 7.1% at a16e9e4 (run 74); at a616a31 top 10.9%, die 14.2% (run 65's top) | final summaries, `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | bank 0.703% (run 83), walker 0.514% at a16e9e4 (run 76); at a616a31 top 0.992% (run 68), 1.709% through a bank | `signoff` ir, `make check-ir_split` |
| die area | bank 9,981, walker 19,872, top 73,879 um2 | bank 9,980.2, walker 19,871.1, top 73,878.4 um2 (the outlines are frozen) | `signoff` goals |

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs, mutants and coverage), runs the partition
port runs (`make bench-ports`), takes the bank from
synthesis through global placement with its floorplan and scan checks, shows the ECO
stage's own errors, the abstract pin rewrite and the timing views' merge failing on bad
inputs (`make check-eco-stage-cases`, `make check-abstract-pins-cases`, `make
check-view-slews-cases`), and runs `signoff run --early` at
every level. In a clean clone of commit a51cceb with an empty `HOME` it passed all ten
steps in about 13 minutes.

Other entry points:

| command | what it does |
|---|---|
| `make bench` | the twelve bench runs under Verilator |
| `make bench-ports` | the bench built with the partition port monitor of `tb/ports` (no valid or ready output of a partition high while its registered reset is set): `reset_outputs`, `host_share`, `host_share_late`, `core_reset` and `idle_reset`. These read the walker's and banks' ports, which signoff's bench may not, so they stay out of `designs/*.json` |
| `make bench-contexts` | the workload with `WALK_CONTEXTS` at 16 (or `BENCH_CONTEXTS=N`), to show that hit throughput does not depend on it |
| `make model` | the Murphi models of the bank protocol and pipeline (needs `rumur`; outside CI) |
| `make gds-mtt_bank views-mtt_bank` | a partition from synthesis to its routed database, GDS and the top's views (likewise `mtt_walker`) |
| `make gds-mtt` | the top to its routed database and merged GDS |
| `make repair-LEVEL` | a level's repair stage on its routed database (`flow/scripts/repair.tcl`), which the final stage reads |
| `make units-mtt_walker` | the walker's cell count by unit from a synthesis with its hierarchy kept |
| `make handoff` | the base revision's hand-off views in `build/handoff/base` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode), described in `doc/integration.rst`; the partitions' part ran on the signed-off bank and walker, the top's stopped at its func SDC read-back before 3cf05d5 and has not run since |
| `make eco-src`, `make eco-bench`, `make eco-count` | the ECO revision's sources (the patches in `eco/` applied to a copy), its bench, and its instance count |
| `eco/base_r4.patch`, `eco/base_r4b.patch` | not run by any target. `base_r4.patch` records a base change that is in the RTL since c9339f4. `base_r4b.patch`, a further base change for ECO 2 that is not applied, applies to the RTL of this commit (checked with `patch --dry-run -F0` at 144b293) |
| `make eco-walker`, `make eco-mtt` | the ECO revision of a level on the base revision's routed database (`eco/eco_stage.mk`); the walker's last ran on the twelfth pass's walker (282 instances, setup -189.5 ps after its route) and has not run on a layout since; the top's has not run. Neither is part of `make signoff` |
| `make check-eco-stage-cases` | the ECO stage's bad-input cases (`tests/cases/eco_edits_*`), each of which must stop the stage with its error |
| `make signoff` | every level from the sources to GDS, `signoff run --record` on each level, and the project's own checks (hours, outside CI) |
| `make own-checks` | the project's own checks on the current results |
| `make early` | `signoff run --early` at every level |
| `make pictures` | the layout pictures in `doc/images` from each level's most advanced database |
| `make excerpts` | short excerpts of the latest whole runs, final summaries and flat timing in `runs/excerpts` (`EXCERPT_LEVELS` names some levels only; the bank's and the walker's are from runs 73 to 77, the top's and flat timing's from the twelfth pass, at a616a31) |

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
