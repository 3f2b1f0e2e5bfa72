#!/usr/bin/env python3
"""Writes the bad case of the scan check: a small slice and top with two chains each."""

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

FLOP = "SDFHx1_ASAP7_75t_R"
SLICE_PORTS = [("clk", "INPUT"), ("rst_n", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
               ("scan_in[1]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]


def chain(nets, head, flops, tail):
    """Strings flops from the head net; the last output goes to tail."""
    nets.setdefault(head, [])
    net = head
    for flop in flops:
        nets[net].append((flop, "SI"))
        net = f"{flop}_scan"
        nets[net] = [(flop, "QN")]
    nets[net].append(tail)


# Slice: chain 0 is whole, and in chain 1 flop f6 has its scan enable tied
# low, so it takes its functional input in shift.
flops = [f"f{index}" for index in range(8)]
components = [("tie", "TIELOx1_ASAP7_75t_R")] + [(flop, FLOP) for flop in flops]
nets = {
    "clk": [("PIN", "clk")] + [(flop, "CLK") for flop in flops],
    "rst_n": [("PIN", "rst_n")],
    "scan_en": [("PIN", "scan_en")] + [(flop, "SE") for flop in flops if flop != "f6"],
    "low": [("tie", "L"), ("f6", "SE")] + [(flop, "D") for flop in flops],
    "chain_in_0": [("PIN", "scan_in[0]")],
    "chain_in_1": [("PIN", "scan_in[1]")],
}
chain(nets, "chain_in_0", flops[0:4], ("PIN", "scan_out[0]"))
chain(nets, "chain_in_1", flops[4:8], ("PIN", "scan_out[1]"))
write_def(os.path.join(args.out, "slice.def"), "atu_slice", SLICE_PORTS, components, nets)
write_lef(os.path.join(args.out, "slice.lef"), "atu_slice", SLICE_PORTS)

# Top: each chain passes one top flop, the slice's chain and another top flop.
flops = [f"t{index}" for index in range(4)]
components = [("u_slice0", "atu_slice"), ("tie", "TIELOx1_ASAP7_75t_R")] + [(flop, FLOP) for flop in flops]
nets = {
    "clk": [("PIN", "clk"), ("u_slice0", "clk")] + [(flop, "CLK") for flop in flops],
    "rst_n": [("PIN", "rst_n"), ("u_slice0", "rst_n")],
    "scan_en": [("PIN", "scan_en"), ("u_slice0", "scan_en")] + [(flop, "SE") for flop in flops],
    "low": [("tie", "L")] + [(flop, "D") for flop in flops],
    "chain_in_0": [("PIN", "scan_in[0]")],
    "chain_in_1": [("PIN", "scan_in[1]")],
    "slice_out_0": [("u_slice0", "scan_out[0]")],
    "slice_out_1": [("u_slice0", "scan_out[1]")],
}
chain(nets, "chain_in_0", ["t0"], ("u_slice0", "scan_in[0]"))
chain(nets, "slice_out_0", ["t1"], ("PIN", "scan_out[0]"))
chain(nets, "chain_in_1", ["t2"], ("u_slice0", "scan_in[1]"))
chain(nets, "slice_out_1", ["t3"], ("PIN", "scan_out[1]"))
write_def(os.path.join(args.out, "top.def"), "atu_top", SLICE_PORTS, components, nets)
