#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

BUCKET = 1.0
GROWTH = 0.05  # um; the abstract grows shapes by one spacing, 0.024 to 0.032 um on M5 and M6
NEAR_TRACKS = 0.2  # um; two M5 or M6 tracks each side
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
    parser.add_argument("--wires", required=True,
                        help="pin, layer and box of each wire shape of the pins' nets, in um")
    args = parser.parse_args()
    lines = open(args.lef).read().split("\n")

    # WIRES OF THE PINS' NETS
    wires = defaultdict(list)
    for number, line in enumerate(open(args.wires), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            sys.exit(f"abstract_pins: {args.wires}:{number}: unparsed line: {line.strip()}")
        wires[(words[0], words[1])].append(tuple(float(value) for value in words[2:]))
    if not wires:
        sys.exit(f"abstract_pins: no wire shapes in {args.wires}")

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
    # at the pin that it cannot repair. Of a shape that stays on the pin's track
    # (inside the pin's width), the stretch along the track that the pin's own
    # wires cover, as drawn and joined to the pin, is moved into it, and the rest
    # stays an obstruction. The writer merges the grown shapes of several nets on
    # one track: the walker's glk_w_addr[5] ran on the track of pin
    # glk_w_addr[10] from 0.096 um past that pin's own wire, both came out as one
    # shape 19.4 um long, and joined whole to glk_w_addr[10] it was the top's LVS
    # short between the two. A shape that leaves the track stays an obstruction:
    # it need not be the pin's net (the walker's fill_data[157] wire ran beside
    # pin fill_data[156], the third pass's short), and joined to the pin it would
    # make a pin shape that is not a rectangle. Merged obstructions over several
    # pins stay.
    moved = defaultdict(list)
    dropped = set()
    kept = {}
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
        if not on_track:
            continue
        # The pin's own stretch of its track: the pin, and its net's wires on this
        # layer and track that touch it or each other.
        axis = 1 if vertical else 0
        low, high = pin_box[axis], pin_box[axis + 2]
        across = 0 if vertical else 1
        own = [wire for wire in wires.get((name, layer), ())
               if wire[across] >= pin_box[across] - 1e-4
               and wire[across + 2] <= pin_box[across + 2] + 1e-4]
        grown = True
        while grown:
            grown = False
            for wire in own:
                if wire[axis] <= high + 1e-4 and wire[axis + 2] >= low - 1e-4 and \
                        (wire[axis] < low or wire[axis + 2] > high):
                    low, high = min(low, wire[axis]), max(high, wire[axis + 2])
                    grown = True
        start, end = max(box[axis], low), min(box[axis + 2], high)
        # What the writer grew the pin's own wire by, at most one spacing past its end,
        # goes with it: another net's wire would start a spacing past that end and
        # reach further.
        if start - box[axis] <= GROWTH:
            start = box[axis]
        if box[axis + 2] - end <= GROWTH:
            end = box[axis + 2]
        if end <= start:
            continue
        def piece(a, b):
            corners = list(box)
            corners[axis], corners[axis + 2] = a, b
            return "RECT  " + " ".join(f"{value:g}" for value in corners) + " ;"
        moved[name].append((layer, piece(start, end)))
        dropped.add(number)
        kept[number] = [f"     {piece(a, b)}" for a, b in ((box[axis], start), (end, box[axis + 2]))
                        if b - a > 1e-4]

    # JOGS
    # Where a pin's own wire leaves its track (a jog on the same layer), the writer
    # gives the jog as an obstruction that touches the pin as joined above. The top's
    # router then flags an end-of-line keep-out at the pin's end against it, which it
    # cannot repair (seventh closure pass: the walker's north pins fill_data[192] and
    # fill_data[85]). A shape that touches the pin's shapes and whose drawn extent (the
    # shape less the writer's growth) lies on the pin's own wires on that layer is the
    # pin's metal, and joins the pin whole. Shapes over other pins, and shapes that
    # reach past the pin's wires (another net's metal, a via landing), stay.
    def touches(a, b):
        return min(a[2], b[2]) >= max(a[0], b[0]) - 1e-4 and \
            min(a[3], b[3]) >= max(a[1], b[1]) - 1e-4

    def drawn_points(box):
        x0, y0, x1, y1 = box[0] + GROWTH, box[1] + GROWTH, box[2] - GROWTH, box[3] - GROWTH
        if x1 < x0:
            x0 = x1 = (box[0] + box[2]) / 2
        if y1 < y0:
            y0 = y1 = (box[1] + box[3]) / 2
        return [(x0, y0), (x0, y1), (x1, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)]

    def on_wires(box, own):
        return all(any(w[0] - 1e-4 <= x <= w[2] + 1e-4 and w[1] - 1e-4 <= y <= w[3] + 1e-4
                       for w in own) for x, y in drawn_points(box))

    candidates = []
    layer = None
    for number in range(obs_start, obs_end):
        line = lines[number]
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if not found or number in dropped or layer not in args.layers:
            continue
        box = tuple(float(value) for value in found.groups())
        if any(overlaps(box, pin_box) for key in buckets(box)
               for _, pin_box in index.get((layer, key), ())):
            continue
        candidates.append((number, layer, box))
    extents = defaultdict(list)

    def add_extent(name, shape_layer, box):
        for key in buckets(box):
            extents[(shape_layer, key)].append((name, box))

    for (shape_layer, key), shapes in list(index.items()):
        for name, pin_box in shapes:
            extents[(shape_layer, key)].append((name, pin_box))
    for name, shapes in moved.items():
        for shape_layer, rect in shapes:
            found = RECT.match(rect)
            add_extent(name, shape_layer, tuple(float(value) for value in found.groups()))
    jogs = 0
    grown = True
    while grown:
        grown = False
        for number, shape_layer, box in candidates:
            if number in dropped:
                continue
            near = {name for key in buckets((box[0] - 1e-3, box[1] - 1e-3, box[2] + 1e-3, box[3] + 1e-3))
                    for name, other in extents.get((shape_layer, key), ()) if touches(box, other)}
            owners = [name for name in near if on_wires(box, wires.get((name, shape_layer), ()))]
            if len(owners) != 1:
                continue
            name = owners[0]
            rect = "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"
            moved[name].append((shape_layer, rect))
            add_extent(name, shape_layer, box)
            dropped.add(number)
            kept[number] = []
            jogs += 1
            grown = True

    # OUTPUT
    inserts = defaultdict(list)
    for name, shapes in moved.items():
        for shape_layer, rect in shapes:
            inserts[port_end[name]] += [f"      LAYER {shape_layer} ;", f"        {rect}"]
    out = []
    for number, line in enumerate(lines):
        out += inserts.get(number, [])
        if number in dropped:
            out += kept.get(number, [])
            continue
        out.append(line)
    line_ends = trim_line_ends(out, args.layers)
    with open(args.lef, "w") as stream:
        stream.write("\n".join(out))
    pieces = sum(len(value) for value in kept.values())
    print(f"abstract_pins: {len(dropped)} obstructions overlapping {len(moved)} pins joined to them"
          f" along their own wires, {jogs} touching shapes of their own wires (jogs, abutting stubs) joined,"
          f" {pieces} pieces left as obstructions, {line_ends} obstructions cut back from a pin's end")


# LINE ENDS
# Another net's wire can run on a pin's track past the pin's inward end, and the writer
# grows it up to the pin. The top's wire on the pin then ends against it, which the
# router flags as an end-of-line keep-out that it cannot repair (eleventh closure pass:
# four markers at the walker's pins hrsp_w_data[217], hrsp_e_data[94], fill_data[162] and
# fill_data[189]). In the walker that wire lay 0.112 um past the pin's metal. At
# hrsp_e_data[94] the writer bridged the pin's own wire and its jog two tracks over with
# a box 0.046 um long across the pin's end. An obstruction on a pin's track that abuts the
# pin's end is cut back by GROWTH there, past the keep-out's 0.048 um on M5 and M6, and
# a box no longer than GROWTH that abuts it across the track, at most two tracks wider
# than the pin, is dropped.
def trim_line_ends(out, layers):
    pins = defaultdict(list)
    section = None
    layer = None
    for line in out:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            section = "pin"
        elif words == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"]:
            if section == "pin" and len(words) == 2:
                section = None
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if found and section == "pin" and layer in layers:
            box = tuple(float(value) for value in found.groups())
            for key in buckets(box):
                pins[(layer, key)].append(box)
    trimmed = 0
    section = None
    layer = None
    for number, line in enumerate(out):
        words = line.split()
        if words == ["OBS"]:
            section = "obs"
        elif section == "obs" and words == ["END"]:
            section = None
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if not found or section != "obs" or layer not in layers:
            continue
        box = list(float(value) for value in found.groups())
        cut = False
        for key in buckets(box):
            for pin in pins.get((layer, key), ()):
                vertical = pin[3] - pin[1] > pin[2] - pin[0]
                axis, across = (1, 0) if vertical else (0, 1)
                on_track = box[across] >= pin[across] - 1e-4 and box[across + 2] <= pin[across + 2] + 1e-4
                bridge = box[axis + 2] - box[axis] <= GROWTH and \
                    min(box[across + 2], pin[across + 2]) > max(box[across], pin[across]) and \
                    box[across + 2] - box[across] <= pin[across + 2] - pin[across] + NEAR_TRACKS
                if not on_track and not bridge:
                    continue
                if abs(box[axis] - pin[axis + 2]) < 1e-4:
                    box[axis] += GROWTH
                    cut = True
                elif abs(box[axis + 2] - pin[axis]) < 1e-4:
                    box[axis + 2] -= GROWTH
                    cut = True
        if not cut:
            continue
        trimmed += 1
        indent = line[:len(line) - len(line.lstrip())]
        if box[2] - box[0] > 1e-4 and box[3] - box[1] > 1e-4:
            out[number] = indent + "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"
        else:
            out[number] = ""
    return trimmed


if __name__ == "__main__":
    main()
