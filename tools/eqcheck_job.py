#!/usr/bin/env python3
# =============================================================================
# eqcheck_job.py
# Inputs and job file of an eqcheck run
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\s*$", re.M | re.S)


def strip_ports(text, ports):
    # A removed output stays as a wire, so that the scan chain that drives it
    # keeps its loads
    for port in ports:
        text = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
        text = re.sub(rf"(\bmodule\s+\w+\s*\([^;]*?)\b{re.escape(port)}\s*,\s*", r"\1", text, count=1, flags=re.S)
        text = re.sub(rf"(\bmodule\s+\w+\s*\([^;]*?),\s*{re.escape(port)}\s*\)", r"\1)", text, count=1, flags=re.S)
    return PHYSICAL.sub("", text)


def main():
    parser = argparse.ArgumentParser(description="Write the reference, netlist copy and job of an eqcheck run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--file-list", required=True, help="RTL sources, one a line")
    parser.add_argument("--stages", required=True, help="stages folder of synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--const", nargs="*", default=[], help="NAME=0|1")
    parser.add_argument("--setting", nargs="*", default=[], help="KEY=VALUE lines added to the job")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Netlist copy without the removed outputs
    with open(args.netlist) as source:
        netlist = strip_ports(source.read(), args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Reference
    with open(args.file_list) as listing:
        sources = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "reference.v"),
               "--findings", os.path.join(work, "reference.findings"), "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    result = subprocess.run(command + sources, cwd=work)
    if result.returncode:
        print(f"eqcheck_job: reference failed ({result.returncode})", file=sys.stderr)
        return result.returncode

    # Job
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.const))
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"constants: {{{constants}}}",
        "hints: ['inputs/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    lines += [f"{key}: {value}" for key, value in (item.split("=", 1) for item in args.setting)]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(os.path.join(work, "job.yaml"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
