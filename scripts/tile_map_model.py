#!/usr/bin/env python3
# =============================================================================
# tile_map_model.py
# Channel demand of a tile map and its mirroring
# =============================================================================

import argparse
import itertools
import re
import sys

import numpy as np

# Tile corners of the floorplans, in um
FLOORPLANS = {
    "1.4": {"column_x": [37.008, 110.364, 183.696, 256.992], "row_y": [26.46, 77.232, 128.016, 178.752],
            "pitch": (73.344, 50.736), "die_w": 345.87},
    "1.5": {"column_x": [35.316 + 72.288 * column for column in range(4)],
            "row_y": [26.46 + 49.536 * row for row in range(4)], "pitch": (72.288, 49.536), "die_w": 339.012},
}
BIN = 1.0


def use_floorplan(name):
    global COLUMN_X, ROW_Y, PITCH_X, PITCH_Y, DIE_W, STATIC_X, BINS
    plan = FLOORPLANS[name]
    COLUMN_X, ROW_Y = plan["column_x"], plan["row_y"]
    PITCH_X, PITCH_Y = plan["pitch"]
    DIE_W = plan["die_w"]
    STATIC_X = DIE_W / 2
    BINS = int(DIE_W / BIN) + 2


use_floorplan("1.4")

# Calibration against the global routes of runs 45, 49, 52 and 53
H_LIMIT = 420.0
V_LIMIT = 650.0
V_MIDDLE = 200.0
GCELL = 0.57

# Tile map of the committed floorplan, rows from south to north
TILE_MAP = [
    [10, 8, 2, 0],
    [11, 12, 6, 1],
    [14, 9, 3, 4],
    [15, 13, 7, 5],
]

# Mirroring of run 55, whose lengths and facing pins bound the search
REFERENCE_COLUMNS = {1}
REFERENCE_ROWS = {0}

STATIC = re.compile(r"^(expected|start_|loop_shift)")
SAMPLE = re.compile(r"^(sample|rst$|run$)")


# -----------------------------------------------------------------------------
# Tile abstract
# -----------------------------------------------------------------------------

def read_tile(path):
    width = height = None
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and width is None:
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            name = words[1]
        elif words[0] == "RECT" and name and name not in pins:
            pins[name] = ((float(words[1]) + float(words[3])) / 2, (float(words[2]) + float(words[4])) / 2)
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if width is None:
        raise SystemExit(f"tile map model: no SIZE in {path}")
    return width, height, pins


class Tile:
    def __init__(self, path):
        self.width, self.height, pins = read_tile(path)

        def bus(name, bits):
            return np.array([pins[f"{name}[{bit}]"] for bit in range(bits)])

        self.survivor = bus("survivor", 74)
        self.slot_survivor = [bus(f"pred_survivor_{slot}", 74) for slot in range(4)]
        self.branch = [bus(f"branch_{digit}", 25) for digit in range(4)]
        self.slot_branch = [bus(f"pred_branch_{slot}", 25) for slot in range(4)]
        self.static = sum(1 for name in pins if STATIC.match(name))
        self.sample = sum(1 for name in pins if SAMPLE.match(name))


# -----------------------------------------------------------------------------
# Demand
# -----------------------------------------------------------------------------

def places(tile_map, columns, rows):
    return {state: (row, column, column in columns, row in rows)
            for row, states in enumerate(tile_map) for column, state in enumerate(states)}


def bus_at(tile, place, pins, edge):
    """Absolute x and y of the bits, and the horizontal channel the bus faces
    (0 south of row 0 to 4 north of row 3)."""
    row, column, flip_x, flip_y = place
    x = COLUMN_X[column] + (tile.width - pins[:, 0] if flip_x else pins[:, 0])
    y = ROW_Y[row] + (tile.height - pins[:, 1] if flip_y else pins[:, 1])
    north = (edge == "north") != flip_y
    return x, y, row + 1 if north else row


def add_span(steps, channel, low, high, weight):
    first = np.clip((low / BIN).astype(int), 0, BINS - 2)
    last = np.clip((high / BIN).astype(int), 0, BINS - 2)
    np.add.at(steps[channel], first, weight)
    np.add.at(steps[channel], last + 1, -weight)


def add_net(steps, ends):
    """Each channel holds the span of the net's pins in it; the gap between
    the spans of two channels is shared by both."""
    by_channel = {}
    for channel, x in ends:
        by_channel.setdefault(channel, []).append(x)
    channels = sorted(by_channel)
    spans = {k: (np.min(by_channel[k], axis=0), np.max(by_channel[k], axis=0)) for k in channels}
    for k in channels:
        add_span(steps, k, spans[k][0], spans[k][1], 1.0)
    for lower, upper in zip(channels, channels[1:]):
        low = np.minimum(spans[lower][1], spans[upper][1])
        high = np.maximum(spans[lower][0], spans[upper][0])
        gap = high > low
        if gap.any():
            add_span(steps, lower, low[gap], high[gap], 0.5)
            add_span(steps, upper, low[gap], high[gap], 0.5)


def demand(tile, tile_map, columns, rows):
    where = places(tile_map, columns, rows)
    steps = np.zeros((5, BINS))
    lengths = dict.fromkeys(("metric", "loop", "history", "branch"), 0.0)

    # Shuffle
    for source in range(16):
        successors = [4 * (source & 3) + digit for digit in range(4)]
        slot = source >> 2
        x, y, channel = bus_at(tile, where[source], tile.survivor, "north")
        ends = [(channel, x)]
        for sink in successors:
            sink_x, sink_y, sink_channel = bus_at(tile, where[sink], tile.slot_survivor[slot], "north")
            ends.append((sink_channel, sink_x))
            length = np.abs(x - sink_x) + np.abs(y - sink_y)
            lengths["metric"] = max(lengths["metric"], length[:10].max())
            lengths["loop"] = max(lengths["loop"], length[10:44].max())
            lengths["history"] = max(lengths["history"], length[44:].max())
        add_net(steps, ends)
        for digit, sink in enumerate(successors):
            x, y, channel = bus_at(tile, where[source], tile.branch[digit], "south")
            sink_x, sink_y, sink_channel = bus_at(tile, where[sink], tile.slot_branch[slot], "south")
            add_net(steps, [(channel, x), (sink_channel, sink_x)])
            lengths["branch"] = max(lengths["branch"], (np.abs(x - sink_x) + np.abs(y - sink_y)).max())

    # Static inputs from the south strip, samples along channel 1 or 3
    vertical = np.zeros((5, 4))
    vertical[2] += V_MIDDLE
    gaps = [COLUMN_X[0] - 5.7] + [COLUMN_X[c] + tile.width + 5.7 for c in range(4)]
    for state, (row, column, flip_x, flip_y) in where.items():
        gap = column + 1 if flip_x else column
        x = np.array([gaps[gap]])
        add_span(steps, 0, np.minimum(x, STATIC_X), np.maximum(x, STATIC_X), 0.2 * tile.static)
        add_span(steps, 1 if row < 2 else 3, np.array([0.0]), x, float(tile.sample))
        vertical[gap, :row + 1] += tile.static
        vertical[gap, row] += tile.sample
    return np.cumsum(steps[:, :-1], axis=1), vertical, lengths


def facing_pins(tile, tile_map, columns, rows):
    """Shuffle pins that face each horizontal channel over each column."""
    north = len(tile.survivor) * 5
    south = sum(len(bus) for bus in tile.branch + tile.slot_branch)
    pins = np.zeros((5, 4), dtype=int)
    for state, (row, column, flip_x, flip_y) in places(tile_map, columns, rows).items():
        pins[row if flip_y else row + 1, column] += north
        pins[row + 1 if flip_y else row, column] += south
    return pins


def tile_distance(tile_map):
    """Longest shuffle connection as tile pitches apart, in um."""
    where = {state: (row, column) for row, states in enumerate(tile_map) for column, state in enumerate(states)}
    longest = 0.0
    for source in range(16):
        for digit in range(4):
            sink = 4 * (source & 3) + digit
            rows = abs(where[source][0] - where[sink][0])
            columns = abs(where[source][1] - where[sink][1])
            longest = max(longest, columns * PITCH_X + rows * PITCH_Y)
    return longest


def score(tile, tile_map, columns, rows):
    load, vertical, lengths = demand(tile, tile_map, columns, rows)
    inner = load[:, int(COLUMN_X[0] / BIN):int((COLUMN_X[3] + tile.width) / BIN)]
    over_h = np.clip(inner - H_LIMIT, 0, None).sum() * BIN / GCELL
    over_v = np.clip(vertical - V_LIMIT, 0, None).sum() * PITCH_Y / GCELL
    peaks = np.array([[load[k, int(COLUMN_X[c] / BIN):int((COLUMN_X[c] + tile.width) / BIN)].max()
                       for c in range(4)] for k in range(5)])
    return over_h, over_v, peaks, vertical, lengths


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def subsets():
    return [set(s) for n in range(5) for s in itertools.combinations(range(4), n)]


def column_orders(tile_map, bound):
    """Maps that keep each column's tiles, which the pick stages fix, with no
    connection longer than the bound."""
    columns = [[tile_map[row][column] for row in range(4)] for column in range(4)]
    orders = list(itertools.permutations(range(4)))
    for choice in itertools.product(orders, repeat=4):
        candidate = [[columns[c][choice[c][r]] for c in range(4)] for r in range(4)]
        if tile_distance(candidate) <= bound + 0.05:
            yield candidate


def report(tile, label, tile_map, columns, rows):
    over_h, over_v, peaks, vertical, lengths = score(tile, tile_map, columns, rows)
    pins = facing_pins(tile, tile_map, columns, rows)
    print(f"{label}: demand over the limits {over_h + over_v:.0f} (horizontal {over_h:.0f}, vertical {over_v:.0f}), "
          f"mirrored columns {sorted(columns)}, rows {sorted(rows)}")
    for row in reversed(tile_map):
        print("    " + " ".join(f"{state:3d}" for state in row))
    print("  channel   wires at the busiest point over columns 0 to 3, and the pins facing each span")
    for k in reversed(range(5)):
        print(f"  {k}         " + " ".join(f"{value:5.0f}" for value in peaks[k])
              + "    " + " ".join(f"{value:5d}" for value in pins[k]))
    print("  vertical  " + "  ".join("/".join(f"{v:.0f}" for v in vertical[g]) for g in range(5)))
    print("  longest pin to pin (um): " + ", ".join(f"{k} {v:.1f}" for k, v in lengths.items())
          + f"; tiles apart {tile_distance(tile_map):.1f}")


def main():
    parser = argparse.ArgumentParser(description="Channel demand of the top's tile map")
    parser.add_argument("--lef", required=True, help="abstract of the tile")
    parser.add_argument("--columns", default="-", help="mirrored columns, such as 1 or 23 or -")
    parser.add_argument("--rows", default="0", help="mirrored rows")
    parser.add_argument("--floorplan", choices=sorted(FLOORPLANS), default="1.5", help="tile corners of a release")
    parser.add_argument("--search", action="store_true", help="every column order and mirroring within the bounds")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    use_floorplan(args.floorplan)
    tile = Tile(args.lef)
    columns = {int(c) for c in args.columns if c.isdigit()}
    rows = {int(r) for r in args.rows if r.isdigit()}
    report(tile, "committed map", TILE_MAP, columns, rows)
    if not args.search:
        return 0

    # Bounds: the reference's longest connection, pin-to-pin lengths and pins
    # facing one channel span. The demand misses the pins themselves: rows 1
    # and 3 mirrored put 740 survivor pins on each span of two channels and
    # doubled the overflow, where the demand had fallen to a tenth.
    bound = tile_distance(TILE_MAP)
    _, _, _, _, limits = score(tile, TILE_MAP, REFERENCE_COLUMNS, REFERENCE_ROWS)
    most_pins = facing_pins(tile, TILE_MAP, REFERENCE_COLUMNS, REFERENCE_ROWS).max()
    found = []
    maps = list(column_orders(TILE_MAP, bound))
    print(f"{len(maps)} column orders within {bound:.1f} um")
    for tile_map in maps:
        for mirrored_columns in subsets():
            for mirrored_rows in subsets():
                if facing_pins(tile, tile_map, mirrored_columns, mirrored_rows).max() > most_pins:
                    continue
                over_h, over_v, _, _, lengths = score(tile, tile_map, mirrored_columns, mirrored_rows)
                if all(lengths[k] <= limits[k] + 0.5 for k in limits):
                    found.append((over_h + over_v, tile_map, mirrored_columns, mirrored_rows))
    found.sort(key=lambda item: item[0])
    for rank, (total, tile_map, mirrored_columns, mirrored_rows) in enumerate(found[:args.top]):
        report(tile, f"candidate {rank + 1}", tile_map, mirrored_columns, mirrored_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
