#!/usr/bin/env python3
# =============================================================================
# handoff_check.py
# Read-back of the hand-off GDS and the macro's port timing
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


# -----------------------------------------------------------------------------
# GDS cell tree
# -----------------------------------------------------------------------------

def check_gds(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.gds)
    faults = []

    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: {args.gds} has no cell {args.top}")
        return 1

    # A cell counts as empty with neither shapes nor instances, or with an
    # empty extent, which also catches a tree of empty cells
    called = [layout.cell(index) for index in top.called_cells()]
    empty = []
    for cell in [top] + called:
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if (shapes == 0 and cell.child_instances() == 0) or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        faults.append(f"{len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")

    for entry in args.macro:
        name, count = entry.split("=")
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if placed != int(count):
            faults.append(f"{name} placed {placed} times, expected {count}")

    box = top.dbbox()
    if args.size:
        width, height = args.size
        if min(box.left, box.bottom) < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
            faults.append(f"geometry {box} leaves the outline of {width} x {height} um")

    print(f"{Path(args.gds).name}: top cell {args.top}, {len(called)} cells under it, extent {box}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not faults:
        print(f"PASS: {Path(args.gds).name} has one top cell and no empty cell, and every referenced cell has geometry")
    return 1 if faults else 0


# -----------------------------------------------------------------------------
# Wrapper netlist and port budgets for the timing read-back
# -----------------------------------------------------------------------------

def netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not start:
        raise SystemExit(f"FAIL: {path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def reference_arrivals(tsv):
    found = {}
    with open(tsv) as table:
        for row in csv.reader(table, delimiter="\t"):
            if len(row) != 4:
                raise SystemExit(f"FAIL: {tsv}: unread line {row}")
            clock, pin, early, late = row
            found[clock] = (pin, float(early), float(late))
    return found


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.top)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = [f"module {args.top}_soc ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.top} u_macro ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    (out / "wrapper.v").write_text("\n".join(lines) + "\n")

    # The SoC's registers are clocked as sign-off clocks the reference
    # register of each clock: a virtual clock launches with that register's
    # early arrival for hold and its late arrival for setup, and captures
    # with the other one. The clock ports keep their driving cell, as in
    # sign-off.
    for mode in args.modes:
        for corner, name in CORNERS.items():
            if corner not in args.corners:
                continue
            applied = (Path(args.signoff_timing) / mode / name / "effective.sdc").read_text()
            arrivals = reference_arrivals(Path(args.arrivals) / f"arrivals_{mode}_{corner}.tsv")
            sdc = ["set_units -time ps -capacitance fF"]
            for clock, (pin, early, late) in sorted(arrivals.items()):
                period = float(re.search(rf"create_clock -name {clock} -period ([\d.]+)", applied).group(1)) * 1000
                sdc += [f"create_clock -name {clock} -period {period:g} [get_ports {clock}]",
                        f"set_propagated_clock [get_clocks {clock}]",
                        f"create_clock -name soc_{clock} -period {period:g}",
                        f"set_clock_latency -source -early {early:.3f} [get_clocks soc_{clock}]",
                        f"set_clock_latency -source -late {late:.3f} [get_clocks soc_{clock}]"]
                for check, value in re.findall(rf"set_clock_uncertainty -(setup|hold) ([\d.]+) {clock}\n", applied):
                    sdc.append(f"set_clock_uncertainty -{check} {float(value) * 1000:g} [get_clocks {{{clock} soc_{clock}}}]")
            # Sign-off derates the drive of each input as a wire delay. The
            # budgets take its net derates alone, because its cell derates
            # would derate the views' arcs a second time.
            derates = re.findall(r"^set_timing_derate -(early|late) ([\d.]+)( -net_delay)?$", applied, re.M)
            if sorted(side for side, _, _ in derates) != ["early", "late"]:
                raise SystemExit(f"FAIL: {mode} {name}: no early and late net derate in the applied constraints")
            sdc += [f"set_timing_derate -{side} {value} -net_delay" for side, value, _ in derates]
            for line in applied.splitlines():
                delay = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] (.*?)"
                                 r"(?:-reference_pin \[get_pins \{([^}]*)\}\] )?(\[get_ports \{[^}]*\}\])$", line)
                if delay:
                    kind, value, clock, flags, reference, port = delay.groups()
                    if reference and reference != arrivals.get(clock, ("",))[0]:
                        raise SystemExit(f"FAIL: {mode} {name}: {port} counts from {reference}, "
                                         f"whose arrivals were not measured")
                    sdc.append(f"set_{kind}_delay {float(value) * 1000:g} -clock soc_{clock} {flags.strip()} {port}")
                elif line.startswith(("set_driving_cell", "set_load", "set_case_analysis")):
                    sdc.append(re.sub(r"-input_transition_(rise|fall) [\d.]+ ", "", line))
            (out / f"budgets_{mode}_{corner}.sdc").write_text("\n".join(sdc) + "\n")
            print(f"{out}/budgets_{mode}_{corner}.sdc: {len(sdc)} lines, SoC clocks "
                  + ", ".join(f"{clock} {early:.1f} to {late:.1f} ps" for clock, (_, early, late) in sorted(arrivals.items())))
    return 0


# -----------------------------------------------------------------------------
# Port slacks from the views against sign-off's
# -----------------------------------------------------------------------------

def signoff_slacks(sta_tsv):
    worst = {}
    with open(sta_tsv) as table:
        for row in csv.reader(table, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            _, delay, check, _, slack, end, start = row[:7]
            port = end if check.startswith("output") else start
            key = (port, delay)
            worst[key] = min(worst.get(key, float("inf")), float(slack) * 1000)
    return worst


def compare(args):
    status = 0
    rows = []
    corners = {corner: name for corner, name in CORNERS.items() if corner in args.corners}
    excepted = {tuple(entry.split(":", 1)) for entry in args.exceptions}
    for mode in args.modes:
        for corner, name in corners.items():
            theirs = signoff_slacks(Path(args.signoff_timing) / mode / name / "sta.tsv")
            ours_path = Path(args.work) / f"slack_{mode}_{corner}.tsv"
            if not ours_path.exists():
                print(f"FAIL: no {ours_path}")
                return 1
            unconstrained = []
            for port, delay, slack, arc in csv.reader(open(ours_path), delimiter="\t"):
                if slack == "none":
                    unconstrained.append(f"{port} ({delay})")
                    continue
                other = None if (mode, port) in excepted else theirs.get((port, delay))
                gap = None if other is None else float(slack) - other
                rows.append((mode, name, port, delay, float(slack), other, gap, arc))
            if unconstrained:
                print(f"FAIL: {mode} {name}: {len(unconstrained)} port checks have no path in the views: "
                      + " ".join(unconstrained[:8]))
                status = 1

    out = Path(args.work) / "slack_compare.tsv"
    with open(out, "w") as table:
        table.write("mode\tcorner\tport\tcheck\tarc_ps\tview_slack_ps\tsignoff_slack_ps\tview_minus_signoff_ps\n")
        for mode, name, port, delay, ours, theirs, gap, arc in rows:
            table.write(f"{mode}\t{name}\t{port}\t{'setup' if delay == 'max' else 'hold'}\t{arc}\t{ours:.1f}\t"
                        f"{'' if theirs is None else f'{theirs:.1f}'}\t{'' if gap is None else f'{gap:+.1f}'}\n")

    compared = [row for row in rows if row[6] is not None]
    for mode in args.modes:
        for name in corners.values():
            for delay in ("max", "min"):
                found = [row for row in rows if row[:2] == (mode, name) and row[3] == delay]
                gaps = [row[6] for row in found if row[6] is not None]
                if not found or not gaps:
                    print(f"FAIL: {mode} {name} {delay}: no port to set beside sign-off")
                    status = 1
                    continue
                worst = min(found, key=lambda row: row[4])
                print(f"{mode:5s} {name} {'setup' if delay == 'max' else 'hold '}: worst view slack {worst[4]:7.1f} ps "
                      f"({worst[2]}), {len(gaps)} ports beside sign-off, view minus sign-off "
                      f"{min(gaps):+.1f} to {max(gaps):+.1f} ps")

    # Sign-off's figure of a port is that of the worst path through each
    # endpoint, so it may stand above the port's own worst, and only a view
    # that reads more slack counts as optimistic
    failing = [row for row in rows if row[4] < 0]
    optimistic = sorted((row for row in compared if row[6] > args.tolerance), key=lambda row: -row[6])
    for mode, name, port, delay, ours, theirs, gap, _ in failing[:10]:
        print(f"FAIL: {mode} {name} {port} {delay}: {ours:.1f} ps in the views, against the budgets")
    for mode, name, port, delay, ours, theirs, gap, _ in optimistic[:10]:
        print(f"FAIL: {mode} {name} {port} {delay}: views {ours:.1f} ps, sign-off {theirs:.1f} ps ({gap:+.1f} ps)")
    if optimistic:
        print(f"FAIL: {len(optimistic)} port checks read more than {args.tolerance:g} ps above sign-off")
    if failing or optimistic or not compared:
        status = 1

    samples = [row for row in rows if row[7] and row[0] == args.modes[0]]
    if samples:
        print(f"{'corner':6s} {'port':16s} {'check':5s} {'arc, ps':>8s} {'views, ps':>9s} {'sign-off, ps':>12s}")
        order = list(CORNERS.values())
        for mode, name, port, delay, ours, theirs, gap, arc in sorted(
                samples, key=lambda row: (row[2], row[3] == "min", order.index(row[1]))):
            arc = arc if arc == "none" else f"{float(arc):.1f}"
            print(f"{name:6s} {port:16s} {'setup' if delay == 'max' else 'hold':5s} {arc:>8s} {ours:9.1f} "
                  f"{'--' if theirs is None else f'{theirs:.1f}':>12s}")
    if status == 0:
        print(f"PASS: every port meets its budget through the views, and none reads more than "
              f"{args.tolerance:g} ps above sign-off's slack ({out})")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--macro", action="append", default=[], metavar="NAME=COUNT")
    gds.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--signoff-timing", required=True, help="sign-off's timing folder, one folder a mode")
    wrapper.add_argument("--arrivals", required=True, help="folder of the reference registers' arrivals")
    wrapper.add_argument("--modes", nargs="+", required=True)
    wrapper.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    wrapper.add_argument("--out", required=True)

    slacks = commands.add_parser("compare")
    slacks.add_argument("--work", required=True)
    slacks.add_argument("--signoff-timing", required=True, help="sign-off's timing folder, one folder a mode")
    slacks.add_argument("--modes", nargs="+", required=True)
    slacks.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    slacks.add_argument("--tolerance", type=float, default=1.0)
    slacks.add_argument("--except", dest="exceptions", nargs="*", default=[], metavar="MODE:PORT",
                        help="ports timed by an exception that the views drop")

    args = parser.parse_args()
    return {"gds": check_gds, "wrapper": write_wrapper, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
