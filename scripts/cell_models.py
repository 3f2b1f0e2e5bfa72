#!/usr/bin/env python3
"""Run-time copies of the kit's cell models for every threshold voltage."""

import argparse
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/verilog/stdcell"))
parser.add_argument("--out", required=True, help="file to write")
parser.add_argument("--clock-to-q", default="0.02", help="flop output delay in ns")
args = parser.parse_args()

# The kit models RVT alone. LVT and SLVT cells share its functions, so each
# model is repeated under their suffixes.
sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(sources) != 5:
    raise SystemExit(f"expected the five model files of the kit in {args.kit}, found {len(sources)}")

# The models have no delays, so a flop's output would race the buffers of the
# clock tree behind it. A small clock-to-output delay puts every capture
# ahead of the change it launches.
flop_output = re.compile(r"^(\s*buf) (\((QN?), int_fwire_IQN?\);)", re.MULTILINE)

text = []
for source in sources:
    with open(source) as handle:
        model = handle.read()
    if "_SEQ_" in source:
        model = flop_output.sub(rf"\1 #{args.clock_to_q} \2", model)
    for flavour in ("R", "L", "SL"):
        text.append(f"// {os.path.basename(source)} as {flavour}\n")
        text.append(model.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("".join(text))
