# Tongariro-MTT

Tongariro-MTT is the two-stage memory region translator of a VM-facing RDMA adapter. A work
request names a memory region by key and a guest virtual range; the block checks it against a
cached region descriptor, walks the region's guest page array and the VF's host leaf table,
merges contiguous host pages into runs and returns run descriptors in request order. It serves
32 virtual functions at 1.1 GHz in ASAP7, as one top level (`mtt`) with one walker partition
(`mtt_walker`) and four identical bank partitions (`mtt_bank`), 25 SRAM macros in all.

![routed top](doc/images/mtt_routed.png)

![routed walker](doc/images/mtt_walker_routed.png) ![routed bank](doc/images/mtt_bank_routed.png)

The design is described in `doc/spec.rst` (the specification, with floorplan and clocking),
`doc/interface.rst` (ports, registers, and the outcome wherever requests meet),
`doc/design_review.rst` (the review findings and the test or run that covers each),
`doc/own_checks.rst` and `doc/flat_timing.rst` (the project's own sign-off scripts).

## RTL freeze

The RTL is frozen at commit 8b57892. The last changes before it were called for by the
runs of this pass: the bank's lookup port is registered on the free clock (its clock tree run
showed `lk_valid` reaching the root clock gate and `lk_addr` the early-clocked tag SRAMs), and
`m_axi_arvalid` is gated by the AXI port's registered reset (the gate-level bench from a random
start found a read handshaken in reset). A later RTL change needs a reason from a report, a
review or a failing test.

| level | outline | placed on the die (lower left, after the floorplan moves each partition onto the top's tracks) |
|---|---|---|
| `mtt` | 319.488 x 231.24 um (1.38:1) | |
| `mtt_bank` | 91.044 x 109.62 um | R0 (0, 121.584), MY (228.408, 121.584), MX (0, 0.036), R180 (228.408, 0.036) |
| `mtt_walker` | 113.4 x 175.23 um | (103.008, 27.84) |

## Status

The design is **not signed off**. Every level is routed with no DRC violation from the
router, streamed to GDS, and has had a whole `signoff run --record` in both modes; what
failed stands in `signoff/pending` with its figure. The figures below come from the flow,
RTL and configurations at commit 7b6e157 (bank fourth route, walker second route, top first
route; runs 16 to 18 in `runs/runs.rst`), their whole runs, and the project's own checks run
on the same databases. The reports are in `build/signoff/NAME` when rebuilt, and each run's
main figures in `runs/signoff.csv`. Timing is at SS (0.63 V, 100 C) for setup and FF for
hold, with 5% OCV, the SRAMs' 10% derate (their views are typical only, so every slack that
touches them is an estimate) and 30 ps setup uncertainty.

| level | stage reached | whole `signoff run` (both modes) | open checks (each in `signoff/pending`) |
|---|---|---|---|
| `mtt_bank` | routed (0 router violations), GDS, views | 24 checks pass | `ir` 0.637% VDD / 0.554% VSS against 0.5%; `slack` setup -30.2 ps (2 endpoints), output -5.8 ps; `electrical` 90 pins up to 0.406 ns of slew on one select net |
| `mtt_walker` | routed (0 router violations), GDS, views | every check passes but two | `slack` setup -63.2 ps (620 endpoints), hold -20.9 ps at FF; `electrical` 10 pins up to 0.3266 ns of slew |
| `mtt` | routed (0 router violations), GDS merged with the partitions' | every check passes but three, and `levels` | `drc` 2 V5 spacing markers at the walker's north edge; `slack` setup -14.8 ps, hold -3.7 ps; `electrical` 85 pins up to 0.412 ns on `scan_en` at the top's cloned clock gates; `levels` (the partitions' runs are open) |

The first whole run of each level in this pass ended FAIL only because pending rows
written before those checks could run had nothing under them. With those rows removed and
the top's `[[allow]]` and `[[crossing]]` entries added, each level was run whole again on the
same databases: SIGNOFF OPEN at all three (bank 24 checks pass, walker 25, top 25), every
failure on a pending row. Excerpts of these runs are in `runs/excerpts` (`make excerpts`).

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.991 | `+test=workload` |
| single-page hit latency | at most 21 cycles | 21 | `+test=latency` |
| bench | 12 runs pass | 12 of 12 on RTL; gate-level runs on the final netlists pass at every level (`gatesim`) | `make bench`, `signoff` bench and gatesim |
| mutants | 85% of 30 and 70% of 20 | pass at every level | `signoff` mutants |
| coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | `signoff` coverage |
| core clock at 0.909 ns | met at sign-off | not met: bank -30.2 ps, walker -63.2 ps (hold -20.9 ps), top -14.8 ps (hold -3.7 ps); flat -86.7 ps | whole runs, `make check-flat_timing` |
| cells | about 118,000 | 155,365 leaf cells flat (top 11,729, walker 62,923, banks 20,172 each) | runs: First synthesis, Partition routing |
| partition utilization | 46% | bank 51.1%, walker 50.0%, routed | design review B1 |
| skew, insertion | 100 ps and 590 ps flat | skew 136.2 ps (fails), insertion 436.6 to 572.7 ps at SS | `make check-flat_timing` |
| SLVT share | at most 32% | bank 12.5%, walker 14.5%, top 6.8% | `make check-slvt_share` |
| IR drop | 2.5% top, 0.5% partition | top 1.090%, walker 0.471%, bank 0.637% (open) | `signoff` ir, `make check-ir_split` |
| idle power | at most 15% of busy | 8.3% over the die (an estimate: 1.4 to 11.3% of pins annotated) | `make check-idle_power` |

Closed in this pass: global and detailed route of the top, its final database, extraction
and merged GDS, and its whole sign-off run; the cause of the top's global route overflow (the
partitions' abstracts obstructed M5 and M6 over their whole outlines, and the global router
merges a block's obstructions into their bounding box); bank pins on M4 so that mirrored
banks sit on the top's tracks; the bank's clock slew (leaf gates at their groups' centres);
the walker's whole run (structure, ir, drc, lvs, gatesim, mutants and the rest pass); the
project's own checks on the routed levels (scan shift, SLVT share, floorplan targets, IR
split and idle power pass); CI in a clean clone of commit 346db92 with an empty `HOME`: 6
passed, 0 failed.

Open, in order (each in `signoff/pending` with its figure):

- Flat timing fails: skew 136.2 ps against 100 (the top's tree took the walker's internal
  mean from its clock tree stage, 360.9 ps, where the routed walker measures 318.8 ps flat),
  setup -86.7 ps (the fill bus from the AXI port at the north edge to bank 2 in the
  south-west corner: 598 ps of top share against 245), hold -23.1 ps.
- The four-state simulation of the routed top's netlist finds `m_axi_arvalid` unknown from
  cycle 427 after reset (the RTL passes); the cause is not found yet.
- Timing and slew misses at every level; the repair stage on routed databases
  (`flow/scripts/eco.tcl`) fails in the resizer (RSZ-0074, or a crash in the global router's
  callback), so none of them was repaired after routing. The top's clock tree stage does not
  buffer `scan_en` again after cloning its clock gates.
- The bank's static drop (0.637%) stays at a row end beside a tag SRAM's keep-out, which
  denser straps did not improve; its cause is not understood yet.
- The walker's global route keeps an overflow of 15 at its west pins, so the walker does not
  repair at global route.
- Two V5 spacing markers at the top's edge with the walker: the abstracts give the
  partitions' M5 and M6 shapes but not their vias.
- Mutant survivors without a port-visible rule: the arbiters' round-robin state after reset
  (top #25, #103), the walker's pick order (#2), dead descriptor key bits (#27), the clock gate
  test enable and response FIFO bits that the interface marks as ignored (bank #1, #12, #23,
  #13, #92). The write-protection ECO's instance estimate (review R4) is still open.
- The locked `cells` values are twice the requirements' estimates.

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs, mutants and coverage), takes the bank from
synthesis through global placement with its floorplan and scan checks, and runs
`signoff run --early` at every level. In a clean clone of commit 346db92 with an empty `HOME`
it passed all six steps.

Other entry points:

| command | what it does |
|---|---|
| `make bench` | the twelve bench runs under Verilator |
| `make bench-contexts` | the workload with `WALK_CONTEXTS` at 16 (or `BENCH_CONTEXTS=N`), to show that hit throughput does not depend on it |
| `make model` | the Murphi models of the bank protocol and pipeline (needs `rumur`; outside CI) |
| `make gds-mtt_bank views-mtt_bank` | a partition from synthesis to its routed database, GDS and the top's views (likewise `mtt_walker`) |
| `make gds-mtt` | the top to its routed database and merged GDS |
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
