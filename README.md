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
walker misses setup by 25.3 ps and the slew limit on six pins. The top is routed and streamed,
but open on routing (16 Rect Only markers at the walker's north pins), one LVS short, hold
(-2.5 ps at FF on one endpoint), slew (33 pins) and the levels check.

The figures below come from the third closure pass (`runs/closure_pass_3.rst`), built from
commit d87f5e0, whose bank flow and RTL are those of 9ae7e96 and 32b20a9. The changes of
commit 11e6947 came after the figures and have not been built. Timing is at SS (0.63 V,
100 C) for setup and every corner for hold, with 5% OCV, the SRAMs' 10% derate (their views
are typical only, so every slack that touches them is an estimate) and 30 ps setup
uncertainty. Excerpts of the whole runs are in `runs/excerpts` (`make excerpts`), and each
run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired, GDS, views | **SIGNOFF PASS**, 28 checks, setup +12.1 ps, hold +5.5 ps | none |
| `mtt_walker` | routed (0 router violations), repaired in three rounds, GDS, views | FAIL on `electrical` (6 slew pins at up to 0.3226 ns), OPEN on `slack` (setup -25.3 ps, 46 endpoints); 26 checks pass, hold at every corner included | `slack`, `electrical` |
| `mtt` | routed (16 router markers against the walker's abstract), repaired (SLVT swaps only), GDS | FAIL on `routing` (16 Rect Only markers), `lvs` (one short, `fill_data[156]` to `fill_data[157]`) and the stale `drc` row (removed: the deck found nothing in its 154 windows); OPEN on `slack` (hold -2.5 ps), `electrical` (33 pins) and `levels`; 23 checks pass, setup and `ir` included | `routing`, `slack` (hold), `electrical`, `levels`, `lvs` |

The top's global route has no overflow and setup +0.6 ps, and its repair stage took the routed
setup from -50.1 to +15.2 ps with 72 SLVT swaps. Its full repair round reached hold +5.3 ps
and no slew pins, but was thrown away because the stage counted the 16 Rect Only markers that
detailed routing had left at the walker's north pins; commit 11e6947 makes the stage sort
them as the detailed route stage does (not yet run). The Rect Only markers themselves are
real to sign-off (`routing`): a top wire meets a north pin whose abstract joins the pin and
the walker's own via landing beside it. The project's own checks on this build: four-state
(RTL and routed netlists of all three levels), scan shift, idle power, SLVT share and
floorplan targets pass. Flat timing fails with setup -73.7 ps (bank 0's response FIFO valid
into the walker's guest port, 121 endpoints) and hold -42.7 ps in shift mode, while its clock
skew is 75.2 ps against 100 (136.2 ps before). The IR split passes (top 1.182%, 1.865%
through a bank and 1.678% through the walker, against 3.0%).

Closed in this pass:

- The bank's slew (20 pins on the scan enable's fanout net): the repair stage sizes up
  buffers on extracted parasitics. The bank passes every check.
- The walker's register read data class (-120.7 ps at global route through a 32-load
  buffer): the read data is decoded from the address alone and selected by the access state
  at the register input (proven equivalent). Walker setup at global route went from -120.7
  to -43.7 ps, and from -109.2 to -41.7 ps routed.
- The top's single core reset register (-134.1 ps at global route in the closure pass): with
  a copy for each side and the AXI port, the top's global route has setup +0.6 ps.
- The ECO stage's own errors (FLW 801 to 807) and its base-file check are each seen to fail
  on a bad input (`make check-eco-stage-cases`, in CI), and `make -n eco-mtt` lists no run
  of the base flow.

Open, in order (each in `signoff/pending` with its figure):

- Walker setup -25.3 ps in three classes: the descriptor cache SRAM's read data into
  `u_front.stage_cached` (the SRAM is clocked 38 ps after the capturing register), the input
  `grsp_e_tag` into the guest port's held context, and the input `fill_id` into leaf clock
  gate enables. The last has an RTL change at the end of this pass (the fill register loads
  on every fill, as the bank's does; bench 12 of 12, ECO bench 14 of 14), which has not been
  built.
- Walker slew: six scan enable pins of the front end's fill register at 0.3226 ns.
- Top LVS: one short between `fill_data[156]` and `fill_data[157]`, whose place was not
  determined (the two nets meet the walker at adjacent north pins).
- Top routing: 16 Rect Only markers on M5 at eight of the walker's north pins, where the
  abstract's pin includes the walker's via landing (the abstract pin stubs of the second pass
  traded the earlier end-of-line markers for these).
- Top hold -2.5 ps at FF (`side_rst_n_q[0]` into `guest_held_q[0]`) and 33 slew pins (worst
  0.385 ns): the repair round that cleared both was not kept (see above).
- Flat timing: setup -73.7 ps from bank 0's response FIFO valid into the walker's guest port
  held entry (the walker's `grsp_e_tag` class seen flat), and hold -42.7 ps in shift mode.
- `levels` at the top, once both partitions and the top pass.
- The ECO stage has not run on a routed database, since no netlist freeze is declared.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+12.1 ps, hold +5.5 ps); walker setup -25.3 ps (hold met); top setup met, hold -2.5 ps at FF on one endpoint | whole runs |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 19,737, walker 61,594, top 15,237 (final summaries, fill and taps not counted) | final summaries |
| partition utilization | 46% | bank 49.3%, walker 48.1% of the free core | final summaries |
| skew, insertion | 100 ps and 590 ps flat | skew 75.2 ps, insertion 466.6 to 541.8 ps (flat setup -73.7 ps and shift-mode hold -42.7 ps fail the check) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 14.4%, walker 13.6%, top 11.9% | final summaries, `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | bank 0.682%, walker 0.496% (own IR split); the top's `ir` passes | `signoff` ir, `make check-ir_split` |
| die area | bank 9,981, walker 19,872, top 73,879 um2 | bank 9,980.2, walker 19,871.1 um2 | `signoff` goals |

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs, mutants and coverage), takes the bank from
synthesis through global placement with its floorplan and scan checks, shows the ECO
stage's own errors failing on bad inputs (`make check-eco-stage-cases`), and runs
`signoff run --early` at every level. In a clean clone of commit 5bcf803 with an empty `HOME`
it passed all seven steps in 481 s.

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
