#!/usr/bin/env python3
"""Writes the bad case of the IR sum check: two sign-off reports whose drops add to 3.5%.

The slice drops 1.0% and the top 2.5%, half a point over its share, so the
sum is over the 3% of the specification."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the case")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

for level, drop in (("atu_slice", 1.0), ("atu_top", 2.5)):
    report = {"name": level, "verdict": "SIGNOFF FAIL",
              "figures": {"ir_drop_pct": drop, "ir_drop_mv": round(drop * 7.0, 1)},
              "checks": {"ir": {"status": "pass", "items": []}}}
    with open(os.path.join(args.out, f"{level}_report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
