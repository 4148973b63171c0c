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
walker misses setup by 41.0 ps and hold by 22.8 ps at FF and has 61 slew pins, because its
repair round was not kept. The top routes with no router markers, meets hold, passes drc and
ir, and its routing and electrical items pass, but it misses setup by 19.5 ps on one input
class and has one LVS short.

The figures below come from the fourth closure pass (`runs/closure_pass_4.rst`), built from
commit e3afbb1: the walker from synthesis and the top from its sources; the bank from
detailed routing with the scripts of 345d89f, whose detailed route step adds a V5
obstruction over each M5 pin (the bank has none, and its figures repeat the third pass's).
Commits a0cd146 (abstract pins along each pin net's own wires) and bea7e5d (pins off the walker's M5 strap pairs, the walker input
register's late select) came after the build and have not been built in it; bea7e5d's two
changes were built only in a scratch folder (run 30 of `runs/runs.rst`, no whole run). Timing
is at SS (0.63 V, 100 C) for setup and every corner for hold, with 5% OCV, the SRAMs' 10%
derate (their views are typical only, so every slack that touches them is an estimate) and
30 ps setup uncertainty. Excerpts of the whole runs are in `runs/excerpts` (`make excerpts`),
and each run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), repaired, GDS, views | **SIGNOFF PASS**, 28 checks, setup +12.1 ps, hold +5.5 ps | none |
| `mtt_walker` | routed (0 router violations), SLVT swaps only (repair round not kept), GDS, views | OPEN on `slack` (setup -41.0 ps, 43 endpoints; hold -22.8 ps at FF, 129 endpoints) and `electrical` (61 slew pins, worst 0.345 ns); 26 checks pass | `slack`, `electrical` |
| `mtt` | routed (0 router markers), repaired (one round), GDS | OPEN on `slack` (setup -19.5 ps, 6 endpoints), `lvs` (one short, `guest_addr[10]` to `guest_addr[5]`) and `levels`; 24 checks pass, hold (slack's hold items), drc and ir included; `routing` and `electrical` failed only on their stale pending rows, now removed | `slack`, `lvs`, `levels` |

The project's own checks on this build: floorplan targets, four-state (RTL and routed
netlists of all three levels), idle power, scan shift, SLVT share and the IR split (top
1.069%, 1.752% through a bank, 1.615% through the walker, against 3.0%) pass. Flat timing
fails on setup -33.6 ps (bank 0's response valid through the top's response arbiter into the
walker's host port, 91 endpoints), on shift-mode hold -13.8 ps (`scan_in[25]` into the ring
station's first chain register) and on the walker's unrepaired hold (-22.3 ps at FF); its
skew passes (69.7 ps).

Closed in this pass:

- Top routing: the 16 Rect Only markers at the walker's north pins are gone, with the
  abstract's pin stubs joined only along the pin's track (3ed2ae0); the top routed with 0
  markers. Their cause in the walker was found: each of the 19 north pins reached by a V5
  onto the pin stands on an M5 strap pair whose end lies 0.05 um below it (bea7e5d moves the
  pins off the pairs).
- Top LVS short `fill_data[156]` to `fill_data[157]` (a neighbour's grown wire joined to a
  pin), top hold (-2.5 ps) and top slew (33 pins): the repair stage keeps the round that
  clears them.
- The repair stage's slew step finds the report's bus-bit pins (1c07854).
- The walker's SRAM read class (-25.3 ps): the SRAM's clock pin gets a buffer of its own
  (345d89f), and that path meets setup at +1.2 ps on the flow's extraction of the routed
  walker (OpenSTA on its repair database; -25.3 ps before).
- Flat timing's shift-mode setup (-4,272.7 ps) and most of its shift hold (110 endpoints):
  the check no longer times D pins of scan registers or `scan_en`'s setup in shift (9212cf2).

Open, in order (each in `signoff/pending` with its figure):

- Walker: the repair stage's round that reached setup -40.6 ps, hold +0.5 ps and no slew
  pins was not kept, because its incremental route stayed at 77 markers after a first attempt
  stopped on a pin without an access point (DRT-1231); the same happened in the scratch
  build's second round. The cause is not yet tested. The worst setup class is the input
  `wr_valid` into the input register (bea7e5d, not built in the main build).
- Top setup -19.5 ps: `m_axi_arready` through a hold buffer at the port into six clock gate
  enables of the AXI port, which are clocked 160 ps ahead of the port budget's reference.
- Top LVS: one short, `guest_addr[10]` to `guest_addr[5]`, from a merged M6 shape of the
  walker's abstract joined whole to one pin (a0cd146, not built).
- Flat timing: setup -33.6 ps on the bank response path into the walker, shift-mode hold
  -13.8 ps at `scan_in[25]`, and the walker's hold.
- `levels` at the top, once both partitions and the top pass.
- The ECO stage has not run on a routed database, since no netlist freeze is declared.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on every level's final netlist pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | bank met (+12.1 ps, hold +5.5 ps); walker setup -41.0 ps, hold -22.8 ps at FF; top setup -19.5 ps, hold met (+5.2 ps) | whole runs |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 19,737, walker 60,422, top 15,259 (final summaries, fill and taps not counted) | final summaries |
| partition utilization | 46% | bank 49.3%, walker 47.8% of the free core | final summaries |
| skew, insertion | 100 ps and 590 ps flat | skew 69.7 ps, insertion 466.8 to 536.5 ps at SS (flat setup -33.6 ps and hold fail the check) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 14.4%, walker 12.3%, top 11.4% | final summaries, `make check-slvt_share` |
| IR drop | 2.0% top, 1.0% partition | top 1.069%, bank 0.682%, walker 0.546% | `signoff` ir, `make check-ir_split` |
| die area | bank 9,981, walker 19,872, top 73,879 um2 | bank 9,980.2, walker 19,871.1, top 73,878.4 um2 | `signoff` goals |

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs, mutants and coverage), takes the bank from
synthesis through global placement with its floorplan and scan checks, shows the ECO
stage's own errors and the abstract pin rewrite failing on bad inputs (`make
check-eco-stage-cases`, `make check-abstract-pins-cases`), and runs `signoff run --early` at
every level. In a clean clone of commit cd337cc with an empty `HOME` it passed all eight
steps in about 490 s.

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
