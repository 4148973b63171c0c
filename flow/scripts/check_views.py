#!/usr/bin/env python3

import re
import sys
from pathlib import Path

# The partition routes M1 to M6. M1 to M4 are obstructed over the whole outline; on M5 and M6
# the abstract gives the partition's own shapes, grown by one spacing, so the top can cross
# on the tracks left free, and its V5 cuts, which the top's router would not see otherwise
# (flow/scripts/views.tcl).
FULL_LAYERS = ["M1", "M2", "M3", "M4"]
SHAPE_LAYERS = ["M5", "M6", "V5"]
PARTITION_LAYERS = FULL_LAYERS + SHAPE_LAYERS
CORNERS = {"slow": 0.63, "typ": 0.70, "fast": 0.77}

# The fast view's clock-to-output must be at least this much below the slow view's. A session
# with several corners loaded gave every view the slow corner's arcs.
MIN_CORNER_SPREAD = 0.10


def check_abstract(path, faults):
    text = path.read_text()
    name = path.stem
    size = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size or size.group(1) != name:
        faults.append(f"{path.name}: no MACRO {name} with a SIZE")
        return
    width, height = float(size.group(2)), float(size.group(3))

    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    covered = set()
    shaped = set()
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
                continue
            rect = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)
            if rect and layer:
                x0, y0, x1, y1 = map(float, rect.groups())
                shaped.add(layer)
                if x0 <= 0 and y0 <= 0 and abs(x1 - width) < 1e-3 and abs(y1 - height) < 1e-3:
                    covered.add(layer)
    for layer in FULL_LAYERS:
        if layer not in covered:
            faults.append(f"{path.name}: {layer} is not obstructed over the whole outline")
    for layer in SHAPE_LAYERS:
        if layer not in shaped:
            faults.append(f"{path.name}: no obstruction on {layer}, where the partition has wires")
    if obstruction and not re.search(r"\A(\s*(LAYER \S+ ;|RECT( +-?[\d.]+){4} ;)\n)*\Z", obstruction.group(1)):
        faults.append(f"{path.name}: a line of the obstructions is neither a LAYER nor a RECT")

    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M)
    empty = [pin for pin, body in pins if "RECT" not in body]
    if empty:
        faults.append(f"{path.name}: {len(empty)} pins without a shape, first {empty[0]}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = dict(pins).get(supply, "")
        if f"USE {use}" not in body or "LAYER M6" not in body:
            faults.append(f"{path.name}: no {supply} pin on M6")
    print(f"{path.name}: {width} x {height} um, {len(pins) - 2} signal pins, "
          f"obstructed on {', '.join(sorted(covered & set(PARTITION_LAYERS))) or 'no partition layer'}, "
          f"own shapes on {', '.join(sorted(shaped & set(SHAPE_LAYERS))) or 'no layer'}")
    return {pin for pin, _ in pins}


def read_view(path):
    """Returns the library name, nominal voltage, pins and the clock-to-output delay of
    every output at the smallest load."""
    text = path.read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    delays = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;(.*?)\n    \}', text, re.S):
        for arc in re.finditer(r"timing_type : rising_edge;(.*?)\}\s*rise_transition", body, re.S):
            values = re.search(r'values\("([^,"]+)', arc.group(1))
            if values:
                delays[pin] = float(values.group(1))
    return (library.group(1) if library else None,
            float(voltage.group(1)) if voltage else None, pins, delays)


def tree_path(text):
    """The slow view's max_clock_tree_path on clk, as written."""
    start = text.find('pin("clk")')
    found = re.search(r'timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"',
                      text[start:]) if start >= 0 else None
    return found.group(1) if found else None


def check_insertion(slow, faults):
    """The register insertion written beside the slow view must come from the same run."""
    path = slow.with_name(slow.name.replace("_slow.lib", "_insertion.txt"))
    if not path.exists():
        faults.append(f"{path.name}: missing")
        return
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    keys = ["view_source", "slow_clock_tree_path_ps", "slow_register_clock_pins",
            "slow_register_insertion_min_ps", "slow_register_insertion_mean_ps",
            "slow_register_insertion_max_ps"]
    missing = [key for key in keys if key not in figures]
    if missing:
        faults.append(f"{path.name}: no {', '.join(missing)}")
        return
    view_path = tree_path(slow.read_text())
    if figures["slow_clock_tree_path_ps"] != view_path:
        faults.append(f"{path.name}: clock tree path {figures['slow_clock_tree_path_ps']}, "
                      f"the slow view has {view_path}, so the two come from different runs")
    low, mean, high = (float(figures[f"slow_register_insertion_{key}_ps"]) for key in ("min", "mean", "max"))
    if not low <= mean <= high:
        faults.append(f"{path.name}: mean {mean} ps is outside {low} to {high} ps")
    if view_path is not None and float(view_path) > 0 and mean <= 0:
        faults.append(f"{path.name}: the view has a clock tree but the registers' mean insertion is {mean} ps")
    print(f"{path.name}: registers at {mean:.1f} ps mean ({low:.1f} to {high:.1f}) at the slow corner, "
          f"from {figures['view_source']}")


def main():
    paths = [Path(argument) for argument in sys.argv[1:]]
    abstracts = [path for path in paths if path.suffix == ".lef"]
    views = [path for path in paths if path.suffix == ".lib"]
    if len(abstracts) != 1 or len(views) != 3:
        sys.exit("usage: check_views.py LEVEL.lef LEVEL_slow.lib LEVEL_typ.lib LEVEL_fast.lib")
    faults = []
    level = abstracts[0].stem
    lef_pins = check_abstract(abstracts[0], faults) or set()

    worst = {}
    for path in views:
        corner = path.stem[len(level) + 1:]
        if corner not in CORNERS:
            faults.append(f"{path.name}: no corner {corner}")
            continue
        library, voltage, pins, delays = read_view(path)
        if library != f"{level}_{corner}":
            faults.append(f"{path.name}: library {library}, expected {level}_{corner}")
        if voltage != CORNERS[corner]:
            faults.append(f"{path.name}: nominal voltage {voltage}, the {corner} corner has {CORNERS[corner]}")
        if pins != lef_pins:
            faults.append(f"{path.name}: {len(pins ^ lef_pins)} pins differ from the abstract")
        if corner == "slow":
            check_insertion(path, faults)
        if not delays:
            faults.append(f"{path.name}: no clock-to-output arc")
            continue
        pin = max(delays, key=delays.get)
        worst[corner] = delays[pin]
        print(f"{path.name}: {len(pins)} pins, {len(delays)} clock-to-output arcs, "
              f"worst {delays[pin]:.1f} ps at {pin}")

    if len(worst) == 3:
        if not worst["fast"] < worst["typ"] < worst["slow"]:
            faults.append(f"clock-to-output is not ordered fast < typ < slow: {worst}")
        if worst["fast"] > (1 - MIN_CORNER_SPREAD) * worst["slow"]:
            faults.append(f"fast clock-to-output {worst['fast']:.1f} ps is within "
                          f"{MIN_CORNER_SPREAD:.0%} of the slow {worst['slow']:.1f} ps")

    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        sys.exit(f"{level}: {len(faults)} faults in the views")
    print(f"{level}: views agree")


if __name__ == "__main__":
    main()
