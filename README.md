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

The design is **not signed off**, and no netlist freeze is declared. The closure pass
(`runs/closure_pass.rst`) changed the RTL where the first full pass's routed reports called
for it, arranged the walker's base for the write-protection ECO (review R4), added a repair
stage on the routed database, and rebuilt every level from synthesis. The partition figures
below come from that rebuild, made with the RTL and flow of commits c9339f4 to 47f0e20 (the
bank's and walker's repair ran the stage's script before its later-round change in 47f0e20,
and the walker's repair stopped after its first round, whose database was filled and taken to
its final stage by hand). Timing is at SS (0.63 V, 100 C) for setup and every corner for hold,
with 5% OCV, the SRAMs' 10% derate (their views are typical only, so every slack that touches
them is an estimate) and 30 ps setup uncertainty.
Excerpts of the bank's and walker's whole runs are in `runs/excerpts` (`make excerpts`; the
top's there are of its first route), and each run's main figures in `runs/signoff.csv`.

| level | stage reached | whole `signoff run` (both modes) | open (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | rebuilt in the second pass: routed (0 router violations), repaired, GDS, views | FAIL on `electrical` (20 slew pins on the scan enable's fanout net) and on the stale `slack` row (removed since); 26 checks pass, setup +13.9 ps and hold +5.6 ps included | `electrical` |
| `mtt_walker` | routed (0 router violations), one repair round, GDS, views | FAIL only on a stale pending row (removed since); 26 checks pass, hold at every corner included | `slack` setup -44.7 ps (59 endpoints, `wr_valid` into leaf clock gates' enables) |
| `mtt` | second route stopped in detailed routing (3 violations left), no final database | none of this pass (the first route's run was OPEN on drc, slack, electrical and levels) | `drc`, `slack`, `electrical`, `levels` (rows describe the first route and the fixes since) |

The second pass (`runs/closure_pass_2.rst`) rebuilt the bank and the walker from commits
32b20a9 (RTL) and fd00dd9 (flow) on a new machine. The bank row above is that run's; its
setup miss is closed, and its slew miss has a repair stage change (commit after the figures)
that has not run. The rebuilt walker routed clean at setup -109.2 ps before repair, with a
new worst class (a BUFx2 fanout buffer with 32 loads into the register read data); its repair
was still running at the end of the session, so the walker row and its pending row still
describe the closure pass. The top was not rebuilt, and the ECO stage is written but not run.

Closed in this pass:

- Walker setup -63.2 ps in the merge stage (a 300-load read pointer bit ahead of an
  incrementer): one-hot pointer, no increment on the record's page. Walker outputs off the
  reset tree. Walker hold (-20.9 ps at FF) and slew (10 pins) and the bank's slew (90 pins)
  and IR: the repair stage and the fanout limit of 32.
- Walker west pins: global route overflow 15 -> 0 (pins clear of the M6 straps).
- Review R4: the write-protection ECO counts 231 instances on the changed base (`eco/`).
- Mutants: every listed survivor killed by a new check, or listed in the review as an
  equivalent mutant with its analysis (two proved with pdr, the others argued); draws mtt
  29/30 and 20/20, bank 27/30 and 19/20, walker 27/30 and 20/20.
- IR split updated to the locked 2.0% top and 1.0% partition; the bank's 0.624% passes.

Fixed at their causes in the RTL or flow, but not yet seen on a routed top of this pass: the
walker-to-walker lookup path (hold registers in the top), the fill bus to the south banks (a
register), `m_axi_arvalid` unknown in the four-state run (`blocked_q`; an Icarus run of the
synthesized top with the first pass's routed partitions passes), the V5 markers (the
abstracts carry V5 cuts), `scan_en` slew at the cloned gates, and the partition pin targets
(from the routed views), with the top's clock tree fitted more closely (a trial tree stage
gave 20.1 ps of top register skew against 42.2).

Open, in order (each in `signoff/pending` with its figure):

- The top's second route: detailed routing kept three violations (two end-of-line keep-outs
  on M5 next to the walker abstract's new V5 obstructions, one V4 cut spacing at the ring
  output pins) and its last pass ran 25 minutes without output, so it was stopped. Its global
  route showed setup -134.1 ps from the single core reset register through 600 ps of wire to
  the AXI port's clock gates. The core reset now has a copy for each side and for the AXI port
  (commit 272dab3, after the figures), not yet routed. So the top has no whole run, flat timing, IR
  split or idle power of this pass, and the four-state run of a routed top is still to come.
- Inputs that enable a leaf clock gate: the gate is clocked 72 to 78 ps ahead of the port
  budget's reference register and needs about 50 ps of setup, so such an input has about
  120 ps less than one that feeds a flop (walker `wr_valid` -44.7 ps; the bank's `fill_id`
  path is closed by the second pass, +13.9 ps).
- The repair stage's last version (commit after the figures) keeps a round only when its
  route is clean and no miss grows, and cures the walker's second-round stop (RSZ-0074) at its
  cause, by keeping the resizer on placement estimates while it repairs. It was tried only on
  copies of the first pass's databases: bank -33.5 -> +6.6 ps; on the walker only the SLVT
  swaps were kept (-63.2 -> -52.5 ps), since its full round left 199 router violations, 49 of
  them at the west edge. It has not run on this pass's databases.
- The walker's setup repair at global route is too slow to finish (25 minutes without a
  pass at 0 overflow), so the walker is repaired after routing only.
- The bank's worst static drop stays at a row end beside the host tag SRAM's keep-out; it
  passes the new 1.0% share (0.624%), and its drop map was not read.
- ECO 1 and ECO 2 are written as patches with a passing bench on the ECO revision, but the
  ECO stage on the routed databases and the ECO sign-off configurations are not done. The
  hand-off target (`make handoff`) collected the partitions' views; its top part and the ECO
  revision have not run.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.9918 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on the bank's and walker's final netlists pass (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | bank 90% and 95%, walker 90% and 100%, top 97% and 100% | `signoff` mutants |
| coverage | 90% of lines and branches | walker 99.5% of lines, 99.3% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | not met: bank -0.7 ps, walker -44.7 ps (hold met at both), top not run in this pass | whole runs |
| cells | planned 155,000 flat (limits are twice each level's plan) | bank 20,154, walker 60,920; the top synthesized at 7,539 (not routed in this pass) | final summaries |
| partition utilization | 46% | bank 50.1%, walker 48.1% of the free core (sign-off, counting macros: 67.5% and 52.1%) | final summaries, whole runs |
| skew, insertion | 100 ps and 590 ps flat | not run in this pass (first route: skew 136.2 ps) | `make check-flat_timing` |
| SLVT share | at most 32% | bank 14.6%, walker 11.9% | final summaries |
| IR drop | 2.0% top, 1.0% partition | bank 0.624%, walker 0.629% | `signoff` ir |
| die area | bank 9,981, walker 19,872, top 73,879 um2 | bank 9,980.2, walker 19,871.1 um2 | `signoff` goals |

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs, mutants and coverage), takes the bank from
synthesis through global placement with its floorplan and scan checks, and runs
`signoff run --early` at every level. In a clean clone of commit 272dab3 with an empty `HOME`
it passed all six steps.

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
