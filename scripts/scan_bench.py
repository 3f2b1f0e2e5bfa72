#!/usr/bin/env python3
"""Shift bench for the traced chains of one level."""

import argparse
import random
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the level, for its ports")
parser.add_argument("--chains", required=True, help="chains traced from the level's layout")
parser.add_argument("--out", required=True)
parser.add_argument("--bits", type=int, default=256, help="pattern bits shifted through each chain")
args = parser.parse_args()

# Ports of the level's module
with open(args.netlist) as handle:
    netlist = handle.read()
header = re.search(r"^module\s+(\w+)", netlist, re.MULTILINE)
if not header:
    raise SystemExit(f"{args.netlist} holds no module")
top = header.group(1)
body = netlist[header.end():netlist.index("endmodule", header.end())]
ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.MULTILINE)

chains = {}
with open(args.chains) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "chain":
            chains[int(words[1])] = (int(words[2]), int(words[3]) % 2)
if not chains or sorted(chains) != list(range(len(chains))):
    raise SystemExit(f"{args.chains} holds no whole set of chains")
count = len(chains)
longest = max(length for length, _ in chains.values())
shifts = longest + args.bits

# Patterns: a fixed random stream for each chain, with every pair of
# neighbouring values in it
generator = random.Random(7)
patterns = []
for chain in range(count):
    bits = "0011" + "".join(generator.choice("01") for _ in range(args.bits - 4))
    patterns.append(bits)

lines = []
lines.append("`timescale 1ns/10ps")
lines.append("module scan_tb;")
lines.append("")
lines.append(f"  localparam int CHAINS = {count};")
lines.append(f"  localparam int BITS = {args.bits};")
lines.append(f"  localparam int SHIFTS = {shifts};")
lines.append("  int lengths [CHAINS] = '{" + ", ".join(str(chains[c][0]) for c in range(count)) + "};")
lines.append("  bit inverted [CHAINS] = '{" + ", ".join(str(chains[c][1]) for c in range(count)) + "};")
lines.append("  bit [BITS-1:0] patterns [CHAINS] = '{")
lines.append(",\n".join(f"    {args.bits}'b{bits[::-1]}" for bits in patterns))
lines.append("  };")
lines.append("")

# Shift mode at 100 MHz, both clocks in phase, resets released
lines.append("  logic clock = 1'b0;")
lines.append("  always #5 clock = ~clock;")
lines.append("")
connections = []
for direction, msb, lsb, name in ports:
    width = f"[{msb}:{lsb}] " if msb else ""
    if direction == "output":
        if name == "scan_out":
            lines.append(f"  wire {width}scan_out;")
            connections.append(f".scan_out(scan_out)")
        continue
    if name in ("clk", "axi_clk"):
        connections.append(f".{name}(clock)")
    elif name == "scan_en":
        connections.append(".scan_en(1'b1)")
    elif name == "scan_in":
        lines.append(f"  logic {width}scan_in = '0;")
        connections.append(".scan_in(scan_in)")
    elif name.endswith("rst_n"):
        connections.append(f".{name}(1'b1)")
    else:
        connections.append(f".{name}('0)")
lines.append("")
lines.append(f"  {top} dut (")
lines.append(",\n".join(f"    {connection}" for connection in connections))
lines.append("  );")
lines.append("")

# Bit n enters before edge n and leaves chain c after edge n + length - 1.
lines.append("  int matched [CHAINS];")
lines.append("  int first_miss [CHAINS];")
lines.append("  initial begin")
lines.append("    for (int c = 0; c < CHAINS; c++) begin")
lines.append("      matched[c] = 0;")
lines.append("      first_miss[c] = -1;")
lines.append("      scan_in[c] = patterns[c][0];")
lines.append("    end")
lines.append("    for (int edge_count = 0; edge_count < SHIFTS; edge_count++) begin")
lines.append("      @(negedge clock);")
lines.append("      for (int c = 0; c < CHAINS; c++) begin")
lines.append("        int bit_index;")
lines.append("        bit_index = edge_count - lengths[c] + 1;")
lines.append("        if (bit_index >= 0 && bit_index < BITS) begin")
lines.append("          if (scan_out[c] === (patterns[c][bit_index] ^ inverted[c])) begin")
lines.append("            matched[c]++;")
lines.append("          end else if (first_miss[c] < 0) begin")
lines.append("            first_miss[c] = bit_index;")
lines.append("          end")
lines.append("        end")
lines.append("        scan_in[c] = edge_count + 1 < BITS ? patterns[c][edge_count + 1] : 1'b0;")
lines.append("      end")
lines.append("    end")
lines.append("    for (int c = 0; c < CHAINS; c++) begin")
lines.append("      $display(\"SCAN chain %0d flops %0d inverted %0d matched %0d of %0d first_miss %0d\",")
lines.append("               c, lengths[c], inverted[c], matched[c], BITS, first_miss[c]);")
lines.append("    end")
lines.append("    $display(\"SCAN done\");")
lines.append("    $finish;")
lines.append("  end")
lines.append("")
lines.append("endmodule")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
