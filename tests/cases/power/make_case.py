#!/usr/bin/env python3
"""Writes the netlists of the idle power check's bad case: a top whose flops toggle without traffic.

Sixteen flops on the ungated clock divide it by two whatever the ports do,
so the idle window draws nearly the power of the loaded one. The bench,
constraints and design description beside this script go with them."""

import argparse
import os

FLOP = "DFFHQNx1_ASAP7_75t_R"

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the case")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def write(name, text):
    with open(os.path.join(args.out, name), "w") as handle:
        handle.write(text)


write("slice.v", f"""module atu_slice (clk, d, q);
 input clk;
 input d;
 output q;
 {FLOP} flop (.CLK(clk), .D(d), .QN(q));
endmodule
""")

lines = ["module atu_top (clk, valid, q);", " input clk;", " input valid;", " output q;"]
lines += [f" wire toggle_{index};" for index in range(16)]
lines += [f" {FLOP} divider_{index} (.CLK(clk), .D(toggle_{index}), .QN(toggle_{index}));" for index in range(16)]
lines += [" atu_slice u_slice0 (.clk(clk), .d(valid), .q(q));", "endmodule", ""]
write("top.v", "\n".join(lines))
