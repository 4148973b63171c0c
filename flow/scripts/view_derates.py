#!/usr/bin/env python3
"""Shift a partition timing view's arcs by the level's timing derates.

OpenSTA's write_timing_model leaves the SDC's timing derates out of every arc, so a top that
reads the view times the partition's share of a boundary path without its OCV derates.
flow/scripts/view_derates.tcl measures each port's arcs with and without the derates and
writes the difference, one line a port, kind and transition:

    <port> <setup|hold|delay> <rise|fall> <offset in the library's time unit>

This script adds each offset to the matching arc of the view (setup_rising and hold_rising
constraints, and the cell_rise or cell_fall table of a rising_edge arc, related to clk) and
rewrites it. The view says which arcs exist: offsets of ports or transitions that have no arc
(an unread input still has a slack figure) are counted and left. It fails on an unparsed
offsets line, on an arc of those kinds that has no offset, and on a view with no arc changed.
"""

import argparse
import re
import sys
from pathlib import Path

KINDS = {"setup": "setup_rising", "hold": "hold_rising", "delay": "rising_edge"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("delay", "rise"): "cell_rise", ("delay", "fall"): "cell_fall"}


def read_offsets(path):
    offsets = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in KINDS or fields[2] not in ("rise", "fall"):
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        offsets[(fields[0], fields[1], fields[2])] = float(fields[3])
    if not offsets:
        raise ValueError(f"{path}: no offsets")
    return offsets


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces in the view")


def shift_values(group, table, offset):
    """Adds offset to every number of values(...) in the named table of a timing group."""
    match = re.search(r"\b" + table + r"\s*\([^)]*\)\s*\{", group)
    if not match:
        return group, False
    end = block_end(group, match.end() - 1)
    body = group[match.end():end]
    values = re.search(r'values\("([^"]*)"\)', body)
    if not values:
        raise ValueError(f"{table} without values")
    numbers = [float(value) + offset for value in values.group(1).replace(" ", "").split(",")]
    shifted = ",".join(f"{value:.5f}" for value in numbers)
    body = body[:values.start(1)] + shifted + body[values.end(1):]
    return group[:match.end()] + body + group[end:], True


def apply(text, offsets):
    remaining = dict(offsets)
    unmatched = []
    changed = 0
    out = []
    position = 0
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        name = pin.group(1)
        if pin.start() < position:
            continue
        start = pin.end() - 1
        end = block_end(text, start)
        block = text[start:end]
        pieces = []
        cursor = 0
        for timing in re.finditer(r"\btiming\(\)\s*\{", block):
            group_end = block_end(block, timing.end() - 1)
            group = block[timing.start():group_end]
            kind_match = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if kind_match and related and related.group(1) == "clk":
                for kind, timing_type in KINDS.items():
                    if kind_match.group(1) != timing_type:
                        continue
                    for rf in ("rise", "fall"):
                        key = (name, kind, rf)
                        if key not in remaining:
                            if re.search(r"\b" + TABLES[(kind, rf)] + r"\s*\(", group):
                                unmatched.append(f"{name} {kind} {rf}")
                            continue
                        group, found = shift_values(group, TABLES[(kind, rf)], remaining[key])
                        if found:
                            del remaining[key]
                            changed += 1
            pieces.append(block[cursor:timing.start()])
            pieces.append(group)
            cursor = group_end
        pieces.append(block[cursor:])
        out.append(text[position:start])
        out.append("".join(pieces))
        position = end
    out.append(text[position:])
    if unmatched:
        raise ValueError(f"{len(unmatched)} arcs of the view have no offset, e.g. {', '.join(unmatched[:5])}")
    if not changed:
        raise ValueError("no arc changed")
    return "".join(out), changed, len(remaining)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="Liberty view written by write_timing_model, rewritten in place")
    parser.add_argument("offsets", help="offsets from flow/scripts/view_derates.tcl")
    arguments = parser.parse_args()
    try:
        offsets = read_offsets(arguments.offsets)
        text, changed, left = apply(Path(arguments.view).read_text(), offsets)
    except (OSError, ValueError) as error:
        print(f"view_derates: FAIL: {error}")
        return 1
    Path(arguments.view).write_text(text)
    print(f"view_derates: {changed} arcs of {Path(arguments.view).name} shifted by the derates, "
          f"{left} offsets of ports or transitions without an arc left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
