#!/usr/bin/env python3
"""Writes the netlists and parasitics of the timing checks' bad case: a top with two small slices.

The slice budgets 300 ps for its input. The top feeds u_slice0 through two
buffers and u_slice1 through sixty, which miss both that budget and the
clock period. Each level's constraints and modes are beside this script."""

import argparse
import os

BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the case, with a sign-off folder for each level")
args = parser.parse_args()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def spef(design, nets):
    """Parasitics of a small net each: 0.5 fF at a node joined to every pin by 10 ohms."""
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS",
             "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", ""]
    for net, pins in nets.items():
        lines += [f"*D_NET {net} 0.5", "*CONN"]
        for pin, direction in pins:
            lines.append(f"*P {pin} {direction}" if ":" not in pin else f"*I {pin} {direction}")
        lines += ["*CAP", f"1 {net}:1 0.5", "*RES"]
        for index, (pin, _) in enumerate(pins, 1):
            lines.append(f"{index} {pin} {net}:1 0.01")
        lines += ["*END", ""]
    return "\n".join(lines)


slice_netlist = f"""module atu_slice (clk, d_in, q_out);
 input clk;
 input d_in;
 output q_out;
 wire d_buffered;
 wire q_flop;
 {BUFFER} in_buffer (.A(d_in), .Y(d_buffered));
 {FLOP} flop (.CLK(clk), .D(d_buffered), .QN(q_flop));
 {BUFFER} out_buffer (.A(q_flop), .Y(q_out));
endmodule
"""

lines = ["module atu_top (clk, d, q);", " input clk;", " input d;", " output q;"]
cells = [f" {FLOP} launch (.CLK(clk), .D(d), .QN(chain_0));"]
for index in range(60):
    cells.append(f" {BUFFER} chain_buffer_{index} (.A(chain_{index}), .Y(chain_{index + 1}));")
cells.append(" atu_slice u_slice0 (.clk(clk), .d_in(chain_2), .q_out(slice_0_out));")
cells.append(" atu_slice u_slice1 (.clk(clk), .d_in(chain_60), .q_out(slice_1_out));")
cells.append(f" {FLOP} capture_0 (.CLK(clk), .D(slice_0_out), .QN(q));")
cells.append(f" {FLOP} capture_1 (.CLK(clk), .D(slice_1_out), .QN(unused));")
wires = [f" wire chain_{index};" for index in range(61)] + [" wire slice_0_out;", " wire slice_1_out;", " wire unused;"]
top_netlist = "\n".join(lines + wires + cells + ["endmodule", ""])

write(os.path.join(args.out, "slice/layout/final.v"), slice_netlist)
write(os.path.join(args.out, "top/layout/final.v"), top_netlist)
# Nets and their pins: a port's pin is named as the port, a cell's as
# instance:pin, with the direction seen from the net.
slice_nets = {
    "clk": [("clk", "I"), ("flop:CLK", "I")],
    "d_in": [("d_in", "I"), ("in_buffer:A", "I")],
    "d_buffered": [("in_buffer:Y", "O"), ("flop:D", "I")],
    "q_flop": [("flop:QN", "O"), ("out_buffer:A", "I")],
    "q_out": [("out_buffer:Y", "O"), ("q_out", "O")],
}
top_nets = {
    "clk": [("clk", "I"), ("launch:CLK", "I"), ("capture_0:CLK", "I"), ("capture_1:CLK", "I"),
            ("u_slice0:clk", "I"), ("u_slice1:clk", "I")],
    "unused": [("capture_1:QN", "O")],
    "d": [("d", "I"), ("launch:D", "I")],
    "q": [("capture_0:QN", "O"), ("q", "O")],
    "slice_0_out": [("u_slice0:q_out", "O"), ("capture_0:D", "I")],
    "slice_1_out": [("u_slice1:q_out", "O"), ("capture_1:D", "I")],
    "chain_0": [("launch:QN", "O"), ("chain_buffer_0:A", "I")],
}
for index in range(1, 61):
    pins = [(f"chain_buffer_{index - 1}:Y", "O")]
    if index < 60:
        pins.append((f"chain_buffer_{index}:A", "I"))
    if index == 2:
        pins.append(("u_slice0:d_in", "I"))
    if index == 60:
        pins.append(("u_slice1:d_in", "I"))
    top_nets[f"chain_{index}"] = pins
for corner in ("SS", "FF", "TT"):
    write(os.path.join(args.out, f"slice/parasitics/{corner}.spef"), spef("atu_slice", slice_nets))
    write(os.path.join(args.out, f"top/parasitics/{corner}.spef"), spef("atu_top", top_nets))

