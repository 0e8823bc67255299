#!/usr/bin/env python3
# =============================================================================
# derate_view.py
# Early and late derates on a written timing view
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
MARK = "/* delay arcs and clock tree paths derated"


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Derates of the constraints
# -----------------------------------------------------------------------------

def read_derates(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words]
        values = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
        if side is None or len(kinds) != 1 or len(values) != 1 or len(words) != 4:
            fail(f"{sdc}: derate not read as a design-wide cell or net derate: {line.strip()}")
        found[(side, kinds[0])] = float(values[0])
    for side in ("early", "late"):
        cell, net = found.get((side, "-cell_delay")), found.get((side, "-net_delay"))
        if cell is None or net is None:
            fail(f"{sdc}: no {side} derate on both cells and nets")
        # A view's arc holds cell and net delays summed, so they can be
        # scaled together only by one factor
        if cell != net:
            fail(f"{sdc}: {side} derate of cells ({cell}) and nets ({net}) differ")
    return {"early": found[("early", "-cell_delay")], "late": found[("late", "-cell_delay")]}


# -----------------------------------------------------------------------------
# Timing groups of the view
# -----------------------------------------------------------------------------

def timing_groups(lines):
    """Yield (first, last, pin) line ranges of each timing() group."""
    pin = None
    index = 0
    while index < len(lines):
        named = re.match(r'\s*pin\("([^"]+)"\)', lines[index])
        if named:
            pin = named.group(1)
        if re.match(r"\s*timing\(\)\s*\{", lines[index]):
            depth = 0
            for last in range(index, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
            else:
                fail(f"timing group of {pin} at line {index + 1} is not closed")
            yield index, last, pin
            index = last
        index += 1


def attribute(lines, name):
    for line in lines:
        found = re.match(rf"\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", line)
        if found:
            return found.group(1)
    return None


def scale_tables(lines, factor):
    """Scale the values of cell_rise and cell_fall; return the smallest value before scaling."""
    table = values = False
    smallest = None
    scaled = []
    for line in lines:
        if re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
        elif re.match(r"\s*\w+\(", line) and "values(" not in line:
            table = False
        if table and "values(" in line:
            values = True
        if values:
            numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", line.split("values(")[-1])]
            if not numbers:
                fail(f"no values read from: {line.strip()}")
            smallest = min(numbers + ([smallest] if smallest is not None else []))
            line = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                f"{float(value) * factor:.6g}" for value in match.group(1).split(",")) + '"', line)
            values = not line.rstrip().endswith(");")
        scaled.append(line)
    if smallest is None:
        fail("a delay arc or clock tree path without cell_rise or cell_fall values")
    return scaled, smallest


# -----------------------------------------------------------------------------
# Derated copy
# -----------------------------------------------------------------------------

def derate(args):
    factors = read_derates(args.sdc)
    lines = Path(args.written).read_text().splitlines()
    if any(line.startswith(MARK) for line in lines):
        fail(f"{args.written} is derated already")

    # The writer gives each delay arc twice, the early one marked with an
    # always-true sdf_cond and the late one unmarked
    arcs = {}
    trees = 0
    replaced = {}
    for first, last, pin in timing_groups(lines):
        group = lines[first:last + 1]
        kind = attribute(group, "timing_type") or "combinational"
        if kind in TREE_TYPES:
            replaced[first] = (last, scale_tables(group, factors[TREE_TYPES[kind]])[0])
            trees += 1
        elif kind in DELAY_TYPES:
            side = "early" if attribute(group, "sdf_cond") == "1'b1" else "late"
            scaled, smallest = scale_tables(group, factors[side])
            replaced[first] = (last, scaled)
            key = (pin, attribute(group, "related_pin"), kind, attribute(group, "timing_sense"))
            arcs.setdefault(key, {}).setdefault(side, []).append(smallest)

    unpaired = [key for key, sides in arcs.items() if [len(sides.get(side, [])) for side in ("early", "late")] != [1, 1]]
    if unpaired:
        fail(f"{len(unpaired)} delay arcs not written once early and once late, first {unpaired[0]}")
    crossed = [key for key, sides in arcs.items() if sides["early"][0] > sides["late"][0] + 1e-6]
    if crossed:
        fail(f"{len(crossed)} early arcs faster than their late twin, first {crossed[0]}")
    if trees == 0:
        fail(f"{args.written} has no clock tree path")

    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, scaled = replaced[index]
            out += scaled
            index = last + 1
            continue
        out.append(lines[index])
        index += 1
    out.insert(0, f"{MARK} {factors['early']:g} early and {factors['late']:g} late, as the constraints */")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{Path(args.out).name}: {len(arcs)} arcs derated {factors['early']:g} early and {factors['late']:g} late,"
          f" {trees} clock tree paths")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", help="view as the writer left it")
    parser.add_argument("--sdc", required=True, help="constraints that the view was written with")
    parser.add_argument("--out", required=True)
    return derate(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
