#!/usr/bin/env python3
"""Standard-cell power with the ports idle against full load, on the routed netlists."""

import argparse
import json
import os
import re

import checklib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MODELS = [os.path.join(ROOT, "tb/models", name + ".sv")
          for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")]

# Runs of the testbench and the figures that bound their windows
WINDOWS = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

parser = argparse.ArgumentParser()
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-spef", required=True, help="typical corner; 'none' for a run without parasitics")
parser.add_argument("--top-spef", required=True, help="typical corner; 'none' for a run without parasitics")
parser.add_argument("--design", default=os.path.join(ROOT, "designs/atu_top.json"),
                    help="design description, for the bench, its packages and the clock period;"
                         " its paths count from the project's root")
parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/atu_top_func.sdc"))
parser.add_argument("--limit", type=float, default=15.0, help="idle power as a share of full load, in percent")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

report = checklib.Report("idle_power")
os.makedirs(args.out, exist_ok=True)
spefs = [path for path in (args.slice_spef, args.top_spef) if path != "none"]
if not checklib.need_files(report, "inputs", [args.slice_netlist, args.top_netlist, args.design, args.sdc] + spefs):
    report.close()

with open(args.design) as handle:
    design = json.load(handle)
packages = [os.path.join(ROOT, path) for path in design["files"] if path.endswith("_pkg.sv")]
bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
period = design["clocks"][0]["period_ns"]

cells = os.path.join(args.out, "cells.v")
if not checklib.run(report, "models", ["python3", os.path.join(HERE, "cell_models.py"), "--out", cells],
                    os.path.join(args.out, "models.log"), 120):
    report.close()
sources = [cells] + MODELS + [args.slice_netlist, args.top_netlist] + packages + bench


def simulate(run, log, activity=None, start_ps=None):
    command = [os.path.join(ROOT, "tools/simulate.sh"), "gates", design["bench"]["top"]]
    if activity:
        command += [f"activity={activity}", f"scope={design['bench']['top']}.dut", f"from={start_ps}"]
    command += sources + [f"+test={run}", f"+period_ns={period}"]
    if not checklib.run(report, run, command, log, args.timeout):
        return None
    with open(log) as handle:
        text = handle.read()
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        report.fail(run, f"the bench did not pass on the netlists, see {log}")
        return None
    return dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.MULTILINE))


power = {}
for run, (start_figure, end_figure) in WINDOWS.items():
    folder = os.path.join(args.out, run)
    os.makedirs(folder, exist_ok=True)

    # The window's bounds, then the activity from each bound to the end of
    # the run, whose difference is the window's.
    figures = simulate(run, os.path.join(folder, "bench.log"))
    if figures is None:
        continue
    if start_figure not in figures or end_figure not in figures:
        report.fail(run, f"the bench printed no {start_figure} or {end_figure}")
        continue
    start_ps = int(figures[start_figure]) * 1000
    end_ps = int(figures[end_figure]) * 1000
    saifs = []
    for bound, time_ps in (("start", start_ps), ("end", end_ps)):
        saif = os.path.join(folder, f"{bound}.saif")
        if simulate(run, os.path.join(folder, f"{bound}.log"), saif, time_ps) is None or \
                not checklib.need_files(report, run, [saif]):
            break
        saifs.append(saif)
    if len(saifs) != 2:
        continue
    activity = os.path.join(folder, "window.activity")
    command = ["python3", os.path.join(HERE, "saif_window.py"), "--start", saifs[0], "--end", saifs[1],
               "--window-ps", str(end_ps - start_ps), "--out", activity]
    if not checklib.run(report, run, command, os.path.join(folder, "window.log"), 600):
        continue

    # Power at the typical corner over the window
    result = os.path.join(folder, "power.txt")
    env = {
        "POWER_LIBS": " ".join(checklib.liberty("TT", os.path.join(args.out, "liberty"))),
        "POWER_NETLISTS": f"{args.slice_netlist} {args.top_netlist}",
        "POWER_TOP": design["top"],
        "POWER_BLOCK": "atu_slice",
        "POWER_SPEF": "" if args.top_spef == "none" else args.top_spef,
        "POWER_BLOCK_SPEF": "" if args.slice_spef == "none" else args.slice_spef,
        "POWER_SDC": args.sdc,
        "POWER_ACTIVITY": activity,
        "POWER_OUT": result,
    }
    command = [os.path.join(ROOT, "tools/timer.sh"), os.path.join(HERE, "power.tcl")]
    if not checklib.run(report, run, command, os.path.join(folder, "power.log"), args.timeout, env) or \
            not checklib.need_files(report, run, [result]):
        continue
    groups = {}
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                groups[words[0]] = float(words[4])
            elif len(words) == 3 and words[0] in ("nets", "annotated"):
                groups[words[0]] = (int(words[1]), int(words[2]))
            else:
                report.fail(run, f"{result} has a line that cannot be read: {line.strip()!r}")
    if not {"total", "macro", "pad", "annotated", "nets"} <= set(groups):
        report.fail(run, f"{result} lacks a power group or the annotation")
        continue

    # Every leaf pin takes the window's activity, or the figure means little.
    annotated, pins = groups["annotated"]
    share = 100.0 * annotated / pins if pins else 0.0
    cell_power = 1000.0 * (groups["total"] - groups["macro"] - groups["pad"])
    parasitics = "extracted parasitics" if spefs else "no parasitics"
    if report.item(run, share >= 95.0,
                   f"standard cells {cell_power:.3f} mW, macros {1000.0 * groups['macro']:.3f} mW over"
                   f" {(end_ps - start_ps) / 1000:.0f} ns, {share:.1f}% of {pins} pins annotated (at least 95%),"
                   f" {parasitics}"):
        power[run] = cell_power

if "workload" in power and "idle" in power:
    if power["workload"] <= 0.0:
        report.fail("share", "full load gives no standard-cell power")
    else:
        share = 100.0 * power["idle"] / power["workload"]
        report.item("share", share <= args.limit,
                    f"idle {power['idle']:.3f} mW is {share:.1f}% of full load {power['workload']:.3f} mW"
                    f" (at most {args.limit:.0f}%)")
else:
    report.fail("share", "needs both windows")

report.close()
