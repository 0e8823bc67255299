#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# =============================================================================

import argparse
import math
import re
import sys

# -----------------------------------------------------------------------------
# Targets by level
# -----------------------------------------------------------------------------

LEVELS = {
    "tile": {
        "utilization_pct": (68.0, 0.5),
        "aspect": (44.82 / 72.36, 0.10),
        "layers": ("M1", "M5"),
        "supply_pin_layer": "M6",
        "chains": 2,
        "sides": {
            "north": ["survivor[*]", "pred_survivor_*"],
            "south": ["branch_*", "pred_branch_*"],
            "west": ["clk", "rst", "run", "sample0[*]", "sample1[*]", "sample_live", "sample_first",
                     "state_digit[*]", "expected[*]", "start_phase[*]", "start_freq[*]",
                     "start_gain[*]", "loop_shift[*]"],
            "east": ["corrected0[*]", "corrected1[*]", "history_tail[*]", "scan_en", "scan_in[*]",
                     "scan_out[*]"],
        },
    },
}

EDGE_LAYERS = {"north": "IO_PLACER_V", "south": "IO_PLACER_V", "west": "IO_PLACER_H", "east": "IO_PLACER_H"}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and ";" not in words:
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [v / units for v in die]

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append([int(x) / units, int(y) / units, int(count_x), int(count_y), int(step_x), int(step_y), site])

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            placed = "PLACED" in words or "FIXED" in words
            design["components"][unescape(words[1])] = (words[2], placed)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if not entry.strip().startswith("-"):
            continue
        name = unescape(entry.split()[1])
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"USE\s+(\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = unescape(entry.split()[1])
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def side_of(point, die, tolerance=0.5):
    x, y = point
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= tolerance else "inside"


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def trace_chain(design, chain, flop_master):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    by_pin = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            by_pin[(owner, pin)] = net

    def is_repeater(owner):
        master = design["components"].get(owner, ("", False))[0]
        return master.startswith(("BUF", "INV", "HB"))

    def reach(net, seen):
        # Scan inputs and the chain's end behind buffers and inverters
        loads, ends, queue, visited = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for owner, pin in design["nets"][current]:
                if owner == "PIN" and pin == end:
                    ends = True
                elif pin == "SI" and owner not in seen and flop_master(design["components"].get(owner, ("", False))[0]):
                    loads.append(owner)
                elif pin == "A" and is_repeater(owner):
                    queue.append(by_pin.get((owner, "Y")))
        return loads, ends

    net = by_pin.get(("PIN", start))
    order, seen = [], set()
    while net is not None:
        loads, ends = reach(net, seen)
        if not loads and ends and order:
            return order, None
        if len(loads) != 1:
            return order, f"net {net} after {len(order)} flip-flops has {len(loads)} scan loads"
        seen.add(loads[0])
        order.append(loads[0])
        net = by_pin.get((loads[0], "QN"))
    return order, f"stops after {len(order)} flip-flops"


def check(level, design, sizes, classes, settings, start):
    targets = LEVELS[level]
    failures, notes = [], []

    # Utilization and outline
    rows = design["rows"]
    core_area = 0.0
    for x, y, count_x, count_y, step_x, step_y, site in rows:
        core_area += count_x * count_y * sizes[site]
    cell_area = 0.0
    unplaced = 0
    for name, (master, placed) in design["components"].items():
        if "SPACER" in classes.get(master, "") or master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += sizes.get(master, 0.0)
        unplaced += not placed
    placed = 100.0 * cell_area / core_area if core_area else math.inf
    notes.append(f"placed utilization {placed:.1f}% of {core_area:.1f} um2")

    # The target holds at the start, with the cells and taps after the scan
    # swap, which is the measure that sized the core
    goal, tolerance = targets["utilization_pct"]
    if start is None:
        failures.append("no start utilization in the floorplan's log")
    else:
        notes.append(f"start utilization {start:.2f}% (target {goal:.0f} +- {tolerance:.1f})")
        if abs(start - goal) > tolerance:
            failures.append(f"start utilization {start:.2f}% is off the target of {goal:.0f}%")
    if settings.get("CORE_UTILIZATION") != f"{goal:g}":
        failures.append(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {goal:g}")
    if unplaced:
        failures.append(f"{unplaced} cells are not placed")

    x0, y0, x1, y1 = design["die"]
    aspect = (y1 - y0) / (x1 - x0)
    goal, tolerance = targets["aspect"]
    notes.append(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.3f} (target {goal:.3f})")
    if abs(aspect / goal - 1.0) > tolerance:
        failures.append(f"aspect ratio {aspect:.3f} is off the target of {goal:.3f}")

    # Routing layers
    low, high = (layer_number(v) for v in targets["layers"])
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        number = layer_number(settings.get(key))
        if number is None or not low <= number <= high:
            failures.append(f"{key} = {settings.get(key)} lies outside {targets['layers'][0]}-{targets['layers'][1]}")

    # Pins by side and layer
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supply_pins = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    claimed = set()
    for side, patterns in targets["sides"].items():
        wanted_layer = settings.get(EDGE_LAYERS[side])
        for name, pin in signal_pins.items():
            if not any(matches(name, p) for p in patterns):
                continue
            claimed.add(name)
            where = side_of(pin["at"], design["die"]) if pin["at"] else "unplaced"
            if where != side:
                failures.append(f"pin {name} is on the {where} edge, not the {side}")
            elif pin["layer"] != wanted_layer:
                failures.append(f"pin {name} on the {side} edge is on {pin['layer']}, not {wanted_layer}")
    for name in sorted(set(signal_pins) - claimed):
        failures.append(f"pin {name} has no side in the targets")
    for name, pin in supply_pins.items():
        if pin["layer"] != targets["supply_pin_layer"]:
            failures.append(f"supply pin {name} is on {pin['layer']}, not {targets['supply_pin_layer']}")
    if not supply_pins:
        failures.append("no supply pins")
    notes.append(f"{len(signal_pins)} signal pins checked by side, {len(supply_pins)} supply pins")

    # Scan chains
    # Spare flip-flops join no chain
    is_scan = lambda master: master.startswith("SDFH")
    spares = {n for n, (m, _) in design["components"].items() if is_scan(m) and unescape(n).startswith("spare_")}
    flops = {n for n, (m, _) in design["components"].items() if is_scan(m)} - spares
    plain = [n for n, (m, _) in design["components"].items() if m.startswith("DFF")]
    if plain:
        failures.append(f"{len(plain)} flip-flops have no scan, such as {plain[0]}")
    stitched = set()
    lengths = []
    for chain in range(targets["chains"]):
        order, problem = trace_chain(design, chain, is_scan)
        lengths.append(len(order))
        stitched.update(order)
        if problem:
            failures.append(f"chain {chain} {problem}")
    notes.append(f"chains of {', '.join(str(n) for n in lengths)} flip-flops, {len(flops)} scan flip-flops"
                 f" and {len(spares)} spare ones")
    if stitched & spares:
        failures.append(f"{len(stitched & spares)} spare flip-flops lie on a chain")
    if stitched != flops:
        failures.append(f"{len(flops - stitched)} scan flip-flops lie on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are unbalanced: {lengths}")

    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS) + ["top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--start-log", help="log of the step that prints the start utilization")
    args = parser.parse_args()

    if args.level not in LEVELS:
        print(f"FAIL: no targets are defined for level {args.level}")
        return 1
    sizes, classes = read_lef_sizes(args.lef)
    start = None
    if args.start_log:
        for line in open(args.start_log):
            match = re.match(r"Tile rows: .*utilization ([0-9.]+)%", line)
            if match:
                start = float(match.group(1))
    failures, notes = check(args.level, read_def(args.def_file), sizes, classes, read_config(args.config), start)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{args.level} floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
