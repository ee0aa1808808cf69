#!/usr/bin/env python3
"""Count the global-route wires that cross vertical cuts through the top band.

Usage: band_cuts.py GUIDES DEF Y_BOTTOM Y_TOP X [X ...]

Coordinates are in microns. A net crosses a cut on a horizontal layer when
its guide on that layer runs across the cut's x inside the band. Tracks are
those of the layer's pitch over the band, less the rows of memory (M2, M4)
that the cut passes through and the share of the band power straps (M6).
"""

import re
import sys
from collections import defaultdict

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
M6_STRAP_SHARE = (0.288 * 2 + 0.096 * 2) / 10.8


def read_guides(path, scale):
    nets = defaultdict(list)
    name = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                name = words[0]
            elif len(words) == 5 and words[4] in PITCH:
                x0, y0, x1, y1 = (int(word) / scale for word in words[:4])
                nets[name].append((words[4], x0, y0, x1, y1))
    return nets


def read_memories(path):
    """Placed boxes of the reverse-index memories, from the DEF."""
    scale = 1000
    width, height = 8.93, 42.0
    boxes = []
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = int(match.group(1))
            match = re.match(r"\s*- \S+ fakeram7_256x34 \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
                boxes.append((x, y, x + width, y + height))
    return scale, boxes


def crosses(boxes, cut):
    for _, x0, _, x1, _ in boxes:
        if x0 < cut < x1:
            return True
    ends = {(round(y0, 3), round(y1, 3)) for _, x0, y0, x1, y1 in boxes if abs(x1 - cut) < 1e-6}
    starts = {(round(y0, 3), round(y1, 3)) for _, x0, y0, x1, y1 in boxes if abs(x0 - cut) < 1e-6}
    return bool(ends & starts)


def main(argv):
    if len(argv) < 6:
        sys.exit(__doc__)
    guide_path, def_path = argv[1], argv[2]
    bottom, top = float(argv[3]), float(argv[4])
    cuts = [float(word) for word in argv[5:]]
    scale, memories = read_memories(def_path)
    if not memories:
        sys.exit("band_cuts: no reverse-index memory in " + def_path)
    nets = read_guides(guide_path, scale)
    if not nets:
        sys.exit("band_cuts: no guides in " + guide_path)

    print("cut_x_um layer wires tracks use_pct")
    for cut in cuts:
        blocked = sum(min(y1, top) - max(y0, bottom) for x0, y0, x1, y1 in memories if x0 <= cut <= x1)
        total = 0
        for layer, pitch in PITCH.items():
            span = top - bottom
            if layer in ("M2", "M4"):
                span -= blocked
            tracks = int(span / pitch)
            if layer == "M6":
                tracks = int(tracks * (1 - M6_STRAP_SHARE))
            wires = 0
            for boxes in nets.values():
                inside = [box for box in boxes if box[0] == layer and box[4] > bottom and box[2] < top]
                if inside and crosses(inside, cut):
                    wires += 1
            total += wires
            print(f"{cut:.2f} {layer} {wires} {tracks} {100.0 * wires / max(tracks, 1):.1f}")
        print(f"{cut:.2f} all {total} - -")


if __name__ == "__main__":
    main(sys.argv)
