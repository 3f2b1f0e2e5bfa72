#!/usr/bin/env python3
"""Four-state reset bench for a top level, from the ports of its RTL."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="RTL file that holds the top module")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--reset-cycles", type=int, default=40, help="clk cycles with both resets asserted")
parser.add_argument("--idle-cycles", type=int, default=200, help="clk cycles after the reset")
args = parser.parse_args()

with open(args.source) as handle:
    source = re.sub(r"//[^\n]*", "", handle.read())
header = re.search(rf"\bmodule\s+{args.top}\b.*?\((.*?)\);", source, re.DOTALL)
if not header:
    raise SystemExit(f"{args.source} has no module {args.top}")
ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)", header.group(1))
if not ports:
    raise SystemExit(f"no ports found in module {args.top}")

# Control outputs are the valids and readies. Idle inputs: valids low,
# readies high, and data unknown, as a fabric may drive anything while
# its valid is low.
controls = [name for direction, _, name in ports if direction == "output" and re.search(r"(valid|ready)$", name)]
if not controls:
    raise SystemExit(f"module {args.top} has no valid or ready output")
names = [name for _, _, name in ports]
if "clk" not in names:
    raise SystemExit(f"module {args.top} has no clk")

lines = []
lines.append("`timescale 1ns/100fs")
lines.append("module xprop_tb;")
lines.append("")
lines.append(f"  localparam int RESET_CYCLES = {args.reset_cycles};")
lines.append(f"  localparam int CYCLES = {args.reset_cycles + args.idle_cycles};")
lines.append("")

# Clocks: clk at 1.125 GHz, axi_clk divided by two with rising edges aligned
lines.append("  logic clk = 1'b0;")
lines.append("  logic axi_clk = 1'b0;")
lines.append("  initial begin")
lines.append("    forever begin")
lines.append("      #0.44445;")
lines.append("      clk = 1'b1;")
lines.append("      axi_clk = ~axi_clk;")
lines.append("      #0.44445;")
lines.append("      clk = 1'b0;")
lines.append("    end")
lines.append("  end")
lines.append("")
lines.append("  logic in_reset = 1'b1;")
for name in controls:
    lines.append(f"  wire {name};")
lines.append("")

connections = []
for direction, _, name in ports:
    if direction == "output":
        connections.append(f".{name}({name})" if name in controls else f".{name}()")
    elif name in ("clk", "axi_clk"):
        connections.append(f".{name}({name})")
    elif name.endswith("rst_n"):
        connections.append(f".{name}(!in_reset)")
    elif name.endswith("valid") or name == "scan_en":
        connections.append(f".{name}('0)")
    elif name.endswith("ready"):
        connections.append(f".{name}('1)")
    else:
        connections.append(f".{name}('x)")
lines.append(f"  {args.top} dut (")
lines.append(",\n".join(f"    {connection}" for connection in connections))
lines.append("  );")
lines.append("")

# Each output is sampled between edges. Its figures are the first cycle from
# which it stays known to the end, its value in the last cycle of the reset
# and its value at the end.
lines.append(f"  int known_from [{len(controls)}];")
lines.append(f"  logic values [{len(controls)}];")
lines.append(f"  logic in_reset_values [{len(controls)}];")
lines.append("  initial begin")
lines.append(f"    for (int i = 0; i < {len(controls)}; i++) begin")
lines.append("      known_from[i] = 0;")
lines.append("    end")
lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
lines.append("      @(negedge clk);")
for index, name in enumerate(controls):
    lines.append(f"      values[{index}] = {name};")
lines.append(f"      for (int i = 0; i < {len(controls)}; i++) begin")
lines.append("        if ($isunknown(values[i])) begin")
lines.append("          known_from[i] = cycle + 1;")
lines.append("        end")
lines.append("      end")
lines.append("      if (cycle == RESET_CYCLES - 1) begin")
lines.append("        in_reset_values = values;")
lines.append("        in_reset = 1'b0;")
lines.append("      end")
lines.append("    end")
lines.append("    $display(\"XPROP reset_cycles %0d cycles %0d\", RESET_CYCLES, CYCLES);")
for index, name in enumerate(controls):
    lines.append(f"    $display(\"XPROP output {name} known_from %0d in_reset %b after %b\",")
    lines.append(f"             known_from[{index}], in_reset_values[{index}], values[{index}]);")
lines.append("    $display(\"XPROP done\");")
lines.append("    $finish;")
lines.append("  end")
lines.append("")
lines.append("endmodule")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
