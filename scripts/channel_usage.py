#!/usr/bin/env python3
# =============================================================================
# channel_usage.py
# Horizontal wires of the top's global route in each horizontal channel
# =============================================================================
#
# Reads the route guides that global routing writes, the top's DEF (for the
# tile places) and the tile's LEF (for its size). For each horizontal channel
# (south of row 0, between rows, north of row 3) and each horizontal layer, it
# counts the guides that run along the channel through each gcell column, and
# prints the largest count over each tile column and over the west strip,
# beside the layer's tracks across the channel and 75% of them (the flow's
# adjusted capacity). A guide counts as a wire where it spans more than one
# gcell along x. It stops on a guide file without horizontal wires or a DEF
# without 16 tiles.

import argparse
import collections
import re
import sys

PITCH_NM = {"M2": 39, "M4": 48, "M6": 64}
ADJUSTED = 0.75


def read_tile_size(lef_path, macro):
    text = open(lef_path).read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        sys.exit("channel_usage: no SIZE of %s in %s" % (macro, lef_path))
    return float(match.group(1)), float(match.group(2))


def read_tiles(def_path, macro):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tiles = [(int(x), int(y)) for x, y in
             re.findall(r"%s \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)" % re.escape(macro), text)]
    if len(tiles) != 16:
        sys.exit("channel_usage: %d tiles in %s, not 16" % (len(tiles), def_path))
    return units, die, tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="LEF with the tile's SIZE")
    parser.add_argument("--macro", default="psd_tile")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    args = parser.parse_args()

    units, die, tiles = read_tiles(args.def_path, args.macro)
    tile_w, tile_h = (round(v * units) for v in read_tile_size(args.lef, args.macro))
    gcell = round(args.gcell * units)
    ys = sorted({y for _, y in tiles})
    xs = sorted({x for x, _ in tiles})
    gap = ys[1] - (ys[0] + tile_h)
    channels = [("south of row 0", ys[0] - gap, ys[0])]
    channels += [("rows %d and %d" % (i, i + 1), ys[i] + tile_h, ys[i + 1]) for i in range(3)]
    channels += [("north of row 3", ys[3] + tile_h, ys[3] + tile_h + gap)]
    spans = [("west strip", die[0], xs[0])] + [("column %d" % i, xs[i], xs[i] + tile_w) for i in range(4)]

    usage = collections.defaultdict(collections.Counter)
    wires = 0
    for line in open(args.guide):
        words = line.split()
        if len(words) != 5 or words[4] not in PITCH_NM:
            continue
        x1, y1, x2, y2 = map(int, words[:4])
        if x2 - x1 <= gcell:
            continue
        wires += 1
        for name, low, high in channels:
            if y1 >= low - gcell and y2 <= high + gcell:
                rows = max(1, (y2 - y1) // gcell)
                for column in range(x1 // gcell + 1, x2 // gcell):
                    usage[(name, words[4])][column] += rows
    if wires == 0:
        sys.exit("channel_usage: no horizontal wire in %s" % args.guide)

    print("%-16s %-5s %6s %8s  %s" % ("channel", "layer", "tracks", "adjusted",
                                     "  ".join("%10s" % name for name, _, _ in spans)))
    for name, low, high in channels:
        for layer, pitch in PITCH_NM.items():
            tracks = int((high - low) * 1000 / units / pitch)
            counts = usage[(name, layer)]
            peaks = [max([counts[c] for c in range(a // gcell, b // gcell)] or [0]) for _, a, b in spans]
            print("%-16s %-5s %6d %8d  %s" % (name, layer, tracks, int(tracks * ADJUSTED),
                                             "  ".join("%10d" % p for p in peaks)))


if __name__ == "__main__":
    main()
