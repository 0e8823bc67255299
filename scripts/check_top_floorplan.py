#!/usr/bin/env python3
# =============================================================================
# check_top_floorplan.py
# Placed top level against its floorplan rules
# =============================================================================

import argparse
import re
import sys

# Tile map, rows from south to north, columns from west to east
TILE_MAP = [
    [10, 8, 2, 0],
    [11, 12, 6, 1],
    [14, 9, 3, 4],
    [15, 13, 7, 5],
]

SIDES = {
    "west": ["clk", "rst_n", "adc_*"],
    "east": ["det_*"],
    "south": ["pclk", "presetn", "apb_*", "sector_gate", "scan_*"],
}

SHUFFLE = re.compile(r"^(pred_survivor|pred_branch|survivor|branch)")
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
ASPECT = (1.5, 0.01)
PIN_REACH = 1.0

# Orientation of a DEF component as a map of pin sides
FLIP = {
    "N": {},
    "FN": {"east": "west", "west": "east"},
    "FS": {"north": "south", "south": "north"},
    "S": {"east": "west", "west": "east", "north": "south", "south": "north"},
}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_tile_lef(paths, name="psd_tile"):
    tile = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (name, name), text, re.S | re.M)
        if not match:
            continue
        body = match.group(1)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        tile = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": {}}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            if rects and "USE POWER" not in pin.group(2) and "USE GROUND" not in pin.group(2):
                x1, y1, x2, y2 = (float(v) for v in rects[0])
                tile["pins"][pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if tile is None:
        raise SystemExit("no MACRO %s in %s" % (name, " ".join(paths)))
    return tile


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "blockages": [], "regions": {}, "rows": [],
              "special_layers": set()}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None,
        }

    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+) \+ NET(.*?);", section, re.S | re.M):
        layer = re.search(r"\+ LAYER (\S+)", match.group(2))
        use = re.search(r"\+ USE (\w+)", match.group(2))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(2))
        design["pins"][unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 blockages.group(0)):
            design["blockages"].append((match.group(1), *[float(v) / units for v in match.groups()[1:]]))

    regions = re.search(r"^REGIONS.*?^END REGIONS", text, re.S | re.M)
    if regions:
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(0)):
            design["regions"][match.group(1)] = [float(v) / units for v in match.groups()[1:]]

    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special.group(0)))
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check(design, tile, settings):
    failures = []
    limit = float(settings.get("PSD_CHANNEL", "12"))
    width, height = tile["width"], tile["height"]

    # Die aspect
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect - ASPECT[0]) > ASPECT[0] * ASPECT[1]:
        failures.append("die aspect %.3f, not %.1f" % (aspect, ASPECT[0]))

    # Tile positions by the map
    boxes = {}
    for row, states in enumerate(TILE_MAP):
        for column, state in enumerate(states):
            name = "u_tile_%02d" % state
            component = design["components"].get(name)
            if not component or component["place"] is None:
                failures.append("%s is missing or unplaced" % name)
                continue
            if component["master"] != "psd_tile":
                failures.append("%s is a %s" % (name, component["master"]))
            x, y, orient = component["place"]
            boxes[(row, column)] = (x, y, x + width, y + height, orient, name)
    if len(boxes) < 16:
        return failures + ["tile array incomplete, %d of 16 tiles" % len(boxes)]

    for row in range(4):
        for column in range(4):
            box = boxes[(row, column)]
            if column < 3:
                east = boxes[(row, column + 1)]
                gap = east[0] - box[2]
                if not 0 < gap <= limit + 1e-6:
                    failures.append("gap %.3f um between %s and %s" % (gap, box[5], east[5]))
                if abs(east[1] - box[1]) > 1e-6:
                    failures.append("%s and %s are not in one row" % (box[5], east[5]))
            if row < 3:
                north = boxes[(row + 1, column)]
                gap = north[1] - box[3]
                if not 0 < gap <= limit + 1e-6:
                    failures.append("channel %.3f um between %s and %s" % (gap, box[5], north[5]))
                if abs(north[0] - box[0]) > 1e-6:
                    failures.append("%s and %s are not in one column" % (box[5], north[5]))

    # North and south channels: to the top row and to the south strip
    array_top = max(box[3] for box in boxes.values())
    array_bottom = min(box[1] for box in boxes.values())
    core_top = max(row[1] for row in design["rows"]) + 0.27 if design["rows"] else die[3]
    north_channel = core_top - array_top
    if not 0 < north_channel <= limit + 1e-6:
        failures.append("north channel %.3f um" % north_channel)
    south = design["regions"].get("south_strip")
    if south is None:
        failures.append("no south_strip region")
    else:
        south_channel = array_bottom - south[3]
        if not 0 < south_channel <= limit + 1e-6:
            failures.append("south channel %.3f um" % south_channel)

    # Strips and pick regions
    for name in ("west_strip", "east_strip"):
        region = design["regions"].get(name)
        if region is None:
            failures.append("no %s region" % name)
        elif name == "west_strip" and region[2] > min(b[0] for b in boxes.values()):
            failures.append("west_strip reaches into the array")
        elif name == "east_strip" and region[0] < max(b[2] for b in boxes.values()):
            failures.append("east_strip reaches into the array")
    for column in range(4):
        region = design["regions"].get("pick_column_%d" % column)
        box = boxes[(0, column)]
        if region is None:
            failures.append("no pick_column_%d region" % column)
        elif region[3] > box[1] + 1e-6 or region[0] < box[0] - 1e-6 or region[2] > box[2] + 1e-6:
            failures.append("pick_column_%d is not in the south channel below its column" % column)

    # Orientation: every shuffle pin faces a channel
    for box in boxes.values():
        flip = FLIP.get(box[4])
        if flip is None:
            failures.append("%s has orientation %s" % (box[5], box[4]))
            continue
        column = [c for (r, c), b in boxes.items() if b is box][0]
        for pin, (x, y) in tile["pins"].items():
            if not SHUFFLE.match(pin):
                continue
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            side = flip.get(min(distances, key=distances.get), min(distances, key=distances.get))
            if (side == "west" and column == 0) or (side == "east" and column == 3):
                failures.append("%s pin %s faces the %s strip" % (box[5], pin, side))
                break

    # Routing keep-outs on M1 to M5 over each tile, less at most the pin reach
    # along its edges, and none above
    for box in boxes.values():
        inner = (box[0] + PIN_REACH, box[1] + PIN_REACH, box[2] - PIN_REACH, box[3] - PIN_REACH)
        area = (inner[2] - inner[0]) * (inner[3] - inner[1])
        for layer in KEEPOUT_LAYERS:
            covered = 0.0
            for blockage in design["blockages"]:
                if blockage[0] != layer:
                    continue
                x1, y1 = max(blockage[1], inner[0]), max(blockage[2], inner[1])
                x2, y2 = min(blockage[3], inner[2]), min(blockage[4], inner[3])
                if x2 > x1 and y2 > y1:
                    covered += (x2 - x1) * (y2 - y1)
            if covered < 0.999 * area:
                failures.append("%s: %s keep-out covers %.1f%% of the tile" % (box[5], layer, 100 * covered / area))
    for blockage in design["blockages"]:
        if blockage[0] not in KEEPOUT_LAYERS:
            failures.append("routing blockage on %s" % blockage[0])

    # Port sides and layers
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_LAYERS[-1]:
                failures.append("supply port %s on %s, not %s" % (name, pin["layer"], SUPPLY_LAYERS[-1]))
            continue
        if pin["at"] is None:
            failures.append("port %s is not placed" % name)
            continue
        wanted = [side for side, patterns in SIDES.items()
                  if any(re.fullmatch(p.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
                         for p in patterns)]
        if not wanted:
            failures.append("port %s has no side" % name)
            continue
        x, y = pin["at"]
        actual = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        side = min(actual, key=actual.get)
        if side != wanted[0]:
            failures.append("port %s on the %s edge, not %s" % (name, side, wanted[0]))
        if pin["layer"] and int(pin["layer"][1:]) > int(SIGNAL_TOP[1:]):
            failures.append("port %s on %s" % (name, pin["layer"]))

    # Routing layers of the flow and the supply mesh
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_TOP:
        failures.append("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), SIGNAL_TOP))
    for layer in SUPPLY_LAYERS:
        if design["special_layers"] and layer not in design["special_layers"]:
            failures.append("no supply wires on %s" % layer)

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    tile = read_tile_lef(args.lef)
    design = read_def(args.def_path)
    failures = check(design, tile, read_config(args.config))
    die = design["die"]
    print("die %.3f x %.3f um, tile %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1], tile["width"], tile["height"]))
    for failure in failures:
        print("FAIL " + failure)
    print("%s: %d failures" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
