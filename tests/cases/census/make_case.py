#!/usr/bin/env python3
"""Writes the bad case of the gating and SLVT checks: a small slice and a top with two of it."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
from small_design import write_def, write_lef  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the case")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

PORTS = [("clk", "INPUT"), ("enable", "INPUT")]

# Slice: three flops behind a working gate, three behind a gate whose enable
# is tied high, which gates nothing, and four on the clock itself. Six of
# its fifteen cells are SLVT.
flops = [f"f{index}" for index in range(10)]
components = [("u_gate", "ICGx1_ASAP7_75t_R"), ("u_tied_gate", "ICGx1_ASAP7_75t_R"),
              ("tie_high", "TIEHIx1_ASAP7_75t_R"), ("tie_low", "TIELOx1_ASAP7_75t_R"),
              ("data_buffer", "BUFx2_ASAP7_75t_R")]
components += [(flop, "DFFHQNx1_ASAP7_75t_SL" if index < 6 else "DFFHQNx1_ASAP7_75t_R")
               for index, flop in enumerate(flops)]
nets = {
    "clk": [("PIN", "clk"), ("u_gate", "CLK"), ("u_tied_gate", "CLK")] + [(flop, "CLK") for flop in flops[6:]],
    "enable": [("PIN", "enable"), ("u_gate", "ENA"), ("data_buffer", "A")],
    "high": [("tie_high", "H"), ("u_tied_gate", "ENA")],
    "low": [("tie_low", "L"), ("u_gate", "SE"), ("u_tied_gate", "SE")],
    "gated_clk": [("u_gate", "GCLK")] + [(flop, "CLK") for flop in flops[0:3]],
    "tied_clk": [("u_tied_gate", "GCLK")] + [(flop, "CLK") for flop in flops[3:6]],
    "data": [("data_buffer", "Y")] + [(flop, "D") for flop in flops],
}
write_def(os.path.join(args.out, "slice.def"), "atu_slice", PORTS, components, nets)
write_lef(os.path.join(args.out, "slice.lef"), "atu_slice", PORTS)

# Top: two slices and four ungated SLVT flops
flops = [f"t{index}" for index in range(4)]
components = [("u_slice0", "atu_slice"), ("u_slice1", "atu_slice"), ("data_buffer", "BUFx2_ASAP7_75t_R")]
components += [(flop, "DFFHQNx1_ASAP7_75t_SL") for flop in flops]
nets = {
    "clk": [("PIN", "clk"), ("u_slice0", "clk"), ("u_slice1", "clk")] + [(flop, "CLK") for flop in flops],
    "enable": [("PIN", "enable"), ("u_slice0", "enable"), ("u_slice1", "enable"), ("data_buffer", "A")],
    "data": [("data_buffer", "Y")] + [(flop, "D") for flop in flops],
}
write_def(os.path.join(args.out, "top.def"), "atu_top", PORTS, components, nets)
