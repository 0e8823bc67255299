#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# =============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVORS = ("L", "SL", "R")


class TraceError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def split_top_level(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.widths = {}      # name -> (msb, lsb) of every vector
        self.instances = []   # (cell, name, {pin: [bits]})
        self.assigns = []     # (lhs bit, rhs bit)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top_level(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(2).rjust(width, "0")
            return [f"'{digit}" for digit in digits[-width:]]
        if expression.startswith("\\"):
            return [expression.split()[0]]
        match = re.fullmatch(r"(" + IDENT + r")\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expression)
        if not match:
            raise TraceError(f"{self.name}: cannot read connection '{expression}'")
        name, high, low = match.groups()
        if high is None:
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(" + IDENT + r")(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            body = match.group(2)
            header_end = body.find(";")
            for statement in body[header_end + 1:].split(";"):
                read_statement(module, statement.strip())
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    if not statement:
        return
    keyword = statement.split()[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
        match = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        msb, lsb, names = match.groups()
        msb = None if msb is None else int(msb)
        lsb = None if lsb is None else int(lsb)
        for name in split_top_level(names):
            name = name.split()[0] if name.startswith("\\") else name
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, msb, lsb)
        return
    if keyword == "assign":
        lhs, rhs = statement[len("assign"):].split("=", 1)
        for left, right in zip(module.bits(lhs), module.bits(rhs)):
            module.assigns.append((left, right))
        return
    match = re.match(r"(" + IDENT + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENT + r")\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        return
    cell, name, connections = match.groups()
    pins = {}
    for connection in split_top_level(connections):
        pin = re.match(r"\.\s*(" + IDENT + r")\s*\((.*)\)\s*$", connection, flags=re.S)
        if pin:
            pins[pin.group(1)] = module.bits(pin.group(2))
    module.instances.append((cell, name, pins))


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

class Tracer:
    """Follows scan data from a scan input port to a scan output port."""

    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.cache = {}
        for module in modules.values():
            loads = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((cell, name, pin, index, pins))
            for left, right in module.assigns:
                loads.setdefault(right, []).append(("assign", left, "A", 0, {"Y": [left]}))
            self.loads[module.name] = loads

    def sinks(self, module, net):
        """Scan sinks reached from a net through buffers and inverters."""
        found, seen, queue = [], set(), [(net, 0)]
        outputs = set()
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output" and port == self.scan_out:
                outputs.update(module.port_bits(port))
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, parity))
            for cell, name, pin, index, pins in self.loads[module.name].get(net, []):
                if cell == "assign" or (pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell))):
                    step = 1 if INVERTER.match(cell) else 0
                    queue.append((pins["Y"][0], parity ^ step))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, parity, pins))
                elif cell in self.modules and pin == self.scan_in:
                    found.append(("block", name, parity, cell, index, pins))
        return found

    def trace(self, module_name, in_bit):
        """Length, inversion and output port bit of the chain from in_bit."""
        key = (module_name, in_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net, length, parity, stages, visited = in_bit, 0, 0, [], set()
        while True:
            found = self.sinks(module, net)
            if not found:
                raise TraceError(f"{module_name}: the chain from {in_bit} stops at net {net} after {length} stages")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                raise TraceError(f"{module_name}: the chain from {in_bit} forks at net {net} ({names})")
            kind = found[0][0]
            parity ^= found[0][2]
            if kind == "port":
                result = (found[0][1], length, parity, stages)
                self.cache[key] = result
                return result
            if kind == "flop":
                _, name, _, pins = found[0]
                if name in visited:
                    raise TraceError(f"{module_name}: the chain from {in_bit} loops at {name}")
                visited.add(name)
                stages.append(name)
                length += 1
                parity ^= 1
                net = pins["QN"][0]
                continue
            _, name, _, cell, index, pins = found[0]
            inner = self.modules[cell]
            inner_in = inner.port_bits(self.scan_in)[index]
            out_bit, inner_length, inner_parity, _ = self.trace(cell, inner_in)
            out_index = inner.port_bits(self.scan_out).index(out_bit)
            stages.append(f"{name}/{inner_in}..{out_bit}")
            length += inner_length
            parity ^= inner_parity
            net = pins[self.scan_out][out_index]


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def write_cell_models(model_dir, out_dir, cells, flop_delay):
    """Copies of the kit's models for every threshold flavor, with a flop delay.

    Only RVT models come with the kit; the flavors share their function. The
    flip-flops get a small clock-to-output delay, because at zero delay a
    register can see its neighbour's new value before the clock edge has
    come through the tree.
    """
    sources = sorted(Path(model_dir).glob("*.v"))
    text = "\n".join(source.read_text() for source in sources)
    text = re.sub(r"(\bbuf\s*)(\(\s*QN?\s*,)", rf"\1#({flop_delay}) \2", text)
    defined = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", text, flags=re.M))
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for flavor in FLAVORS:
        path = out_dir / f"cells_{flavor}.v"
        path.write_text(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text))
        files.append(path)
    stubs = []
    for cell in sorted(cells):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", cell)
        if match and match.group(1) not in defined:
            if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                raise TraceError(f"no model for {cell}")
            stubs.append(f"module {cell} ();\nendmodule\n")
    stub_path = out_dir / "physical.v"
    stub_path.write_text("".join(stubs))
    files.append(stub_path)
    return files


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, files and options follow")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--pattern", type=int, default=64, help="bits checked at each output")
    parser.add_argument("--flop-delay", default="0.02")
    parser.add_argument("--out", required=True)
    parser.add_argument("--trace-from", help="take the chains from this trace, not from the netlist")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Chains by tracing
    missing = [path for path in args.netlist + [args.bench] if not Path(path).is_file()]
    if missing:
        print(f"FAIL: scan shift of {args.top}: missing {' '.join(missing)}")
        return 1
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        print(f"FAIL: scan shift of {args.top}: no such module in the netlist")
        return 1
    top = modules[args.top]
    if args.trace_from:
        chains = json.loads(Path(args.trace_from).read_text())
    else:
        tracer = Tracer(modules, "scan_in", "scan_out")
        chains = []
        try:
            for index in range(len(top.port_bits("scan_in"))):
                in_bit = f"scan_in[{index}]"
                out_bit, length, parity, stages = tracer.trace(args.top, in_bit)
                expected_out = f"scan_out[{index}]"
                if out_bit != expected_out:
                    raise TraceError(f"{in_bit} comes out at {out_bit}, not {expected_out}")
                chains.append({"chain": index, "length": length, "inverts": parity, "stages": stages})
        except TraceError as error:
            print(f"trace: {error}")
            print(f"FAIL: scan shift of {args.top}: chain not traced")
            return 1
        (out / "chains.json").write_text(json.dumps(chains, indent=1))
    for chain in chains:
        print(f"chain {chain['chain']:2d}: {chain['length']:5d} stages, "
              f"{'inverting' if chain['inverts'] else 'non-inverting'}")
    if len(chains) != args.chains:
        print(f"FAIL: scan shift of {args.top}: {len(chains)} chains, {args.chains} expected")
        return 1

    # Shift simulation
    cells = {cell for module in modules.values() for cell, _, _ in module.instances}
    models = write_cell_models(args.models, out / "cells", cells, args.flop_delay)
    plusargs = [f"+chains={len(chains)}", f"+pattern={args.pattern}"]
    for chain in chains:
        plusargs += [f"+length{chain['chain']}={chain['length']}", f"+inverts{chain['chain']}={chain['inverts']}"]
    command = shlex.split(args.sim) + [f"-D{define}" for define in args.define] \
        + [str(path) for path in models] + [str(Path(path).resolve()) for path in args.netlist] \
        + [str(Path(args.bench).resolve())] + plusargs
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    log = out / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out).returncode
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("SCAN "):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    if status == 0 and verdict and verdict[-1].startswith("SCAN PASS"):
        print(f"PASS: scan shift of {args.top}: {len(chains)} chains (lengths {lengths}), "
              f"{args.pattern} bits each at the expected cycle and polarity")
        return 0
    print(f"FAIL: scan shift of {args.top}: simulation exit {status}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
