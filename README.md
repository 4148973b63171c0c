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
leaf lines looked up twice when they span two guest lines of one request, now mended for
either order in which the two guest lines are answered). The walker was laid out again
from synthesis with a new wire estimate, repair at global route and a leaf check held a
cycle (run 86), and its repair stage made again with two full rounds (run 91); the top was
made again on it (run 92). **The base revision signs off at every level at 10562d6**:
the bank (run 88), the walker (run 94) and the top (run 96) are SIGNOFF PASS. The
project's own flat timing of the top still fails (-13.1 ps), and the ECO revision is not
signed off.
The figures of this pass are in `runs/closure_pass_17.rst` (runs 91 to 97, at commits
b99b68e to 10562d6); those of the sixteenth pass (the walker's new layout, runs 85 to 90)
in `runs/closure_pass_16.rst`, and those of the layouts signed off at a616a31 (runs 61 to
68, which no longer match the walker's RTL) in `runs/closure_pass_12.rst`.

Timing is at SS (0.63 V, 100 C) for setup and every corner for hold, with 5% OCV, the
SRAMs' 10% derate (their views are typical only, so every slack that touches them is an
estimate) and 30 ps setup uncertainty. Each run's main figures are in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | run 73's layout, its repair stage, final stage, GDS and views made again at 4f8b084 (run 88) | **SIGNOFF PASS** (run 88), 28 checks, setup +11.0 ps, hold +7.2 ps; 23.55 mW | none |
| `mtt_walker` | from synthesis at 29acf12 (run 86), its repair stage, final stage, GDS and views made again at b99b68e (run 91) | **SIGNOFF PASS** (run 94), 28 checks, setup +14.3 ps, hold +5.9 ps; 36.35 mW | none |
| `mtt` | on run 91's walker, from its placement stage (run 92) | **SIGNOFF PASS** (run 96), 29 checks, setup +0.7 ps, hold +3.5 ps; 136.57 mW | `own:flat_timing` (-13.1 ps on run 92's layout) |
| ECO revision | patches regenerated at 3d37740, eco-bench 14 of 14 | not run (`make signoff` judges the base revision only) | `own:eco_signoff`, `own:eco_clock_gate` |

Closed in this pass:

- The walker and the top signed off at 1.1 GHz on the walker's new layout. The walker's
  13 slew pins behind its scan enable's BUFx2 `fanout14123` (run 90) came from its repair
  round, whose sized-up fanout buffers loaded that net once they were routed; the repair
  stage now makes a second full round (b99b68e), whose slew step reads the routed net and
  sized the buffer up: 0 slew pins, setup +5.7 ps in the stage (run 91) and +14.3 ps in
  sign-off (run 94). The top's repair stage met every limit in its first round, at
  +0.7 ps (run 92), and its sign-off read the same (run 96).
- Pages of one request share a host-leaf lookup across their guest lines whichever line is
  answered first (`+test=host_share_late`, `make bench-ports`: 2, 3, 3, 3 host lookups for
  the four alignments, 2, 4, 4, 4 at a16e9e4). Bench 12 of 12 (workload 0.9904 pages per
  cycle, latency 21 cycles), 16 contexts 0.9908.
- `inv_valid` is 0 from the first cycle of the walker's reset (since a16e9e4), shown by
  `+test=reset_outputs`.

Open, in order:

- Flat timing at the top (own check, -13.1 ps on run 92's layout, 11 endpoints): bank 0's
  response FIFO valid through the west response arbiter's data grant into the walker's
  `held_entry_page`, which the top's sign-off, timed with the partitions' views, reads at
  +0.7 ps. The views are written with an ideal clock edge.
- The top's setup margin in sign-off is +0.7 ps, on those same paths.
- A host-leaf lookup is shared only within three slots of its leader, and by the pages
  of one guest line that share a leaf line together or not at all; whether a page given
  its slot after the lookup became ready shares it is free (interface, Concurrent cases,
  two pages on one line).
- The ECO revision: `make signoff` builds and judges the base revision only, each ECO adds
  a clock gate inside the frozen tree (both in `signoff/pending`), ECO 2 missed setup by
  189.5 ps after its route on the twelfth pass's walker, and no ECO sign-off has run.
- The top's hand-off views, and release 1.0.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9904 at 29acf12 and later (0.9918 at a616a31) | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL and 5 of 5 partition port runs at 29acf12 and later; gate-level runs pass on the final netlists of the bank (run 88), the walker (run 94) and the top (run 96) | `make bench`, `make bench-ports`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95% (run 88), walker 86.7% and 95% (run 94), top 93.3% and 100% (run 96) | `signoff` mutants |
| coverage | 90% of lines and branches | bank 99.2% and 99.1% (run 88), walker 99.5% and 99.4% (run 94), top 99.4% and 99.3% (run 96) | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank +11.0 ps, hold +7.2 ps (run 88); walker +14.3 ps, hold +5.9 ps (run 94); top +0.7 ps, hold +3.5 ps (run 96); flat timing -13.1 ps (run 92's layout, own check) | whole runs, `make check-flat_timing` |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,124 (run 73), walker 57,326 at synthesis and 69,166 after its repair stage (run 91), top 15,502 (run 92); 165,164 on the die (fill and taps not counted) | final summaries; `make check-slvt_share` (run 95) |
| partition utilization | 46% | bank 49.6% (run 73), walker 53.2% (run 91) | final summaries, whole runs |
| skew, insertion | 100 ps and 590 ps flat | skew 81.5 ps, insertion 458.3 to 539.9 ps at SS (run 92's layout; the check fails on setup) | `make check-flat_timing` (run 95) |
| SLVT share | at most 32% | bank 13.5% (run 73), walker 8.9% (run 91), top 11.3% (run 92), die 11.4% | final summaries, `make check-slvt_share` (run 95) |
| IR drop | 2.0% top, 1.0% partition | bank 0.703% (run 88), walker 0.51% (run 94), top 1.19% (run 96); 1.895% through a bank | `signoff` ir, `make check-ir_split` (run 97) |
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
every level. In a clean clone of commit a3c1d6b with an empty `HOME` it passed all ten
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
| `make handoff` | the base revision's hand-off views in `build/handoff/base` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode), described in `doc/integration.rst`; the partitions' part ran in the twelfth pass on the bank and walker signed off then, the top's stopped at its func SDC read-back before 3cf05d5 and has not run since |
| `make eco-src`, `make eco-bench`, `make eco-count` | the ECO revision's sources (the patches in `eco/` applied to a copy), its bench, and its instance count |
| `eco/base_r4.patch`, `eco/base_r4b.patch` | not run by any target. `base_r4.patch` records a base change that is in the RTL since c9339f4. `base_r4b.patch`, a further base change for ECO 2 that is not applied, applies to the RTL of this commit (checked with `patch --dry-run -F0` at 3d37740) |
| `make eco-walker`, `make eco-mtt` | the ECO revision of a level on the base revision's routed database (`eco/eco_stage.mk`); the walker's last ran on the twelfth pass's walker (282 instances, setup -189.5 ps after its route) and has not run on a layout since; the top's has not run. Neither is part of `make signoff` |
| `make check-eco-stage-cases` | the ECO stage's bad-input cases (`tests/cases/eco_edits_*`), each of which must stop the stage with its error |
| `make signoff` | every level from the sources to GDS, `signoff run --record` on each level, and the project's own checks (hours, outside CI) |
| `make own-checks` | the project's own checks on the current results |
| `make early` | `signoff run --early` at every level |
| `make pictures` | the layout pictures in `doc/images` from each level's most advanced database |
| `make excerpts` | short excerpts of the latest whole runs, final summaries and flat timing in `runs/excerpts` (`EXCERPT_LEVELS` names some levels only; the bank's are from run 88, the walker's from runs 91 and 94, the top's from runs 92 and 96, flat timing's from run 95) |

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
