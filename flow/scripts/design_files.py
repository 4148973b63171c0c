#!/usr/bin/env python3
"""Writes the design description of each sign-off level from the files in rtl/ and tb/."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PACKAGE = "rtl/mtt_pkg.sv"
LEVEL_FOLDERS = {
    "mtt_bank": ["rtl/bank"],
    "mtt_walker": ["rtl/walker"],
    "mtt": ["rtl/bank", "rtl/walker", "rtl/top"],
}
PARTITION_INSTANCES = {"mtt_bank": "dut.u_bank0", "mtt_walker": "dut.u_walker"}
BENCH_RUNS = ["workload", "latency", "random_hits", "misses", "faults", "invalidate", "core_reset",
              "ring_reset", "idle_reset", "retry_storm", "inval_drain", "ring_pipelined"]
SRAM_MODELS = {
    "fakeram7_64x256": "sim/models/fakeram7_64x256.v",
    "fakeram_32x46": "sim/models/fakeram_32x46.v",
    "fakeram_256x128": "sim/models/fakeram_256x128.v",
}
LEVEL_SRAMS = {
    "mtt_bank": ["fakeram7_64x256", "fakeram_32x46"],
    "mtt_walker": ["fakeram_256x128"],
    "mtt": ["fakeram7_64x256", "fakeram_32x46", "fakeram_256x128"],
}
PARTITION_TOPS = {"mtt_bank": "rtl/bank/mtt_bank.sv", "mtt_walker": "rtl/walker/mtt_walker.sv"}


def sources(folder):
    """The folder's SystemVerilog files, packages first, then by name."""
    files = sorted((ROOT / folder).glob("*.sv"))
    return [path.relative_to(ROOT).as_posix() for path in sorted(files, key=lambda path: not path.stem.endswith("_pkg"))]


def code_words(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", (ROOT / path).read_text(errors="replace"), flags=re.S)
    return set(re.findall(r"[A-Za-z_]\w*", text))


def defined_modules(path):
    text = (ROOT / path).read_text(errors="replace")
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def shared_files_for(files):
    """The shared RTL files whose modules the given files use, directly or through each other."""
    shared = [path for path in sources("rtl") if path != PACKAGE]
    taken, words = [], set()
    for path in files:
        words |= code_words(path)
    grown = True
    while grown:
        grown = False
        for path in shared:
            if path not in taken and defined_modules(path) & words:
                taken.append(path)
                words |= code_words(path)
                grown = True
    return [path for path in shared if path in taken]


def level_files(level):
    own = [path for folder in LEVEL_FOLDERS[level] for path in sources(folder)]
    return [PACKAGE, *shared_files_for(own), *own]


def design(level):
    files = level_files(level)
    bench_files = sources("tb")
    bench = {"top": "mtt_tb", "files": bench_files, "inc": [], "data": [],
             "plusargs": [f"+test={name}" for name in BENCH_RUNS]}
    clocks = [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}]
    reset = {"port": "rst_n", "active": "low", "sync": True}
    macros = [{"name": name, "model": SRAM_MODELS[name]} for name in LEVEL_SRAMS[level]]
    table = {"top": level, "files": files, "inc": [], "clocks": clocks, "reset": reset}

    if level == "mtt":
        clocks.append({"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0})
        table["reset"] = {"port": "rst_n", "active": "low", "sync": False}
        table["more_resets"] = [{"port": "ring_rst_n", "active": "low", "sync": False},
                                {"port": "m_axi_aresetn", "active": "low", "sync": True}]
        macros += [{"name": name, "model": path} for name, path in PARTITION_TOPS.items()]
    else:
        whole = level_files("mtt")
        bench["files"] = [path for path in whole if path not in files] + bench_files
        bench["instance"] = PARTITION_INSTANCES[level]

    table["bench"] = bench
    table["spec"] = "doc/spec.rst"
    table["model"] = "model/mtt_model.py"
    table["macros"] = macros
    table["platform"] = "asap7"
    table["flow"] = {"config": f"flow/orfs/{level}/config.mk", "sdc": [f"flow/sdc/{level}.sdc"]}
    table["goal"] = {"figure": "bench_pages_per_cycle", "claimed": None} if level == "mtt" else None
    table["lineage"] = {"kind": "own", "documents": []}
    return json.dumps(table, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    options = parser.parse_args()

    stale = []
    for level in LEVEL_FOLDERS:
        target = ROOT / "designs" / f"{level}.json"
        text = design(level)
        if options.check:
            if not target.exists() or target.read_text() != text:
                stale.append(target.relative_to(ROOT).as_posix())
            continue
        if not target.exists() or target.read_text() != text:
            target.parent.mkdir(exist_ok=True)
            target.write_text(text)

    if stale:
        print("out of date, run flow/scripts/design_files.py: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
