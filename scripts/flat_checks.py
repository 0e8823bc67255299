#!/usr/bin/env python3
# =============================================================================
# flat_checks.py
# Pin maps and verdicts of the flat timing checks
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import BUFFER, INVERTER, read_netlists  # noqa: E402

TILES = 16
BUSES = {"survivor": 74, "branch": 25}
RECURSION_REGISTERS = re.compile(r"^\\?u_acs\.(survivor|history_tail)\[")


def tile_name(state):
    return f"u_tile_{state:02d}"


def successors(state):
    """Successor tiles and the slot at which each receives this state."""
    return [(4 * (state & 3) + digit, state >> 2, digit) for digit in range(4)]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# -----------------------------------------------------------------------------
# Pin map of the flat design
# -----------------------------------------------------------------------------

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def pin_index(module):
    index = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                index.setdefault(bit, []).append((name, pin))
    return index


def leaf_pins(index, net, want_driver):
    """Leaf cell pins on a tile's port net: its driver or its loads."""
    return [f"{name}/{pin}" for name, pin in index.get(net, []) if (pin in OUTPUT_PINS) == want_driver]


def repeater_sinks(top, loads, net):
    """Tile pins reached from a top net through repeaters, with inversion and
    the number of repeaters passed."""
    found, seen, queue = [], set(), [(net, 0, 0)]
    while queue:
        net, parity, depth = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, index, pins in loads.get(net, []):
            if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                queue.append((pins["Y"][0], parity ^ (1 if INVERTER.match(cell) else 0), depth + 1))
            elif cell == "psd_tile":
                found.append((name, pin, index, parity, depth))
    return found


def escape(name):
    """A leaf instance name as the timer's Tcl reads it inside braces."""
    return name[1:] if name.startswith("\\") else name


def command_map(args):
    modules = read_netlists([args.top_netlist, args.tile_netlist])
    top, tile = modules["psd_top"], modules["psd_tile"]
    tile_pins = pin_index(tile)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    errors = []

    # Tile instances and their pins
    instances = {name: pins for cell, name, pins in top.instances if cell == "psd_tile"}
    expected = {tile_name(state) for state in range(TILES)}
    if set(instances) != expected:
        print(f"FAIL: the top holds tiles {sorted(instances)}, not u_tile_00 to u_tile_15")
        return 1
    loads = {}
    for cell, name, pins in top.instances:
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((cell, name, pin, index, pins))

    # Clock entry and recursion registers of the tile
    clock_loads = leaf_pins(tile_pins, "clk", want_driver=False)
    registers = [name for cell, name, pins in tile.instances
                 if RECURSION_REGISTERS.match(name) and "CLK" in pins]
    with open(out / "clock_entry.txt", "w") as handle:
        for state in range(TILES):
            for pin in clock_loads:
                handle.write(f"{tile_name(state)}/{escape(pin)}\n")
    with open(out / "recursion_registers.txt", "w") as handle:
        for state in range(TILES):
            for register in registers:
                handle.write(f"{tile_name(state)}/{escape(register)}/CLK\n")

    # Shuffle nets, from the driver in the source tile to the first cell in
    # the successor, checked against the trellis wiring
    rows = []
    for state in range(TILES):
        source = tile_name(state)
        for bus, width in BUSES.items():
            ports = ["survivor"] if bus == "survivor" else [f"branch_{digit}" for digit in range(4)]
            for port_index, port in enumerate(ports):
                tile_bits = tile.port_bits(port)
                top_bits = instances[source][port]
                for position, (tile_bit, top_bit) in enumerate(zip(tile_bits, top_bits)):
                    drivers = leaf_pins(tile_pins, tile_bit, want_driver=True)
                    if len(drivers) != 1:
                        errors.append(f"{source}/{tile_bit}: {len(drivers)} drivers in the tile")
                        continue
                    sinks = [sink for sink in repeater_sinks(top, loads, top_bit)
                             if (sink[0], sink[1]) != (source, port)]
                    wanted = {(tile_name(q), f"pred_{bus}_{slot}")
                              for q, slot, digit in successors(state)
                              if bus == "survivor" or digit == port_index}
                    reached = {(name, pin) for name, pin, index, parity, depth in sinks}
                    if reached != wanted or any(index != position for _, _, index, _, _ in sinks):
                        errors.append(f"{source}/{tile_bit} reaches {sorted(reached)}, "
                                      f"the trellis wants {sorted(wanted)} at bit {position}")
                        continue
                    for name, pin, index, parity, depth in sinks:
                        load_bit = tile.port_bits(pin)[index]
                        for load in leaf_pins(tile_pins, load_bit, want_driver=False):
                            rows.append([bus, source, tile_bit, f"{source}/{escape(drivers[0])}",
                                         name, load_bit, f"{name}/{escape(load)}", parity, depth])
    with open(out / "shuffle_pins.tsv", "w") as handle:
        handle.write("bus\tsource\tport\tdriver\tsink\tsink_port\tload\tinverts\trepeaters\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")

    for error in errors[:20]:
        print(f"map: {error}")
    nets = len({(row[1], row[2]) for row in rows})
    print(f"map: {len(clock_loads)} clock entry pins and {len(registers)} recursion registers a tile, "
          f"{nets} shuffle nets, {len(rows)} driver-load pairs")
    if errors:
        print(f"FAIL: pin map: {len(errors)} shuffle nets do not follow the trellis wiring")
        return 1
    return 0


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        print(f"missing: {' '.join(missing)}")
    return not missing


def command_crossing(args):
    corners = args.corners
    files = [Path(args.flat) / corner / "crossing.tsv" for corner in corners]
    if not require(files):
        print("FAIL: flat timing: results missing")
        return 1
    worst = None
    failed = 0
    print(f"{'corner':8s} {'paths':10s} {'check':6s} {'worst, ps':>10s} {'failing':>8s}  endpoint")
    for corner, path in zip(corners, files):
        rows = read_tsv(path)
        if not rows:
            print(f"FAIL: flat timing: {path} is empty")
            return 1
        for row in rows:
            if row["slack"] in ("", "none"):
                print(f"{corner:8s} {row['class']:10s} {row['check']:6s} {'no path':>10s}")
                if row["class"] in ("survivor", "branch"):
                    failed += 1
                continue
            slack = float(row["slack"])
            count = int(row["failing"])
            print(f"{corner:8s} {row['class']:10s} {row['check']:6s} {slack:10.1f} {count:8d}  {row['endpoint']}")
            if worst is None or slack < worst[0]:
                worst = (slack, corner, row["class"], row["check"])
            failed += count
    print(f"stage: {Path(args.flat, 'stage.txt').read_text().strip() if Path(args.flat, 'stage.txt').is_file() else 'unknown'}")
    if worst is None:
        print("FAIL: flat timing: no path crosses the tile boundary")
        return 1
    slack, corner, kind, check = worst
    if failed:
        print(f"FAIL: flat timing across the tile boundary: worst {slack:.1f} ps ({kind} {check} at {corner}), "
              f"{failed} failing endpoints")
        return 1
    print(f"PASS: flat timing across the tile boundary: worst {slack:.1f} ps ({kind} {check} at {corner})")
    return 0


def command_skew(args):
    files = [Path(args.flat) / corner / "clock_arrival.tsv" for corner in args.corners]
    if not require(files):
        print("FAIL: skew at the recursion registers: results missing")
        return 1
    worst = 0.0
    per_corner = []
    print(f"{'corner':8s} {'registers':>9s} {'earliest, ps':>12s} {'latest, ps':>10s} {'spread, ps':>10s} "
          f"{'tile means, ps':>14s}  latest tile")
    for corner, path in zip(args.corners, files):
        rows = read_tsv(path)
        arrivals = [(float(row["arrival"]), row["tile"]) for row in rows if row["arrival"] not in ("", "none")]
        if len(arrivals) != len(rows) or len(rows) == 0:
            print(f"FAIL: skew at the recursion registers: {len(rows) - len(arrivals)} registers of "
                  f"{len(rows)} have no clock arrival at {corner}")
            return 1
        tiles = sorted({tile for _, tile in arrivals})
        if len(tiles) != TILES:
            print(f"FAIL: skew at the recursion registers: {len(tiles)} tiles at {corner}, {TILES} expected")
            return 1
        means = {tile: sum(a for a, t in arrivals if t == tile) / sum(1 for _, t in arrivals if t == tile)
                 for tile in tiles}
        low, high = min(arrivals), max(arrivals)
        spread = high[0] - low[0]
        mean_spread = max(means.values()) - min(means.values())
        print(f"{corner:8s} {len(arrivals):9d} {low[0]:12.1f} {high[0]:10.1f} {spread:10.1f} "
              f"{mean_spread:14.1f}  {high[1]}")
        per_corner.append(f"{corner} {spread:.1f}")
        worst = max(worst, spread)
    print(f"stage: {Path(args.flat, 'stage.txt').read_text().strip() if Path(args.flat, 'stage.txt').is_file() else 'unknown'}")
    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"{verdict}: clock spread at the recursion registers of all {TILES} tiles: "
          f"{', '.join(per_corner)} ps, limit {args.limit:.0f} ps")
    return 0 if verdict == "PASS" else 1


PERIOD_SHARE_PS = 775
BUDGET_TABLE = re.compile(r"^set shuffle_budgets \{\s*$(.*?)^\}", re.M | re.S)


def read_budgets(path):
    """Bit groups of the shuffle buses and their wire budgets, from the table
    in the tile's constraints."""
    match = BUDGET_TABLE.search(Path(path).read_text())
    if not match:
        raise ValueError(f"{path}: no shuffle_budgets table")
    groups = []
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        fields = re.fullmatch(r"\s*(\w+)\s+\{(\d+) (\d+)\}\s+(\d+)\s+(\d+)\s+(\d+)\s*", line)
        if not fields:
            raise ValueError(f"{path}: unreadable budget line: {line.strip()}")
        name, low, high, launch, wire, capture = fields.groups()
        if int(launch) + int(wire) + int(capture) != PERIOD_SHARE_PS:
            raise ValueError(f"{path}: {name} adds up to {int(launch) + int(wire) + int(capture)} ps, "
                             f"not {PERIOD_SHARE_PS}")
        bus = "branch" if name == "branch" else "survivor"
        groups.append((bus, name, int(low), int(high), float(wire)))
    for bus, width in BUSES.items():
        bits = sorted(bit for group in groups if group[0] == bus for bit in range(group[2], group[3] + 1))
        if bits != list(range(width)):
            raise ValueError(f"{path}: the {bus} groups do not cover bits 0 to {width - 1} once")
    return groups


def group_of(groups, bus, port):
    bit = int(re.search(r"\[(\d+)\]$", port).group(1))
    for group in groups:
        if group[0] == bus and group[2] <= bit <= group[3]:
            return group
    raise ValueError(f"no budget group for {bus} {port}")


def tile_places(def_path):
    """Lower left corner of each tile in the top's DEF, in um."""
    places = {}
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*-\s+(u_tile_\d\d)\s+psd_tile\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
            if match:
                places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
            if line.startswith("END COMPONENTS"):
                break
    return places


def command_shuffle(args):
    path = Path(args.flat) / args.corner / "shuffle.tsv"
    pins_path = Path(args.flat) / "shuffle_pins.tsv"
    if not require([path, pins_path, Path(args.budgets), Path(args.def_file)]):
        print("FAIL: shuffle wires: results missing")
        return 1
    try:
        groups = read_budgets(args.budgets)
    except ValueError as error:
        print(f"FAIL: shuffle wires: {error}")
        return 1
    places = tile_places(args.def_file)
    if len(places) != TILES:
        print(f"FAIL: shuffle wires: {len(places)} tiles placed in {args.def_file}")
        return 1
    repeaters = {}
    for row in read_tsv(pins_path):
        repeaters[(row["source"], row["port"], row["sink"])] = int(row["repeaters"])

    nets = {}
    unknown = 0
    for row in read_tsv(path):
        if row["delay"] in ("", "none"):
            unknown += 1
            continue
        key = (row["bus"], row["source"], row["port"])
        delay = float(row["delay"])
        if key not in nets or delay > nets[key][0]:
            nets[key] = (delay, row["sink"], row["sink_port"])

    # Per-net table, worst sink of each net
    table = []
    for (bus, source, port), (delay, sink, sink_port) in sorted(nets.items()):
        _, name, _, _, budget = group_of(groups, bus, port)
        distance = sum(abs(a - b) for a, b in zip(places[source], places[sink]))
        table.append((budget - delay, bus, name, source, port, sink, sink_port, distance,
                      repeaters[(source, port, sink)], delay, budget))
    full = Path(args.flat) / "shuffle_nets.tsv"
    with open(full, "w") as handle:
        handle.write("bus\tgroup\tsource\tport\tworst_sink\tsink_port\ttile_distance_um\trepeaters\t"
                     "delay_ps\tbudget_ps\tmargin_ps\n")
        for margin, bus, name, source, port, sink, sink_port, distance, count, delay, budget in table:
            handle.write(f"{bus}\t{name}\t{source}\t{port}\t{sink}\t{sink_port}\t{distance:.1f}\t{count}\t"
                         f"{delay:.1f}\t{budget:.0f}\t{margin:.1f}\n")

    # Summary by bus and bit group
    print(f"{'bus':9s} {'group':8s} {'bits':>6s} {'nets':>5s} {'budget, ps':>10s} {'worst, ps':>9s} "
          f"{'mean, ps':>8s} {'over':>5s}")
    summary = []
    over_total = 0
    for bus, name, low, high, budget in groups:
        items = [row for row in table if row[1] == bus and row[2] == name]
        if not items:
            print(f"FAIL: shuffle wires: no {bus} {name} net was timed")
            return 1
        worst = max(row[9] for row in items)
        mean = sum(row[9] for row in items) / len(items)
        over = sum(1 for row in items if row[0] < 0)
        over_total += over
        print(f"{bus:9s} {name:8s} {f'{high}:{low}':>6s} {len(items):5d} {budget:10.0f} {worst:9.1f} "
              f"{mean:8.1f} {over:5d}")
        summary.append(f"{name} worst {worst:.1f} of {budget:.0f} ps")

    print(f"\nworst {args.worst} nets by margin")
    print(f"{'source':10s} {'port':14s} {'sink':10s} {'sink port':22s} {'tiles, um':>9s} {'rep':>4s} "
          f"{'delay, ps':>9s} {'budget':>6s} {'margin':>7s}")
    for margin, bus, name, source, port, sink, sink_port, distance, count, delay, budget in sorted(table)[:args.worst]:
        print(f"{source:10s} {port:14s} {sink:10s} {sink_port:22s} {distance:9.1f} {count:4d} "
              f"{delay:9.1f} {budget:6.0f} {margin:7.1f}")

    expected = TILES * (BUSES["survivor"] + 4 * BUSES["branch"])
    print(f"\nbudgets: {args.budgets}")
    print(f"full table: {full}")
    print(f"stage: {Path(args.flat, 'stage.txt').read_text().strip() if Path(args.flat, 'stage.txt').is_file() else 'unknown'}")
    if unknown or len(nets) != expected:
        print(f"FAIL: shuffle wires: {len(nets)} of {expected} nets timed, {unknown} pins without arrival")
        return 1
    verdict = "PASS" if over_total == 0 else "FAIL"
    print(f"{verdict}: shuffle wires at {args.corner}: {', '.join(summary)}, {over_total} of {len(table)} nets over budget")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pin_map = commands.add_parser("map")
    pin_map.add_argument("--top-netlist", required=True)
    pin_map.add_argument("--tile-netlist", required=True)
    pin_map.add_argument("--out", required=True)

    crossing = commands.add_parser("crossing")
    crossing.add_argument("--flat", required=True)
    crossing.add_argument("--corners", nargs="+", default=["slow", "fast"])

    skew = commands.add_parser("skew")
    skew.add_argument("--flat", required=True)
    skew.add_argument("--corners", nargs="+", default=["slow", "fast"])
    skew.add_argument("--limit", type=float, default=120.0)

    shuffle = commands.add_parser("shuffle")
    shuffle.add_argument("--flat", required=True)
    shuffle.add_argument("--corner", default="slow")
    shuffle.add_argument("--budgets", required=True, help="tile constraints holding the shuffle_budgets table")
    shuffle.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the tile places")
    shuffle.add_argument("--worst", type=int, default=20)

    args = parser.parse_args()
    for name in ("top_netlist", "tile_netlist"):
        if hasattr(args, name) and not Path(getattr(args, name)).is_file():
            print(f"FAIL: missing {getattr(args, name)}")
            return 1
    return {"map": command_map, "crossing": command_crossing, "skew": command_skew,
            "shuffle": command_shuffle}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
