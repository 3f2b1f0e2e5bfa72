#!/usr/bin/env python3
"""Flat timing and idle power of the routed design, summarised from the checks' own outputs."""

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kind", choices=["timing", "power", "scan"], required=True)
parser.add_argument("--results", required=True, help="the check's output folder")
parser.add_argument("--modes", nargs="+", default=["func", "scan"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
parser.add_argument("--run", required=True, help="the layouts and extraction that the check read")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"handoff_results: {text}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def write(rows, lines):
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def worst_path(report):
    """Start, end and slack of the worst path in a timing report."""
    with open(need(report)) as handle:
        text = handle.read()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if end and slack:
            found.append((float(slack.group(1)), start, end.group(1)))
    if not found:
        fail(f"{report} holds no path")
    return min(found)


if args.kind == "timing":
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"flat_{mode}_{corner}"
            figures = {}
            with open(need(os.path.join(args.results, f"{name}.txt"))) as handle:
                for line in handle:
                    words = line.split()
                    if words and words[0] == "slack" and len(words) == 4:
                        figures[words[1]] = (float(words[2]), float(words[3]))
                    elif words and words[0] == "parasitics" and len(words) == 4:
                        figures["parasitics"] = (int(words[1]), int(words[2]), int(words[3]))
            if set(figures) != {"setup", "hold", "parasitics"}:
                fail(f"{name}.txt lacks slack or parasitics")
            row = {"mode": mode, "corner": corner}
            for check in ("setup", "hold"):
                slack, start, end = worst_path(os.path.join(args.results, f"{name}_{check}.rpt"))
                row[f"{check}_wns_ps"] = f"{figures[check][0]:.1f}"
                row[f"{check}_tns_ps"] = f"{figures[check][1]:.1f}"
                row[f"{check}_from"] = start
                row[f"{check}_to"] = end
            row["drivers_without_parasitics"] = figures["parasitics"][0]
            row["drivers"] = figures["parasitics"][1]
            row["open_outputs"] = figures["parasitics"][2]
            rows.append(row)

    lines = [
        "Flat timing",
        "===========",
        "",
        f"Timed on {args.run}, the top and its four slices flat, each level with its own",
        "extracted parasitics.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Setup WNS, ps",
        "     - Setup TNS, ps",
        "     - Hold WNS, ps",
        "     - Hold TNS, ps",
        "     - Drivers without parasitics",
        "     - Open outputs",
    ]
    for row in rows:
        lines += [
            f"   * - {row['mode']}",
            f"     - {row['corner']}",
            f"     - {row['setup_wns_ps']}",
            f"     - {row['setup_tns_ps']}",
            f"     - {row['hold_wns_ps']}",
            f"     - {row['hold_tns_ps']}",
            f"     - {row['drivers_without_parasitics']} of {row['drivers']}",
            f"     - {row['open_outputs']}",
        ]
    lines += ["", "Worst paths:", ""]
    for row in rows:
        for check in ("setup", "hold"):
            lines.append(f"* {row['mode']} {row['corner']} {check}: ``{row[check + '_from']}`` to"
                         f" ``{row[check + '_to']}``")
    write(rows, lines)
    sys.exit(0)

if args.kind == "scan":
    rows = []
    for level in ("atu_top", "atu_slice"):
        with open(need(os.path.join(args.results, level, "chains.txt"))) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "chain" and len(words) in (4, 5):
                    rows.append({"level": level, "chain": int(words[1]), "flops": int(words[2]),
                                 "inversions": int(words[3]),
                                 "through": words[4].replace(",", " ") if len(words) == 5 else ""})
                elif words and words[0] == "broken":
                    fail(f"{level} chain {words[1]} is broken: {' '.join(words[2:])}")
    if not rows:
        fail("no chain was traced")
    lines = [
        "Scan chains",
        "===========",
        "",
        f"Traced from {args.run}. Each chain runs from ``scan_in[n]`` to ``scan_out[n]``. Flops",
        "count every scan flop on the chain, those inside the slices included, and inversions",
        "count the inverting stages between the two pins, so a chain with an odd count shifts out",
        "the complement of what was shifted in. A slice's chain k is named ``u_slice<s>:k``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Chain",
        "     - Flops",
        "     - Inversions",
        "     - Through",
    ]
    for row in rows:
        lines += [
            f"   * - ``{row['level']}``",
            f"     - {row['chain']}",
            f"     - {row['flops']}",
            f"     - {row['inversions']}",
            f"     - {row['through']}",
        ]
    write(rows, lines)
    sys.exit(0)

# Idle power: standard cells in each window of the bench at the typical corner
rows = []
for run, window in (("workload", "workload"), ("idle", "idle")):
    folder = os.path.join(args.results, run)
    groups = {}
    with open(need(os.path.join(folder, "power.txt"))) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                groups[words[0]] = float(words[4])
            elif len(words) == 3 and words[0] == "annotated":
                groups["annotated"] = (int(words[1]), int(words[2]))
    if not {"total", "macro", "pad", "annotated"} <= set(groups):
        fail(f"{folder}/power.txt lacks a power group or the annotation")
    with open(need(os.path.join(folder, "bench.log"))) as handle:
        log = handle.read()
    bounds = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", log, re.MULTILINE))
    start = bounds.get(f"{window}_start_ns")
    end = bounds.get(f"{window}_end_ns")
    if start is None or end is None:
        fail(f"{folder}/bench.log gives no window")
    annotated, pins = groups["annotated"]
    rows.append({
        "run": run,
        "window_start_ns": int(start),
        "window_end_ns": int(end),
        "standard_cells_mW": f"{1000.0 * (groups['total'] - groups['macro'] - groups['pad']):.3f}",
        "macros_mW": f"{1000.0 * groups['macro']:.3f}",
        "pins_annotated": f"{annotated} of {pins}",
    })
workload, idle = (float(row["standard_cells_mW"]) for row in rows)
if workload <= 0.0:
    fail("the workload window gives no standard-cell power")
share = 100.0 * idle / workload
for row in rows:
    row["share_of_full_load_pct"] = f"{100.0 * float(row['standard_cells_mW']) / workload:.1f}"

lines = [
    "Idle power",
    "==========",
    "",
    f"Simulated and timed on {args.run}, at the typical corner with extracted parasitics.",
    "Each window's activity is the difference of two activity files of the bench's run, from",
    "the window's start and from its end to the end of the run.",
    f"Standard-cell power with the ports idle is {share:.1f}% of that at full load. The macro",
    "figures rest on the abstract SRAM models and are estimates.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Run",
    "     - Window, ns",
    "     - Standard cells, mW",
    "     - Macros, mW",
    "     - Share of full load",
    "     - Pins annotated",
]
for row in rows:
    lines += [
        f"   * - {row['run']}",
        f"     - {row['window_start_ns']} to {row['window_end_ns']}",
        f"     - {row['standard_cells_mW']}",
        f"     - {row['macros_mW']}",
        f"     - {row['share_of_full_load_pct']}%",
        f"     - {row['pins_annotated']}",
    ]
write(rows, lines)
