#!/usr/bin/env python3
"""Writes the design descriptions of the ECO revision from those of the base revision."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SOURCES = "build/eco/src/"
LEVELS = {"mtt_walker": "mtt_walker_eco", "mtt": "mtt_eco"}
# A bench holds twelve runs at most. The ECO runs take the places of these two base runs,
# which the sign-off configurations run as an extra bench.
ECO_RUNS = ["+test=arbitration", "+test=write_protect"]
MOVED_RUNS = ["+test=inval_drain", "+test=ring_pipelined"]


def patched(path):
    return SOURCES + path if path.split("/")[0] in ("rtl", "model", "tb", "sim") else path


def design(level):
    table = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    table["files"] = [patched(path) for path in table["files"]]
    bench = table["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    runs = [run for run in bench["plusargs"] if run not in MOVED_RUNS]
    if len(runs) != len(bench["plusargs"]) - len(MOVED_RUNS):
        raise SystemExit(f"eco_designs: designs/{level}.json lacks a run of {MOVED_RUNS}")
    bench["plusargs"] = runs + ECO_RUNS
    table["model"] = patched(table["model"])
    for macro in table["macros"]:
        macro["model"] = patched(macro["model"])
    return json.dumps(table, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    options = parser.parse_args()

    stale = []
    for level, name in LEVELS.items():
        target = ROOT / "designs" / f"{name}.json"
        text = design(level)
        if options.check:
            if not target.exists() or target.read_text() != text:
                stale.append(target.relative_to(ROOT).as_posix())
        elif not target.exists() or target.read_text() != text:
            target.write_text(text)
    if stale:
        print("out of date, run eco/eco_designs.py: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
