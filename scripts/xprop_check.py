#!/usr/bin/env python3
"""No control output of the top is unknown after reset, in a four-state simulation."""

import argparse
import os
import re

import checklib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="RTL file that holds the top module")
parser.add_argument("--top", default="atu_top")
parser.add_argument("--out", required=True)
parser.add_argument("--reset-cycles", type=int, default=40)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--netlist", action="append", default=[], help="synthesized netlist, slice before top")
parser.add_argument("files", nargs="+", help="RTL and models, packages first")
args = parser.parse_args()

report = checklib.Report("xprop")
os.makedirs(args.out, exist_ok=True)
bench = os.path.join(args.out, "xprop_tb.sv")
if os.path.exists(bench):
    os.remove(bench)

if not checklib.need_files(report, "sources", [args.source] + args.files):
    report.close()
command = ["python3", os.path.join(HERE, "xprop_bench.py"), "--source", args.source, "--top", args.top,
           "--out", bench, "--reset-cycles", str(args.reset_cycles)]
if not checklib.run(report, "bench", command, os.path.join(args.out, "bench.log"), 120):
    report.close()

MACRO_MODELS = [os.path.join(ROOT, "tb/models", name + ".sv")
                for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")]
output_line = re.compile(r"^XPROP output (\w+) known_from (\d+) in_reset ([01xz]) after ([01xz])$")
cycles_line = re.compile(r"^XPROP reset_cycles (\d+) cycles (\d+)$")


def simulate(kind, files):
    """Runs the bench on the RTL or on the netlists and judges every output."""
    log = os.path.join(args.out, f"{kind}.log")
    if os.path.exists(log):
        os.remove(log)
    command = [os.path.join(ROOT, "tools/simulate.sh"), "rtl" if kind == "rtl" else "gates", "xprop_tb"]
    ran = checklib.run(report, f"{kind} simulation", command + files + [bench], log, args.timeout)

    outputs = []
    done = False
    cycles = None
    if os.path.exists(log):
        with open(log) as handle:
            for line in handle:
                line = line.strip()
                if not line.startswith("XPROP"):
                    continue
                match = output_line.match(line)
                if match:
                    outputs.append((match.group(1), int(match.group(2)), match.group(3), match.group(4)))
                elif cycles_line.match(line):
                    cycles = [int(value) for value in cycles_line.match(line).groups()]
                elif line == "XPROP done":
                    done = True
                else:
                    report.fail(f"{kind} simulation", f"{log} has a line that cannot be read: {line!r}")
    if ran and not (done and cycles and outputs):
        report.fail(f"{kind} simulation", f"the simulation ended before its last line, see {log}")
    if not cycles:
        return

    # Every valid and ready is known from the reset's last cycle on, and low
    # there, since no port accepts a transfer while its domain is in reset.
    reset_cycles, total = cycles
    for name, known_from, in_reset, after in outputs:
        known = known_from <= reset_cycles - 1
        start = f"known from cycle {known_from} of a {reset_cycles}-cycle reset" if known_from < total \
            else "unknown to the end"
        text = f"{start}, {in_reset} in reset, {after} after {total - reset_cycles} idle cycles"
        report.item(f"{kind} {name}", known and in_reset == "0", text)


# The bench asserts both resets for 40 cycles of clk, 20 of axi_clk, which
# is more than the 16 cycles of its own clock that each reset needs.
simulate("rtl", args.files)

# The synthesized netlists, slice and top, run on the kit's cell models.
if args.netlist:
    cells = os.path.join(args.out, "cells.v")
    if checklib.need_files(report, "netlist simulation", args.netlist) and \
            checklib.run(report, "netlist models", ["python3", os.path.join(HERE, "cell_models.py"), "--out", cells],
                         os.path.join(args.out, "models.log"), 120):
        simulate("netlist", [cells] + MACRO_MODELS + args.netlist)

report.close()
