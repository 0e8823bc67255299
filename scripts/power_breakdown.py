#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Power of one level by function, threshold and drive
# =============================================================================

# The figures are sign-off's own per-instance table (power/instances.tsv), so
# every row is a sum of its instances and the rows of a table add up to the
# level. Only the flip-flops' internal power is split further. Sign-off's power
# run is repeated on its own inputs (libraries that power.tcl names, final.odb,
# TT.spef, ports.sdc, activity.tcl), once as it ran and once with the toggle
# rate of every flip-flop's D, SI, SE, Q and QN pins set to zero, their duty
# kept. The second run's internal power is what the clock pin alone draws. It
# is the clock share, and the flip-flop's table power less it is the data
# share. The repeated full run must match the table within 0.1%.
#
# Combinational cells are attributed to the unit whose registers' D pins they
# reach, counted in distinct registers over the whole fan-out cone up to the
# next registers. A tie goes to the unit listed first. A cell whose cone holds
# no D pin is taken by the ports, except at the top where it reaches tile pins:
# a buffer or inverter fed from tile outputs alone is a shuffle repeater, and
# any other such cell goes by the registers in its fan-in cone in the same way.

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.001

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}
DRIVE = re.compile(r"x(p?\d+(?:p\d+)?)f?_ASAP7")


class Refused(Exception):
    pass


# -----------------------------------------------------------------------------
# Units of each level
# -----------------------------------------------------------------------------

# The run whose activity each level's power comes from
RUN_NAMES = {"psd_tile": "tile bench run test=basic", "psd_top": "workload"}


def tile_unit(name):
    if name.startswith("u_window."):
        return "window"
    if name.startswith("u_farrow."):
        return "farrow"
    if name.startswith("u_gain."):
        return "gain"
    if name.startswith("u_branch."):
        return "loop" if re.search(r"\.(timing_late|timing_early|gain_product\d)\[", name) else "branch"
    if name.startswith("u_acs."):
        if re.match(r"u_acs\.(slot_timing|slot_gain_error)\[", name):
            return "loop"
        bit = re.match(r"u_acs\.survivor\[(\d+)\]", name)
        if bit and 10 <= int(bit.group(1)) <= 43:
            return "loop"
        return "acs"
    if name.startswith("spare_"):
        return "spares"
    return None


def top_unit(name):
    if name.startswith("u_equalizer."):
        return "equalizer"
    if name.startswith("u_target."):
        return "target"
    if name.startswith(("g_column[", "u_output.")):
        return "pick"
    if name.startswith(("u_control.", "u_apb.", "u_reset_sync.")):
        return "control"
    if name.startswith("spare_"):
        return "spares"
    return None


# The survivor's phase, frequency and gain fields (bits 10 to 43) are the
# loop state, which the error registers update
LEVELS = {
    "psd_tile": (tile_unit, [
        ("window", "Window (u_window)"),
        ("farrow", "Farrow interpolator (u_farrow)"),
        ("gain", "Gain (u_gain)"),
        ("branch", "Branch metrics (u_branch)"),
        ("acs", "ACS (u_acs)"),
        ("loop", "Loop errors and state"),
        ("spares", "Spare gates (spare_*)"),
        ("ports", "Ports and repair"),
    ]),
    "psd_top": (top_unit, [
        ("equalizer", "Equalizer (u_equalizer)"),
        ("target", "Target expansion (u_target)"),
        ("shuffle", "Shuffle repeaters"),
        ("pick", "Pick and output"),
        ("control", "Control and APB"),
        ("spares", "Spare gates (spare_*)"),
        ("ports", "Ports and repair"),
    ]),
}


# -----------------------------------------------------------------------------
# Sign-off's files
# -----------------------------------------------------------------------------

def need(path):
    if not path.is_file():
        raise Refused(f"missing file {path}")
    return path


def read_table(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise Refused(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Refused(f"{path}:{number}: unparsed line: {line[:80]}") from None
        if fields[0] in table:
            raise Refused(f"{path}:{number}: instance {fields[0]} listed twice")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-18:
            raise Refused(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        table[fields[0]] = (fields[1], values)
    if not table:
        raise Refused(f"{path}: no instance")
    return table


def tcl_value(text, variable, path):
    match = re.search(rf'^set ::so::{variable} (.*)$', text, re.M)
    if not match:
        raise Refused(f"{path}: no ::so::{variable}")
    return re.findall(r'"([^"]*)"', match.group(1))


def signoff_inputs(folder):
    """Libraries that power.tcl reads, with its own files moved to FOLDER."""
    path = need(folder / "power" / "power.tcl")
    text = path.read_text()
    here = tcl_value(text, "here", path)
    if len(here) != 1:
        raise Refused(f"{path}: ::so::here is not one folder")
    original = Path(here[0]).parent
    libs = []
    for lib in tcl_value(text, "libs", path):
        lib = Path(lib)
        if lib.is_relative_to(original):
            lib = folder / lib.relative_to(original)
        libs.append(need(lib))
    if not libs:
        raise Refused(f"{path}: no library")

    # The session reads the same files as power.tcl, from FOLDER
    files = {}
    for variable, relative in (("odb", "layout/final.odb"), ("spef", "parasitics/TT.spef"),
                               ("annotate", "activity/activity.tcl")):
        named = tcl_value(text, variable, path)
        if named != [str(original / relative)]:
            raise Refused(f"{path}: ::so::{variable} is {named}, not {original / relative}")
        files[variable] = need(folder / relative)
    files["ports"] = need(folder / "power" / "ports.sdc")
    if "source ports.sdc" not in text or "source $::so::annotate" not in text:
        raise Refused(f"{path}: the session no longer sources ports.sdc and the activity")
    return libs, files


def clock_ports(folder):
    path = need(folder / "power" / "mode.sdc")
    ports = re.findall(r"^create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", path.read_text(), re.M)
    if not ports:
        raise Refused(f"{path}: no clock on a port")
    return set(ports)


# -----------------------------------------------------------------------------
# Liberty pins
# -----------------------------------------------------------------------------

class LibCell:
    def __init__(self):
        self.directions = {}
        self.clock_pins = set()
        self.flop = False
        self.gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


LIB_GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|pg_pin)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            for line in stream:
                group = LIB_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, LibCell())
                    elif kind == "ff" and cell:
                        cell.flop = True
                    stack.append((kind, name))
                    depth_change = line.count("{") - line.count("}") - 1
                else:
                    depth_change = line.count("{") - line.count("}")
                    if cell and "clock_gating_integrated_cell" in line:
                        cell.gate = True
                    direction = LIB_DIRECTION.match(line)
                    if direction and cell and stack and stack[-1][0] in ("pin", "bus"):
                        cell.directions[stack[-1][1]] = direction.group(1)
                        if len(stack) > 1 and stack[-2][0] == "bus":
                            cell.directions.setdefault(stack[-2][1], direction.group(1))
                    if cell and stack and stack[-1][0] == "pin" and re.match(r"^\s*(clock|clock_gate_clock_pin)\s*:\s*true", line):
                        cell.clock_pins.add(stack[-1][1])
                for _ in range(max(depth_change, 0)):
                    stack.append(("", ""))
                for _ in range(max(-depth_change, 0)):
                    if stack:
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


# -----------------------------------------------------------------------------
# Final netlist
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<punct>[().,;{}:])
""", re.S | re.X)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Refused(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            elif kind == "select":
                value = re.sub(r"\s", "", value)
            yield kind, value, line
        line += match.group(0).count("\n")
        position = match.end()


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.connections = {}


def read_netlist(path):
    netlist = Netlist()
    statement = []
    for token in tokens(need(path).read_text(), path):
        if token[:2] == ("name", "endmodule") and not statement:
            continue
        if token[:2] == ("punct", ";"):
            netlist_statement(netlist, statement, path)
            statement = []
        else:
            statement.append(token)
    if statement:
        raise Refused(f"{path}:{statement[0][2]}: statement without an end")
    if not netlist.module or not netlist.instances:
        raise Refused(f"{path}: no module with instances")
    return netlist


def netlist_statement(netlist, statement, path):
    line = statement[0][2] if statement else "?"
    kinds = [kind for kind, _, _ in statement]
    values = [value for _, value, _ in statement]
    where = f"{path}:{line}"
    if not statement:
        raise Refused(f"{where}: empty statement")
    head = values[0]
    if head == "module":
        if netlist.module:
            raise Refused(f"{where}: a second module; the netlist must be flat")
        netlist.module = values[1]
        return
    if head in ("input", "output", "inout", "wire"):
        position = 1
        width = None
        if kinds[position] == "select":
            high, low = (int(bound) for bound in values[position][1:-1].split(":"))
            width = range(min(high, low), max(high, low) + 1)
            position += 1
        for index in range(position, len(values)):
            if kinds[index] == "name":
                if head != "wire":
                    bits = [f"{values[index]}[{bit}]" for bit in width] if width else [values[index]]
                    for bit in bits:
                        netlist.ports[bit] = head
                if width:
                    netlist.buses[values[index]] = width
            elif values[index] != ",":
                raise Refused(f"{where}: unparsed declaration")
        return

    # Cell instance: CELL NAME ( .PIN ( NETS ) , ... )
    if len(values) < 4 or kinds[0] != "name" or kinds[1] != "name" or values[2] != "(" or values[-1] != ")":
        raise Refused(f"{where}: unparsed statement starting {' '.join(values[:4])}")
    cell, name = values[0], values[1]
    if name in netlist.instances:
        raise Refused(f"{where}: instance {name} declared twice")
    netlist.instances[name] = cell
    pins = []
    index = 3
    while index < len(values) - 1:
        if values[index] == ",":
            index += 1
            continue
        if values[index] != "." or kinds[index + 1] != "name" or values[index + 2] != "(":
            raise Refused(f"{where}: unparsed connection of {name}")
        pin = values[index + 1]
        index += 3
        depth = 1
        nets = []
        while depth:
            if index >= len(values) - 1:
                raise Refused(f"{where}: unclosed connection {name}/{pin}")
            kind, value = kinds[index], values[index]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif kind == "name":
                if index + 1 < len(values) and kinds[index + 1] == "select":
                    nets.append(value + values[index + 1])
                    index += 1
                elif value in netlist.buses:
                    nets.extend(f"{value}[{bit}]" for bit in reversed(netlist.buses[value]))
                else:
                    nets.append(value)
            elif kind == "number" or value in "{},":
                pass
            else:
                raise Refused(f"{where}: unparsed net in {name}/{pin}")
            index += 1
        pins.extend((pin, net) for net in nets)
    netlist.connections[name] = pins


# -----------------------------------------------------------------------------
# Connectivity and cones
# -----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            (self.drivers if direction == "input" else self.loads)[port].append((None, port))
        for name, pins in netlist.connections.items():
            cell = netlist.instances[name]
            if not pins:
                continue
            if cell not in cells:
                raise Refused(f"cell {cell} of {name} is in no library that power.tcl reads")
            lib = cells[cell]
            for pin, net in pins:
                direction = lib.directions.get(pin)
                if direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise Refused(f"pin {pin} of {name} ({cell}) has no direction in its library")

    def kind(self, name):
        cell = self.netlist.instances[name]
        lib = self.cells.get(cell)
        if PHYSICAL.match(cell) or lib is None:
            return "physical"
        if lib.gate:
            return "gate"
        if lib.flop:
            return "flop"
        if cell in LEVELS:
            return "macro"
        if lib.directions and all(direction != "output" for direction in lib.directions.values()):
            return "physical"
        return "logic"

    def output_nets(self, name):
        lib = self.cells[self.netlist.instances[name]]
        return [net for pin, net in self.netlist.connections[name] if lib.directions.get(pin) == "output"]

    def input_nets(self, name):
        lib = self.cells[self.netlist.instances[name]]
        return [net for pin, net in self.netlist.connections[name] if lib.directions.get(pin) == "input"]


def clock_tree(graph, clocks):
    """Buffers and inverters between the clock ports and the clock pins."""
    tree = set()
    nets = list(clocks)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin in graph.loads[net]:
            if name is None:
                continue
            kind = graph.kind(name)
            lib = graph.cells[graph.netlist.instances[name]]
            if kind == "gate" and pin in lib.clock_pins:
                pass
            elif kind == "logic" and len(lib.inputs) == 1 and len(lib.outputs) == 1:
                tree.add(name)
            else:
                continue
            for output in graph.output_nets(name):
                if output not in seen:
                    seen.add(output)
                    nets.append(output)
    return tree


def cones(graph, logic, registers):
    """Fan-out and fan-in cones of every logic cell, as register bit masks and flags."""
    successors = {name: set() for name in logic}
    fanout = {name: [0, set()] for name in logic}
    fanin = {name: [0, set()] for name in logic}
    for name in logic:
        for net in graph.output_nets(name):
            for load, pin in graph.loads[net]:
                if load is None:
                    fanout[name][1].add("port")
                elif load in logic:
                    successors[name].add(load)
                elif load in registers and pin == "D":
                    fanout[name][0] |= 1 << registers[load]
                elif graph.kind(load) == "macro":
                    fanout[name][1].add("macro")
        for net in graph.input_nets(name):
            for driver, _ in graph.drivers[net]:
                if driver is None:
                    fanin[name][1].add("port")
                elif driver in registers:
                    fanin[name][0] |= 1 << registers[driver]
                elif graph.kind(driver) == "macro":
                    fanin[name][1].add("macro")

    # Topological order
    predecessors = Counter()
    for name in logic:
        for successor in successors[name]:
            predecessors[successor] += 1
    order = [name for name in logic if not predecessors[name]]
    for name in order:
        for successor in successors[name]:
            predecessors[successor] -= 1
            if not predecessors[successor]:
                order.append(successor)
    if len(order) != len(logic):
        raise Refused(f"{len(logic) - len(order)} logic cells lie on combinational loops")

    for name in reversed(order):
        for successor in successors[name]:
            fanout[name][0] |= fanout[successor][0]
            fanout[name][1] |= fanout[successor][1]
    for name in order:
        for successor in successors[name]:
            fanin[successor][0] |= fanin[name][0]
            fanin[successor][1] |= fanin[name][1]
    return fanout, fanin


def majority(mask, unit_masks, order):
    counts = [(mask & unit_masks.get(unit, 0)).bit_count() for unit in order]
    best = max(counts)
    if not best:
        return None, False
    return order[counts.index(best)], counts.count(best) > 1


# -----------------------------------------------------------------------------
# Clock split
# -----------------------------------------------------------------------------

def clock_split(folder, level, libs, files, work, threads, sta):
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"power_{level}_split.tsv"
    log = work / f"power_{level}_split.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, BREAKDOWN_LIBS=" ".join(str(lib) for lib in libs),
                       BREAKDOWN_DB=str(files["odb"]), BREAKDOWN_SPEF=str(files["spef"]),
                       BREAKDOWN_PORTS=str(files["ports"]), BREAKDOWN_ACTIVITY=str(files["annotate"]),
                       BREAKDOWN_OUT=str(out))
    script = Path(__file__).with_suffix(".tcl")
    command = [sta, "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode or not out.is_file():
        raise Refused(f"the clock split run failed, see {log}")
    split = {}
    lines = out.read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            split[fields[0]] = ([float(value) for value in fields[2:6]],
                                float(fields[6]) if fields[6] else None)
        except (ValueError, IndexError):
            raise Refused(f"{out}:{number}: unparsed line") from None
    return split


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

class Row:
    def __init__(self, label):
        self.label = label
        self.cells = 0
        self.power = [0.0, 0.0, 0.0]

    def add(self, internal, switching, leakage, cells=1):
        self.cells += cells
        self.power[0] += internal
        self.power[1] += switching
        self.power[2] += leakage

    @property
    def total(self):
        return sum(self.power)


def check_sums(title, rows, level_power):
    for column, name in enumerate(("internal", "switching", "leakage")):
        summed = sum(row.power[column] for row in rows)
        if abs(summed - level_power[column]) > SUM_TOLERANCE * sum(level_power):
            raise Refused(f"{title}: {name} rows add up to {summed * 1e3:.4f} mW, "
                          f"the level to {level_power[column] * 1e3:.4f} mW")
    summed = sum(row.total for row in rows)
    if abs(summed - sum(level_power)) > SUM_TOLERANCE * sum(level_power):
        raise Refused(f"{title}: rows add up to {summed * 1e3:.4f} mW, the level to {sum(level_power) * 1e3:.4f} mW")


def rst_table(caption, first, rows, level_total, cells_total):
    header = [first, "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]
    body = []
    for row in rows:
        cells = "--" if row.cells is None else f"{row.cells:,}"
        body.append([row.label, cells, f"{row.power[0] * 1e3:.3f}", f"{row.power[1] * 1e3:.3f}",
                     f"{row.power[2] * 1e3:.4f}", f"{row.total * 1e3:.3f}", f"{100 * row.total / level_total:.1f}%"])
    totals = [sum(row.power[column] for row in rows) for column in range(3)]
    body.append(["Level", f"{cells_total:,}", f"{totals[0] * 1e3:.3f}", f"{totals[1] * 1e3:.3f}",
                 f"{totals[2] * 1e3:.4f}", f"{sum(totals) * 1e3:.3f}", "100.0%"])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                         for column, value in enumerate(line)).rstrip()

    lines = [f".. table:: {caption}", "", "   " + rule, "   " + format_line(header), "   " + rule]
    lines += ["   " + format_line(line) for line in body[:-1]]
    lines += ["   " + rule.replace("=", "-"), "   " + format_line(body[-1]), "   " + rule, ""]
    return "\n".join(lines)


def drive_key(label):
    value = label[1:].replace("p", ".") if label.startswith("x") else ""
    try:
        return (0, float("0" + value if value.startswith(".") else value))
    except ValueError:
        return (1, 0.0)


# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------

def breakdown(folder, work, threads, sta):
    table = read_table(folder / "power" / "instances.tsv")
    libs, files = signoff_inputs(folder)
    netlist = read_netlist(folder / "layout" / "final.v")
    level = netlist.module
    if level not in LEVELS:
        raise Refused(f"module {level} is neither level")
    unit_of, units = LEVELS[level]
    order = [key for key, _ in units]

    # Table against netlist
    # The netlist leaves out cells without signal pins, which draw no power
    lacking = [name for name, (cell, values) in table.items()
               if name not in netlist.instances and not (PHYSICAL.match(cell) and not any(values))]
    if lacking:
        raise Refused(f"{len(lacking)} instances of the power table are not in the netlist, first {lacking[0]}")
    unlisted = [name for name in netlist.instances if name not in table]
    if unlisted:
        raise Refused(f"{len(unlisted)} instances of the netlist are not in the power table, first {unlisted[0]}")
    for name, (cell, _) in table.items():
        if netlist.instances.get(name, cell) != cell:
            raise Refused(f"{name} is {cell} in the power table and {netlist.instances[name]} in the netlist")

    cells = read_liberty(libs)
    graph = Graph(netlist, cells)
    tree = clock_tree(graph, clock_ports(folder))

    # Kinds and units by name
    kinds = {name: graph.kind(name) if name in netlist.instances else "physical" for name in table}
    flops = {name for name, kind in kinds.items() if kind == "flop"}
    spare_flops = {name for name in flops if name.startswith("spare_")}
    registers = {name: index for index, name in enumerate(sorted(flops - spare_flops))}
    unit_masks = defaultdict(int)
    register_unit = {}
    for name, index in registers.items():
        register_unit[name] = unit_of(name) or "ports"
        unit_masks[register_unit[name]] |= 1 << index

    unit = {}
    logic = {name for name, kind in kinds.items() if kind == "logic" and name not in tree}
    repair = {}
    for name in logic:
        if re.match(r"(input|output)\d+$", name):
            unit[name], repair[name] = "ports", "port buffers"
        elif re.match(r"hold\d+$", name):
            unit[name], repair[name] = "ports", "hold buffers"
        elif unit_of(name):
            unit[name] = unit_of(name)

    # Flat logic by its cones
    fanout, fanin = cones(graph, logic, registers)
    ties = 0
    port_sources = {}
    traced = len(logic - set(unit))
    for name in sorted(logic - set(unit)):
        lib = cells[netlist.instances[name]]
        forward, forward_flags = fanout[name]
        backward, backward_flags = fanin[name]
        chosen, tie = majority(forward, unit_masks, order)
        if level == "psd_top" and "macro" in forward_flags and len(lib.inputs) == 1 \
                and not backward and backward_flags == {"macro"}:
            chosen, tie = "shuffle", False
        elif chosen is None and "macro" in forward_flags:
            chosen, tie = majority(backward, unit_masks, order)
        ties += tie
        unit[name] = chosen or "ports"
        if chosen is None and forward_flags == {"port"}:
            repair[name] = "logic to output ports only"
            port_sources[name] = majority(backward, unit_masks, order)[0] or "ports"
        elif chosen is None:
            repair[name] = "other logic"

    # Clock split
    split = clock_split(folder, level, libs, files, work, threads, sta)
    missing = [name for name in table if name not in split]
    if missing:
        raise Refused(f"{len(missing)} instances have no power in the split run, first {missing[0]}")
    level_power = [sum(values[column] for _, values in table.values()) for column in range(3)]
    repeated = sum(split[name][0][3] for name in table)
    if abs(repeated - sum(level_power)) > SUM_TOLERANCE * sum(level_power):
        raise Refused(f"the repeated power run gives {repeated * 1e3:.4f} mW, the table {sum(level_power) * 1e3:.4f} mW")
    for name in flops:
        clock_internal = split[name][1]
        if clock_internal is None:
            raise Refused(f"flip-flop {name} has no clock share in the split run")
        if clock_internal > split[name][0][0] * (1 + 1e-6) + 1e-15:
            raise Refused(f"flip-flop {name} draws more internal power with its data pins still")

    # By function
    labels = dict(units)
    function = {key: Row(f"{labels[key]}, registers") for key in order}
    logic_rows = {key: Row(f"{labels[key]}, logic") for key in order}
    repair_rows = {key: Row(f"{labels['ports']}, {key}")
                   for key in ("port buffers", "hold buffers", "logic to output ports only", "other logic")}
    port_logic = {key: Row(labels[key]) for key in order}
    clock_rows = {
        "tree": Row("Clock tree buffers and inverters"),
        "gates": Row("Clock gates (ICG*)"),
        "pins": Row("Register clock pins"),
        "spares": Row("Spare flip-flops on the tree"),
    }
    fill = Row("Fill, taps and end caps")
    macros = Row("Tiles (own table)")
    for name, (cell, (internal, switching, leakage, _)) in table.items():
        kind = kinds[name]
        if name in tree:
            clock_rows["tree"].add(internal, switching, leakage)
        elif kind == "gate":
            clock_rows["gates"].add(internal, switching, leakage)
        elif name in spare_flops:
            clock_rows["spares"].add(internal, switching, leakage)
        elif kind == "flop":
            # Scaled to the table's own figure, which the rows carry
            clock_internal = split[name][1] * internal / split[name][0][0] if split[name][0][0] else 0.0
            clock_rows["pins"].add(clock_internal, 0.0, 0.0, cells=0)
            function[register_unit[name]].add(internal - clock_internal, switching, leakage)
        elif kind == "macro":
            macros.add(internal, switching, leakage)
        elif kind == "physical":
            fill.add(internal, switching, leakage)
        elif name in repair:
            repair_rows[repair[name]].add(internal, switching, leakage)
            if name in port_sources:
                port_logic[port_sources[name]].add(internal, switching, leakage)
        else:
            logic_rows[unit[name]].add(internal, switching, leakage)
    clock_rows["pins"].cells = None
    rows = list(clock_rows.values())
    for key in order:
        rows += [row for row in (function[key], logic_rows[key]) if row.cells]
    rows += [row for row in repair_rows.values() if row.cells]
    rows += [row for row in (macros, fill) if row.cells]

    # By threshold and drive
    flavors, drives = {}, {}
    for name, (cell, (internal, switching, leakage, _)) in table.items():
        if kinds[name] in ("physical", "macro"):
            flavor = drive = fill.label if kinds[name] == "physical" else macros.label
        else:
            match = FLAVOR.search(cell)
            flavor = FLAVOR_NAMES[match.group(1)] if match else "other"
            match = DRIVE.search(cell)
            drive = f"x{match.group(1)}" if match else "other"
        for groups, key in ((flavors, flavor), (drives, drive)):
            groups.setdefault(key, Row(key)).add(internal, switching, leakage)
    last = [macros.label, fill.label]
    flavor_rows = [flavors[key] for key in list(FLAVOR_NAMES.values()) + ["other"] + last if key in flavors]
    drive_rows = [drives[key] for key in sorted(set(drives) - set(last), key=drive_key)]
    drive_rows += [drives[key] for key in last if key in drives]

    check_sums("by function", rows, level_power)
    check_sums("by threshold", flavor_rows, level_power)
    check_sums("by drive", drive_rows, level_power)
    sources = [row for row in port_logic.values() if row.cells]
    return level, level_power, len(table), rows, flavor_rows, drive_rows, ties, traced, sources


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of one level on its sign-off run's activity at TT")
    parser.add_argument("folder", type=Path, help="sign-off folder of the level")
    parser.add_argument("--out", type=Path, required=True, help="folder of the table and the split run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="openroad", help="timer that repeats the power run")
    args = parser.parse_args()

    try:
        if not args.folder.is_dir():
            raise Refused(f"missing folder {args.folder}")
        level, level_power, count, rows, flavor_rows, drive_rows, ties, traced, sources = breakdown(
            args.folder.resolve(), args.out, args.threads, args.sta)
    except Refused as error:
        print(f"FAIL: power breakdown of {args.folder}: {error}")
        return 1

    total = sum(level_power)
    text = [
        rst_table(f"Power of {level} by function, {RUN_NAMES.get(level, 'workload')} at TT", "Group", rows, total, count),
        rst_table(f"Power of {level} by threshold voltage", "Threshold", flavor_rows, total, count),
        rst_table(f"Power of {level} by drive strength", "Drive", drive_rows, total, count),
    ]
    args.out.mkdir(parents=True, exist_ok=True)
    path = args.out / f"power_{level}.rst"
    path.write_text("\n".join(text))
    print("\n".join(text))
    print(f"{traced} flat cells traced through their cones, {ties} ties to the unit listed first")
    if sources:
        print("Logic to output ports only, by the unit of the registers that feed it:")
        for row in sources:
            print(f"  {row.label:<36} {row.cells:>6,} cells  {row.total * 1e3:7.3f} mW")
    print(f"PASS: power breakdown of {level}, {total * 1e3:.3f} mW in {count:,} instances, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
