#!/usr/bin/env python3
"""Clock gating and SLVT shares of the slice, the top and the whole design."""

import argparse
import os

import checklib

HERE = os.path.dirname(os.path.abspath(__file__))
KEYS = ["cells", "LVT", "RVT", "SLVT", "spare_cells", "flops", "spare_flops", "gated_flops", "clock_gates",
        "tied_gates"]

parser = argparse.ArgumentParser()
parser.add_argument("--check", choices=["gating", "slvt"], required=True)
parser.add_argument("--slice", required=True, help="DEF of the slice")
parser.add_argument("--top", required=True, help="DEF of the top, or its synthesized netlist (.v) before placement")
parser.add_argument("--slice-lef", help="abstract of the slice that the top was placed with")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

report = checklib.Report(args.check)
os.makedirs(args.out, exist_ok=True)


def census(level, source, extra_lefs, abstract=None):
    if not checklib.need_files(report, level, [source] + extra_lefs):
        return None
    out = os.path.join(args.out, f"{level}.census")
    for stale in (out, abstract):
        if stale and os.path.exists(stale):
            os.remove(stale)
    env = {"CENSUS_LEFS": " ".join(checklib.lefs() + extra_lefs), "CENSUS_OUT": out}
    if source.endswith(".v"):
        env.update({"CENSUS_NETLIST": source, "CENSUS_TOP": level})
    else:
        env["CENSUS_DEF"] = source
    if abstract:
        env["CENSUS_ABSTRACT"] = abstract
    command = ["openroad", "-exit", "-no_splash", "-threads", "4", os.path.join(HERE, "census.tcl")]
    if not checklib.run(report, level, command, os.path.join(args.out, f"{level}.log"), args.timeout, env):
        return None
    if not checklib.need_files(report, level, [out]):
        return None
    figures = checklib.read_figures(report, level, out, KEYS)
    if figures is None:
        return None
    try:
        return {key: (int(value) if key in KEYS or key.startswith("block_") else value)
                for key, value in figures.items()}
    except ValueError as error:
        report.fail(level, f"{out} holds a count that is no number: {error}")
        return None


def described(path):
    return f"{path}, synthesized netlist, as the level is not placed yet" if path.endswith(".v") else path


# A synthesized top takes the slice as an abstract written from the slice's
# own layout, as only the slice's pins matter to its census.
if args.top.endswith(".v"):
    slice_lef = os.path.join(args.out, "atu_slice.lef")
    slice_counts = census("atu_slice", args.slice, [], slice_lef)
else:
    slice_lef = args.slice_lef
    slice_counts = census("atu_slice", args.slice, [])
top_counts = None
if slice_lef:
    top_counts = census("atu_top", args.top, [slice_lef])
else:
    report.fail("atu_top", f"{args.top} needs the abstract of the slice that the top was placed with")

levels = []
if slice_counts:
    levels.append(("atu_slice", slice_counts, described(args.slice)))
if top_counts:
    levels.append(("atu_top", top_counts, described(args.top)))

# The whole design counts each placement of the slice.
if slice_counts and top_counts:
    copies = top_counts.get("block_atu_slice", 0)
    if copies == 0:
        report.fail("design", f"{args.top} places no atu_slice")
    else:
        whole = {key: top_counts[key] + copies * slice_counts[key] for key in KEYS}
        top_source = ", the top from its synthesized netlist" if args.top.endswith(".v") else ""
        levels.append(("design", whole, f"top and {copies} slices{top_source}"))
else:
    report.fail("design", "needs both levels")

# Each level is held to the target as well as the whole design, because the
# slice is signed off alone and its settings must not lean on the top's.
for level, counts, source in levels:
    if args.check == "gating":
        if counts["flops"] == 0:
            report.fail(level, f"no flops in {source}")
            continue
        share = 100.0 * counts["gated_flops"] / counts["flops"]
        text = (f"{share:.1f}% of {counts['flops']} flops behind {counts['clock_gates']} clock gates"
                f" (at least 90%), {source}")
        if counts["tied_gates"]:
            text += f", gates with a tied enable, not counted: {counts['tied_gates']}"
        if counts["spare_flops"]:
            text += f", spare flops with a tied clock, not counted: {counts['spare_flops']}"
        report.item(level, share >= 90.0, text)
    else:
        if counts["cells"] == 0:
            report.fail(level, f"no cells in {source}")
            continue
        share = 100.0 * counts["SLVT"] / counts["cells"]
        text = (f"{share:.1f}% SLVT of {counts['cells']} cells (at most 25%), LVT {counts['LVT']},"
                f" RVT {counts['RVT']}, SLVT {counts['SLVT']}, spare cells among them {counts['spare_cells']},"
                f" {source}")
        report.item(level, share <= 25.0, text)

report.close()
