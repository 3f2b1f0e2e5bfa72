#!/usr/bin/env python3
"""Static IR drop of the slice and the top added together, from each level's sign-off report."""

import argparse
import json

import checklib

parser = argparse.ArgumentParser()
parser.add_argument("--slice-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--limit", type=float, default=3.0, help="in percent of the supply")
args = parser.parse_args()

report = checklib.Report("ir_sum")


def drop(level, path):
    """The level's worst drop over its supply nets, in percent, or None."""
    if not checklib.need_files(report, level, [path]):
        return None
    try:
        with open(path) as handle:
            result = json.load(handle)
        status = result["checks"]["ir"]["status"]
        if status not in ("pass", "fail"):
            report.fail(level, f"the IR check of {path} did not run: {status}")
            return None
        figure = result["figures"]["ir_drop_pct"]
        millivolts = result["figures"].get("ir_drop_mv")
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.fail(level, f"{path} gives no IR drop: {error!r}")
        return None
    try:
        figure = float(figure)
    except (TypeError, ValueError):
        report.fail(level, f"{path} gives an IR drop that is no number: {figure!r}")
        return None
    text = f"{figure:.2f}%" + (f" ({float(millivolts):.1f} mV)" if millivolts is not None else "")
    report.item(level, True, f"{text} worst drop of its own, from {path}")
    return figure


slice_drop = drop("atu_slice", args.slice_report)
top_drop = drop("atu_top", args.top_report)

# Each level's figure is its worst net, so their sum bounds every rail.
if slice_drop is not None and top_drop is not None:
    total = slice_drop + top_drop
    report.item("sum", total <= args.limit,
                f"{slice_drop:.2f}% + {top_drop:.2f}% = {total:.2f}% (at most {args.limit:.0f}%)")
else:
    report.fail("sum", "needs both levels")

report.close()
