#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

BUCKET = 1.0
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def buckets(box):
    x0, y0, x1, y1 = box
    for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            yield i, j


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()
    lines = open(args.lef).read().split("\n")

    # PINS
    pin = None
    layer = None
    port_end = {}
    index = defaultdict(list)
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            for key in [key for key, shapes in index.items() if any(name == pin for name, _ in shapes)]:
                index[key] = [shape for shape in index[key] if shape[0] != pin]
            port_end.pop(pin, None)
            pin = None
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin and words == ["END"]:
            port_end.setdefault(pin, number)
        elif words == ["OBS"]:
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        found = RECT.match(line)
        if found and pin and layer in args.layers:
            box = tuple(float(value) for value in found.groups())
            for key in buckets(box):
                index[(layer, key)].append((pin, box))
    if obs_start is None or obs_end is None or not port_end:
        sys.exit(f"abstract_pins: no pins or no obstructions found in {args.lef}")

    # OBSTRUCTIONS
    # The writer leaves the stub of a pin's own wire that overlaps the pin's end
    # as an obstruction, and the top's router then flags an end-of-line keep-out
    # at the pin that it cannot repair. A stub that stays on the pin's track
    # (inside the pin's width, across the pin's length) is moved into it. A shape
    # that leaves the track stays an obstruction: it need not be the pin's net
    # (the walker's fill_data[157] wire ran beside pin fill_data[156] and was
    # joined to it, which the top's LVS found as a short), and joined to the pin
    # it would make a pin shape that is not a rectangle. Merged obstructions over
    # several pins stay.
    moved = defaultdict(list)
    dropped = set()
    layer = None
    for number in range(obs_start, obs_end):
        line = lines[number]
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if not found:
            continue
        box = tuple(float(value) for value in found.groups())
        owners = {}
        for key in buckets(box):
            for name, pin_box in index.get((layer, key), ()):
                if overlaps(box, pin_box):
                    owners[name] = pin_box
        if len(owners) != 1:
            continue
        name, pin_box = owners.popitem()
        vertical = pin_box[3] - pin_box[1] > pin_box[2] - pin_box[0]
        if vertical:
            on_track = box[0] >= pin_box[0] and box[2] <= pin_box[2]
        else:
            on_track = box[1] >= pin_box[1] and box[3] <= pin_box[3]
        if on_track:
            moved[name].append((layer, line.strip()))
            dropped.add(number)

    # OUTPUT
    inserts = defaultdict(list)
    for name, shapes in moved.items():
        for shape_layer, rect in shapes:
            inserts[port_end[name]] += [f"      LAYER {shape_layer} ;", f"        {rect}"]
    out = []
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        out += inserts.get(number, [])
        out.append(line)
    with open(args.lef, "w") as stream:
        stream.write("\n".join(out))
    print(f"abstract_pins: {len(dropped)} obstructions overlapping {len(moved)} pins moved into them")


if __name__ == "__main__":
    main()
