#!/usr/bin/env python3
# =============================================================================
# metal_changes.py
# Change list check of a metal-only ECO
# =============================================================================
"""Reads a change list against the routed netlist it changes and refuses any
row that a metal-only revision cannot carry. Prints the connections after the
change of every net that the list touches, and exits 1 on the first refusal."""

import argparse
import fnmatch
import re
import sys

CELL_KEYWORDS = {"location", "place", "move", "size", "master", "orient", "swap", "add", "remove"}
SUPPLY_USES = {"POWER", "GROUND"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions and uses of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macros[macro][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macros[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def plain(name):
    """Netlist and database names reduced to one form, with escapes dropped."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Cells with their pins' nets, and the top ports with their directions."""
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output|inout)\s+(.*?);", text, re.M):
        body = re.sub(r"\[\d+:\d+\]", "", body)
        for name in body.split(","):
            ports[plain(name)] = direction
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin] = plain(net) if net else None
        cells[plain(name)] = {"master": master, "pins": pins}
    return cells, ports


def port_direction(ports, net):
    """Direction of the top port that a net is, bus bits included."""
    return ports.get(net, ports.get(re.sub(r"\[\d+\]$", "", net)))


# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------

def read_changes(path):
    rows = []
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            fields = line.split("#", 1)[0].split()
            if fields:
                rows.append((f"{path}:{number}", fields))
    if not rows:
        fail(f"{path}: no change")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check a metal-only change list.")
    parser.add_argument("changes")
    parser.add_argument("--netlist", required=True, help="routed netlist of the base layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--cells", nargs="+", required=True, help="patterns of the spare and revision cells")
    parser.add_argument("--spares", default="spare_*", help="pattern of the spare cells")
    arguments = parser.parse_args()

    macros = read_lef_pins(arguments.lef)
    cells, ports = read_netlist(arguments.netlist)
    rows = read_changes(arguments.changes)

    def allowed(name):
        return any(fnmatch.fnmatchcase(name, plain(pattern)) for pattern in arguments.cells)

    def direction(cell, pin):
        master = cells[cell]["master"]
        if master not in macros:
            fail(f"{cell}: no LEF macro {master}")
        if pin not in macros[master]:
            return None
        return macros[master][pin]

    existing_nets = set(ports)
    for cell in cells.values():
        existing_nets.update(net for net in cell["pins"].values() if net)

    # Rows, in order
    new_nets = set()
    named_pins = set()
    touched = set()
    for where, fields in rows:
        if len(fields) >= 2 and fields[1].lower() in CELL_KEYWORDS:
            fail(f"{where}: a metal-only change does not place, move or size a cell ({' '.join(fields)})")
        if len(fields) != 3:
            fail(f"{where}: expected INSTANCE PIN NET, +NET for a new net, or - to leave the pin open")
        name, pin, target = plain(fields[0]), fields[1], fields[2]
        if name not in cells:
            fail(f"{where}: no instance {fields[0]} in the netlist")
        info = direction(name, pin)
        if info is None:
            fail(f"{where}: {fields[0]} ({cells[name]['master']}) has no pin {pin}")
        if info["use"] in SUPPLY_USES:
            fail(f"{where}: {fields[0]}/{pin} is a supply pin")
        output = info["direction"] != "INPUT"
        if output and not allowed(name):
            fail(f"{where}: {fields[0]} is neither a spare nor a revision cell, so it cannot drive a new or changed net")
        if (name, pin) in named_pins:
            fail(f"{where}: {fields[0]}/{pin} is named twice")
        named_pins.add((name, pin))

        old = cells[name]["pins"].get(pin)
        if old:
            touched.add(old)
        if target == "-":
            if not allowed(name):
                fail(f"{where}: {fields[0]}/{pin} would be left open, and only spare and revision pins may be")
            if not old:
                fail(f"{where}: {fields[0]}/{pin} is open already")
            cells[name]["pins"][pin] = None
            continue
        if target.startswith("+"):
            net = plain(target[1:])
            if not output:
                fail(f"{where}: a new net starts at a spare or revision cell's output, not at input {fields[0]}/{pin}")
            if net in existing_nets or net in new_nets:
                fail(f"{where}: net {net} exists already")
            new_nets.add(net)
        else:
            net = plain(target)
            if net not in existing_nets and net not in new_nets:
                fail(f"{where}: no net {target}")
            if re.fullmatch(r"VDD|VSS|vdd|vss", net):
                fail(f"{where}: {target} is a supply net")
        cells[name]["pins"][pin] = net
        touched.add(net)

    # Nets after the change
    members = {net: [] for net in touched}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if net in members:
                members[net].append((name, pin))
    for net in sorted(touched):
        drivers = [f"{name}/{pin}" for name, pin in members[net] if direction(name, pin)["direction"] != "INPUT"]
        loads = [f"{name}/{pin}" for name, pin in members[net] if direction(name, pin)["direction"] == "INPUT"]
        if port_direction(ports, net) == "input":
            drivers.append(f"port {net}")
        if port_direction(ports, net) == "output":
            loads.append(f"port {net}")
        if len(drivers) > 1:
            fail(f"net {net} would have {len(drivers)} drivers: {', '.join(drivers)}")
        if loads and not drivers:
            fail(f"net {net} would have {len(loads)} loads and no driver: {', '.join(loads)}")
        print(f"metal_changes: {net}: {drivers[0] if drivers else 'no driver'} -> {len(loads)} loads"
              + (f" ({', '.join(loads)})" if len(loads) <= 6 else ""))

    # A used spare cell has every input named by a row, so that none is left
    # on its cluster's tie net by an oversight
    used = 0
    for name, cell in sorted(cells.items()):
        if not fnmatch.fnmatchcase(name, arguments.spares):
            continue
        outputs = [pin for pin in cell["pins"] if direction(name, pin)["direction"] != "INPUT"]
        if len(outputs) == len(cell["pins"]):
            continue
        if not any(cell["pins"][pin] for pin in outputs):
            continue
        used += 1
        for pin, net in cell["pins"].items():
            info = direction(name, pin)
            if info["direction"] != "INPUT" or info["use"] == "CLOCK" or pin == "CLK":
                continue
            if (name, pin) not in named_pins and net and re.fullmatch(r"spare_.+_(low|high)", net):
                fail(f"{name}/{pin} of a used spare cell is left on its tie net {net}; name it in a row")
    print(f"metal_changes: {len(rows)} rows, {len(new_nets)} new nets, {len(touched)} nets changed, {used} spare cells used")


if __name__ == "__main__":
    main()
