# Tongariro-MTT

Tongariro-MTT is the two-stage memory region translator of a VM-facing RDMA adapter. A work
request names a memory region by key and a guest virtual range; the block checks it against a
cached region descriptor, walks the region's guest page array and the VF's host leaf table,
merges contiguous host pages into runs and returns run descriptors in request order. It serves
32 virtual functions at 1.1 GHz in ASAP7, as one top level (`mtt`) with one walker partition
(`mtt_walker`) and four identical bank partitions (`mtt_bank`), 25 SRAM macros in all.

![placed top](doc/images/mtt_placed.png)

The design is described in `doc/spec.rst` (the specification, with floorplan and clocking),
`doc/interface.rst` (ports, registers, and the outcome wherever requests meet) and
`doc/design_review.rst` (the review findings and the test or run that covers each).

## Status

The figures below come from commit c03ce14 (the RTL has not changed since a8f5cc6), except
the bank's trial clock tree, from 0bc7c39. They come from
`make bench`, the flow's placed databases and the runs records in `runs/`. The design is
**not signed off**: it has been placed at every level, and only the bank has a trial clock tree (far off its
skew target), and no level has routing, GDS or a whole `signoff run` yet. What `signoff` has judged is lock, design, bench,
mutants and coverage at the top (all pass), and `--early` at every level (PARTIAL, with its
constraint checks passing). Placed timing is at the SS corner (0.63 V, 100 C) with ideal
clocks, 5% OCV, the SRAMs' 10% derate and 30 ps setup uncertainty; SRAM timing rests on
typical-only views, so every slack here is an estimate.

| target | goal | measured | run |
|---|---|---|---|
| sustained hit throughput | at least 0.95 pages per cycle | 0.992 (0.992 at 16 contexts, 0.993 at 20) | `+test=workload`, `make bench-contexts` |
| single-page hit latency | at most 21 cycles | 19 | `+test=latency` |
| single-page random hits | printed | 0.689 pages per cycle with run and ARREADY back-pressure | `+test=random_hits` |
| bench | 12 runs pass | 12 of 12, 2.1 s | `make bench`, `signoff --only bench` |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff --only coverage` |
| core clock | 0.909 ns at SS, WNS within 45 ps at placement | bank +0.1 ps, walker -0.5 ps, top +16.8 ps | placed databases |
| placed cells | about 118,000 | about 128,600 (4 x 15,499 + 55,156 + 11,466) | runs: First synthesis and the walk context count |
| `WALK_CONTEXTS` | 8 to 20, nearest 118,000 cells | 8 | runs: First synthesis and the walk context count |
| partition utilization | 46% at the final database | 39.6% bank, 42.0% walker at placement | runs: Walker placement at eight walk contexts |
| channels | at most 12 um | 12.000 um | top floorplan |
| outline | about 1.4:1, wider than tall | 319.5 x 231.2 um (1.38:1) | top floorplan |
| SLVT share | at most 32% of cells | 11.7% bank, 13.2% walker at placement | placed databases |
| skew, insertion delay | 100 ps, 590 ps flat (40 ps inside a partition) | bank trial tree: 262.6 ps skew, 470.5 ps maximum insertion, setup -268.9 ps; other levels not built | runs: First clock tree of the bank |
| idle power | at most 15% of full load | not measured | |
| IR drop | 2.5% top, 0.5% partition | not measured | |
| hold, routing, DRC, LVS | clean | not run | |

Closed: the specification, interface and review documents; the reference model and the
Murphi models (`make model`, both pass); the RTL of every unit at full size; the bench with
both figures met; mutants in CI; every level placed on its floorplan within 45 ps of the
period.

Open: the clock trees, routing, GDS and whole sign-off runs at every level (listed in
`signoff/pending`); the flat timing script, whose placed estimate has 1,260 boundary
endpoints over their share of the period although none is negative; the `scan_en` input of
each partition, which is unbuffered because it is held constant in the functional mode;
partition pins off the top's routing tracks; scan at the top's own flops (the partitions' chains are stitched by location after global placement, four in a bank and eight in the walker) and the scan shift simulation; the
write-protection ECO's instance estimate (review case R4). The walker is about three times
its planned size, which is why the total exceeds 118,000 cells at the smallest
`WALK_CONTEXTS`.

## Use

The test command, which CI runs (`.ci/run`), is

    make ci

It checks the design files' lists, runs the reference model's tests, runs `signoff` on the
sources (lock, design, the twelve bench runs and mutants), takes the bank from synthesis through
global placement with its floorplan and scan checks, and runs `signoff run --early` at every
level. It takes about 15 minutes on this machine.

Other entry points:

| command | what it does |
|---|---|
| `make bench` | the twelve bench runs under Verilator |
| `make bench-contexts` | the workload with `WALK_CONTEXTS` at 16 (or `BENCH_CONTEXTS=N`), to show that hit throughput does not depend on it |
| `make model` | the Murphi models of the bank protocol and pipeline (needs `rumur`; outside CI) |
| `make place-partitions` | both partitions from synthesis through placement |
| `make place-mtt` | the top through placement, with the partitions' views |
| `make early` | `signoff run --early` at every level |

Sign-off is the installed `signoff` command, configured in `signoff/mtt.toml`,
`signoff/mtt_walker.toml` and `signoff/mtt_bank.toml` with the locked limits files beside them.
The flow needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator 5, KLayout and Python 3.11. Builds go to `build/`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: shared wrappers, `bank/`, `walker/`, `top/` |
| `sim/models/` | simulation models of the three SRAM macros and the clock gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | constraints (`sdc/`), ORFS configurations, our Tcl stages, make fragments |
| `designs/`, `signoff/` | sign-off design descriptions (generated by `flow/scripts/design_files.py`) and configurations |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the floorplan check must reject |
