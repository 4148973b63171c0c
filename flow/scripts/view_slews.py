#!/usr/bin/env python3
"""Merge a partition's timing models, written at several input transitions, into one view.

OpenSTA's write_timing_model gives each input's setup_rising and hold_rising constraints as
scalars, taken at the input transition that the session sets. flow/scripts/views.tcl writes
the model once for each transition of a list and calls this script:

    view_slews.py <view> <slew> <model> [<slew> <model> ...]

The first model is the base of the view. Each scalar rise_constraint and fall_constraint of a
setup_rising or hold_rising arc related to clk becomes a one-dimensional table indexed by the
constrained pin's transition, with one value from each model, under the template
view_input_slew. Every other line of the view is the base model's.

It fails when the models do not hold the same constraint arcs, when a constraint is not a
scalar, when the transitions are not increasing, when fewer than two models are given, or
when no constraint differs between the first and the last transition (the transition was
then not applied, and the view would be the ideal-edge view again).
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_derates import block_end  # noqa: E402

TEMPLATE = "view_input_slew"
TYPES = ("setup_rising", "hold_rising")
TABLES = ("rise_constraint", "fall_constraint")
SCALAR = re.compile(r'\b(rise_constraint|fall_constraint)\s*\(\s*scalar\s*\)\s*\{\s*'
                    r'values\(\s*"([^"]*)"\s*\)\s*;\s*\}')


def constraint_groups(text):
    """Yields (pin, timing_type, start, end) of each constraint timing group related to clk."""
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        start = pin.end() - 1
        end = block_end(text, start)
        block = text[start:end]
        for timing in re.finditer(r"\btiming\(\)\s*\{", block):
            group_end = block_end(block, timing.end() - 1)
            group = block[timing.start():group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if kind and kind.group(1) in TYPES and related and related.group(1) == "clk":
                yield pin.group(1), kind.group(1), start + timing.start(), start + group_end


def read_constraints(text, name):
    """{(pin, timing_type, table): value} of one model."""
    values = {}
    for pin, kind, start, end in constraint_groups(text):
        group = text[start:end]
        tables = {match.group(1): match.group(2) for match in SCALAR.finditer(group)}
        for table in TABLES:
            if re.search(r"\b" + table + r"\s*\(", group) and table not in tables:
                raise ValueError(f"{name}: {pin} {kind} {table} is not a scalar")
        for table, value in tables.items():
            key = (pin, kind, table)
            if key in values:
                raise ValueError(f"{name}: {pin} has two {kind} {table} arcs")
            values[key] = float(value)
    if not values:
        raise ValueError(f"{name}: no setup or hold constraint")
    return values


def merge(base, slews, models):
    per_model = [read_constraints(text, name) for name, text in models]
    keys = set(per_model[0])
    for (name, _), values in zip(models[1:], per_model[1:]):
        if set(values) != keys:
            missing = sorted(keys ^ set(values))[:3]
            raise ValueError(f"{name} holds other constraint arcs than {models[0][0]}, e.g. {missing}")
    spread = max(abs(per_model[-1][key] - per_model[0][key]) for key in keys)
    if spread == 0:
        raise ValueError("no constraint changes between the first and the last transition")

    out = []
    position = 0
    merged = 0
    for pin, kind, start, end in constraint_groups(base):
        group = base[start:end]

        def table(match):
            values = ", ".join(f"{model[(pin, kind, match.group(1))]:.5f}" for model in per_model)
            return f'{match.group(1)}({TEMPLATE}) {{\n          values("{values}");\n        }}'

        group, count = SCALAR.subn(table, group)
        merged += count
        out.append(base[position:start])
        out.append(group)
        position = end
    out.append(base[position:])
    text = "".join(out)
    if merged != len(keys):
        raise ValueError(f"{merged} constraints merged, {len(keys)} expected")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{index}");\n'
                f"  }}\n")
    templates = list(re.finditer(r"\blu_table_template\([^)]*\)\s*\{", text))
    if templates:
        at = block_end(text, templates[-1].end() - 1)
        at = text.index("\n", at) + 1
    else:
        cell = re.search(r"^\s*cell\s*\(", text, re.MULTILINE)
        if not cell:
            raise ValueError("the base model has no cell")
        at = cell.start()
    return text[:at] + template + text[at:], merged, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="the merged view to write")
    parser.add_argument("models", nargs="+", help="pairs of input transition and model")
    arguments = parser.parse_args()
    try:
        if len(arguments.models) % 2 or len(arguments.models) < 4:
            raise ValueError("expected at least two pairs of transition and model")
        pairs = list(zip(arguments.models[0::2], arguments.models[1::2]))
        slews = [float(slew) for slew, _ in pairs]
        if any(later <= earlier for earlier, later in zip(slews, slews[1:])) or slews[0] <= 0:
            raise ValueError(f"input transitions must be positive and increasing: {slews}")
        models = [(Path(path).name, Path(path).read_text()) for _, path in pairs]
        text, merged, spread = merge(models[0][1], slews, models)
    except (OSError, ValueError) as error:
        print(f"view_slews: FAIL: {error}")
        return 1
    Path(arguments.view).write_text(text)
    print(f"view_slews: {merged} constraints of {Path(arguments.view).name} indexed by the input "
          f"transition ({', '.join(f'{slew:g}' for slew in slews)}), largest change {spread:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
