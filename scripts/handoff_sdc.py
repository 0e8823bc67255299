#!/usr/bin/env python3
# =============================================================================
# handoff_sdc.py
# Hand-off constraints that stand alone, and their checks
# =============================================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter
from pathlib import Path

EXCEPTIONS = ("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay")
SPARE_STOP = re.compile(r"set_sense -type clock -stop_propagation \[get_pins \{spare_\w+/CLK\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
MODES = {"func": "function mode", "shift": "scan shift mode"}


# -----------------------------------------------------------------------------
# Statements of an SDC file
# -----------------------------------------------------------------------------

def statements(text):
    """(line number, statement) for each command, continuation lines joined"""
    found = []
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        found.append((start, " ".join((pending + line).split())))
        pending = ""
    if pending:
        found.append((start, " ".join(pending.split())))
    return found


def names(segment):
    return frozenset(name for group in re.findall(r"get_\w+ \{([^}]*)\}", segment) for name in group.split())


def exception_key(statement):
    words = statement.split()
    flags = frozenset(word for word in words if word in ("-setup", "-hold"))
    parts = re.split(r" (-from|-to|-through) ", statement)
    ends = {"-from": frozenset(), "-to": frozenset()}
    for option, segment in zip(parts[1::2], parts[2::2]):
        if option in ends:
            ends[option] = names(segment)
    return (words[0], flags, ends["-from"], ends["-to"])


# -----------------------------------------------------------------------------
# Reasons of the exceptions in the committed constraints
# -----------------------------------------------------------------------------

def reason_above(lines, index):
    """The comment block above line index, over any code lines between"""
    position = index - 1
    while position >= 0 and lines[position].strip() and not lines[position].lstrip().startswith("#"):
        position -= 1
    block = []
    while position >= 0 and lines[position].lstrip().startswith("#"):
        text = lines[position].strip()
        if re.match(r"#\s*[-=#]{10,}", text):
            break
        block.insert(0, text)
        position -= 1
    return block


def source_exceptions(path, commands=EXCEPTIONS):
    lines = Path(path).read_text().splitlines()
    found = []
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in commands:
            found.append((index + 1, words[0], reason_above(lines, index)))
    return found


# -----------------------------------------------------------------------------
# Delivered constraints from the written ones
# -----------------------------------------------------------------------------

def assemble(args):
    source = source_exceptions(args.source)
    with open(args.exceptions) as table:
        applied = [row for row in csv.reader(table, delimiter="\t")]

    faults = []
    if [command for _, command, _ in source] != [row[0] for row in applied]:
        faults.append(f"{args.source} states {len(source)} exceptions, the session applied {len(applied)}")
    reasons = {}
    for (line, command, reason), row in zip(source, applied):
        if not reason:
            faults.append(f"{Path(args.source).name} line {line}: {command} has no reason above it")
        key = (row[0], frozenset(row[1].split()), frozenset(row[2].split()), frozenset(row[3].split()))
        reasons[key] = reason

    # Case analysis keeps its reason too, as sign-off asks of every exception
    cases = []
    for line, command, reason in source_exceptions(args.source, ("set_case_analysis",)):
        if not reason:
            faults.append(f"{Path(args.source).name} line {line}: {command} has no reason above it")
        cases += [text for text in reason if text not in cases]

    # The writer names the slow corner's library on every driving cell, which
    # would hold the drivers at SS in a session of another corner, so the
    # name is taken out as the committed constraints have it
    text = Path(args.written).read_text()
    body = text[text.index("current_design"):]
    body = re.sub(r"(set_driving_cell) -library \S+", r"\1", body)

    out = []
    written = 0
    stops = 0
    matched = set()
    lines = body.splitlines()
    starts = {number: statement for number, statement in statements(body)}
    for number, line in enumerate(lines, 1):
        statement = starts.get(number)
        if statement and statement.startswith("set_sense"):
            # The session stopped the clock at the spare flip-flops to keep
            # them out of the reference choice, which the SoC must not inherit
            if not SPARE_STOP.fullmatch(statement):
                faults.append(f"written clock sense that the session did not set: {statement[:120]}")
            stops += 1
            continue
        if statement and statement.split()[0] in EXCEPTIONS:
            written += 1
            key = exception_key(statement)
            if key not in reasons:
                faults.append(f"written exception without a stated one: {statement[:120]}")
            else:
                matched.add(key)
                out += reasons[key]
        elif statement and statement.startswith("set_case_analysis"):
            out += cases
        out.append(line)
    for key in reasons.keys() - matched:
        faults.append(f"{key[0]} {' '.join(sorted(key[1]))} from {len(key[2])} to {len(key[3])} objects was not written")

    if not stops:
        faults.append("no clock stop at the spare flip-flops was written, so the reference choice may hold one")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1

    name = Path(args.out).name
    header = [
        "# " + "=" * 77,
        f"# {name}",
        f"# Hand-off constraints of psd_top, {MODES[args.mode]}",
        "# " + "=" * 77,
        "",
        f"# Generated by scripts/handoff_sdc.py from constraints/{Path(args.source).name} as",
        "# the router applied it to the final layout; do not edit. It sources no",
        "# file. Each port delay counts from the clock arrival at its reference pin,",
        "# the functional register nearest the mean arrival of that clock's",
        "# functional registers at SS, TT and FF. No spare cell is a reference.",
        "",
        "set_units -time ps -capacitance fF",
        "",
    ]
    Path(args.out).write_text("\n".join(header + out) + "\n")
    print(f"{args.out}: {written} exceptions, each with its reason from {Path(args.source).name}")
    return 0


# -----------------------------------------------------------------------------
# Files that a delivered SDC can reach
# -----------------------------------------------------------------------------

FILE_COMMANDS = ("source", "read_sdc")
BARRED = ("load", "package", "exec", "open", "cd", "glob", "file", "interp", "uplevel", "namespace")


def scan(args):
    folder = Path(args.folder).resolve()
    faults = []
    for path in args.sdc:
        spares = Counter()
        for line, statement in statements(Path(path).read_text()):
            words = statement.split()
            where = f"{Path(path).name} line {line}: {statement[:100]}"
            if words[0] in BARRED or re.search(r"\[\s*(" + "|".join(BARRED) + r")\b", statement):
                faults.append(f"{where} (a command that reaches outside the constraints)")
            if re.search(r"\benv\(", statement):
                faults.append(f"{where} (reads the environment)")
            spares.update(pin.split("/")[0] for pin in REFERENCE.findall(statement) if pin.startswith("spare_"))
            targets = {word for word in words if word.startswith(("/", "~", "./", "../"))}
            if words[0] in FILE_COMMANDS:
                targets.add(words[-1])
            for target in sorted(targets):
                resolved = (Path(path).parent / os.path.expanduser(target.strip("{}\"'"))).resolve()
                if resolved != folder and folder not in resolved.parents:
                    faults.append(f"{where} (reaches {target}, outside {folder})")
                elif words[0] in FILE_COMMANDS and not resolved.is_file():
                    faults.append(f"{where} (no file {resolved})")
        for cell, count in sorted(spares.items()):
            faults.append(f"{Path(path).name}: {count} port delays count from the spare cell {cell}, "
                          "which a metal-only change may take off the tree")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not faults:
        print(f"PASS: {' '.join(Path(path).name for path in args.sdc)} source no file, name no path outside {folder} "
              "and take no spare cell as a reference register")
    return 1 if faults else 0


# -----------------------------------------------------------------------------
# Equivalence with the committed constraints
# -----------------------------------------------------------------------------

def summary(path):
    """Counts by command, and the content of clocks, port delays and exceptions, in ps"""
    text = Path(path).read_text()
    scale = 1 if re.search(r"^set_units -time ps", text, re.M) else 1000
    counts = Counter()
    clocks, delays, exceptions, references = set(), Counter(), set(), Counter()
    for _, statement in statements(text):
        command = statement.split()[0]
        if command in ("set_units", "current_design"):
            continue
        if command in EXCEPTIONS:
            key = exception_key(statement)
            exceptions.add(key)
            counts[" ".join([command, *sorted(key[1])])] += 1
            continue
        counts[command] += 1
        if command == "create_clock":
            name = re.search(r"-name (\S+)", statement).group(1)
            period = float(re.search(r"-period ([\d.]+)", statement).group(1)) * scale
            clocks.add((name, round(period, 3)))
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(statement.split()[1]) * scale
            clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", statement).group(1)
            side = "max" if "-max" in statement else "min"
            port = re.search(r"get_ports \{([^}]*)\}\]$", statement).group(1)
            delays[(command, clock, side, round(value, 3), port)] += 1
            pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", statement)
            references[(clock, pin.group(1) if pin else "")] += 1
    return counts, clocks, delays, exceptions, references


def port_slacks(path):
    found = {}
    with open(path) as table:
        for corner, port, delay, slack in csv.reader(table, delimiter="\t"):
            found[(CORNERS[corner], port, delay)] = None if slack == "none" else float(slack)
    return found


def signoff_port_slacks(sta_tsv):
    """Sign-off's slack at each output port; it reports an input only through
    the worst path of each endpoint, which need not be the input's own"""
    worst = {}
    with open(sta_tsv) as table:
        for row in csv.reader(table, delimiter="\t"):
            if not row or row[0] != "slack" or not row[2].startswith("output"):
                continue
            _, delay, _, _, slack, port = row[:6]
            worst[(port, delay)] = min(worst.get((port, delay), float("inf")), float(slack) * 1000)
    return worst


def pairs(original, delivered, mode, faults):
    found = {}
    for key in sorted(original.keys() | delivered.keys()):
        before, after = original.get(key), delivered.get(key)
        if (before is None) != (after is None):
            faults.append(f"{mode} {key[0]} {key[1]} {key[2]}: timed under one constraint set only")
        elif before is not None:
            found[key] = (before, after)
    return found


def compare(args):
    # Where the committed constraints are read one corner a session, each
    # corner takes its own register nearest the mean, and the delivered ones
    # keep the register of all three. Those slacks are recorded beside
    # sign-off's, and only a port that fails its budget counts there.
    faults = []
    work = Path(args.work)
    rows = []
    for mode in args.modes:
        ours = summary(Path(args.handoff) / f"psd_top_{mode}.sdc")
        for name in CORNERS.values():
            signoff = summary(Path(args.signoff_timing) / mode / name / "effective.sdc")
            for label, index in (("commands", 0), ("clocks", 1), ("port delays", 2), ("exceptions", 3)):
                if ours[index] != signoff[index]:
                    keys = set(ours[index]) ^ set(signoff[index]) if index else \
                        {key for key in ours[0].keys() | signoff[0].keys() if ours[0][key] != signoff[0][key]}
                    faults.append(f"{mode} {name}: {label} differ from sign-off's: {sorted(keys, key=str)[:4]}")
        counts = ours[0]
        print(f"{mode}: clocks {', '.join(f'{clock} {period:g} ps' for clock, period in sorted(ours[1]))}; "
              f"{counts['set_input_delay']} input and {counts['set_output_delay']} output delays; "
              + ", ".join(f"{counts[key]} {key}" for key in sorted(counts) if key.startswith(EXCEPTIONS))
              + "; reference pins " + ", ".join(f"{clock} {pin or '(none)'} ({count})" for (clock, pin), count in sorted(ours[4].items())))

        views = pairs(port_slacks(work / f"{mode}_views_original.tsv"),
                      port_slacks(work / f"{mode}_views_delivered.tsv"), mode, faults)
        for name in CORNERS.values():
            corner = [key for key, value in CORNERS.items() if value == name][0]
            single = pairs(port_slacks(work / f"{mode}_{corner}_original.tsv"),
                           port_slacks(work / f"{mode}_{corner}_delivered.tsv"), mode, faults)
            theirs = signoff_port_slacks(Path(args.signoff_timing) / mode / name / "sta.tsv")
            for (_, port, delay), (before, after) in single.items():
                view = views.get((name, port, delay), (None, None))
                rows.append((mode, name, port, delay, *view, before, after, theirs.get((port, delay))))

    table = work / "sdc_compare.tsv"
    with open(table, "w") as out:
        out.write("mode\tcorner\tport\tcheck\tviews_original_ps\tviews_delivered_ps\t"
                  "signoff_rc_original_ps\tsignoff_rc_delivered_ps\tsignoff_ps\n")
        for row in rows:
            out.write("\t".join(row[:2]) + f"\t{row[2]}\t{'setup' if row[3] == 'max' else 'hold'}\t"
                      + "\t".join("" if value is None else f"{value:.2f}" for value in row[4:]) + "\n")

    def spread(values):
        return f"{min(values):+6.2f} {max(values):+6.2f}" if values else "    --     --"

    print(f"{'':18s} {'views, three corners':>29s}   {'sign-off parasitics, one corner':>44s}")
    print(f"{'mode  corner check':18s} {'ports':>5s} {'worst':>8s} {'deliv. - orig.':>14s}   "
          f"{'worst':>8s} {'deliv. - orig.':>14s} {'deliv. - sign-off, outputs':>27s}")
    for mode in args.modes:
        for name in CORNERS.values():
            for delay in ("max", "min"):
                found = [row for row in rows if row[:2] == (mode, name) and row[3] == delay]
                if not found:
                    faults.append(f"{mode} {name} {delay}: no timed port")
                    continue
                views = [row[5] - row[4] for row in found if row[4] is not None]
                single = [row[7] - row[6] for row in found]
                outputs = [row[7] - row[8] for row in found if row[8] is not None]
                print(f"{mode:5s} {name:6s} {'setup' if delay == 'max' else 'hold':5s} {len(found):5d} "
                      f"{min(row[5] for row in found if row[5] is not None):8.2f} {spread(views):>14s}   "
                      f"{min(row[7] for row in found):8.2f} {spread(single):>14s} {spread(outputs):>27s}")
                for row in found:
                    if row[4] is None or abs(row[5] - row[4]) > args.tolerance:
                        faults.append(f"{mode} {name} {row[2]} {delay}: views {row[5]} ps delivered, {row[4]} ps committed")
                    if row[7] < 0 <= row[6]:
                        faults.append(f"{mode} {name} {row[2]} {delay}: sign-off parasitics {row[7]:.2f} ps delivered, "
                                      f"{row[6]:.2f} ps committed")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: the delivered constraints hold sign-off's clocks, port delays and exceptions, every port slack is within "
          f"{args.tolerance:g} ps of the committed constraints' at the three corners they were written at, and every "
          f"port meets its budget one corner a session on sign-off's parasitics ({table})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    build = commands.add_parser("assemble")
    build.add_argument("--written", required=True)
    build.add_argument("--exceptions", required=True)
    build.add_argument("--source", required=True)
    build.add_argument("--mode", required=True)
    build.add_argument("--out", required=True)

    check = commands.add_parser("scan")
    check.add_argument("--folder", required=True)
    check.add_argument("sdc", nargs="+")

    same = commands.add_parser("compare")
    same.add_argument("--handoff", required=True)
    same.add_argument("--signoff-timing", required=True)
    same.add_argument("--work", required=True)
    same.add_argument("--modes", nargs="+", default=["func", "shift"])
    same.add_argument("--tolerance", type=float, default=0.05)

    args = parser.parse_args()
    return {"assemble": assemble, "scan": scan, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
