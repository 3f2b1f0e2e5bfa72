#!/usr/bin/env python3
"""Bus plan of the top: the specification's stations and cycles with the routed wire of each hop."""

import argparse
import csv
import os
import sys

# Hops in the order of the data flow: key, level measured, bus, stations,
# cycles, route. Every hop runs from one register to the next in one cycle.
PLAN = [
    ("fabric_request_pins", "atu_top", "fabric request, pins to slice p",
     "F in slice p", "1", "north edge, pins above slice p"),
    ("fabric_request_feedthrough", "atu_slice", "fabric request through slice p",
     "F in slice p", "1", "feedthrough over slice p"),
    ("request_crossbar_in", "atu_top", "request crossbar in, slice p to the queues below every slice",
     "X queues below slice s", "1", "south strip"),
    ("request_crossbar_out", "atu_top", "request crossbar out, queues to slice s",
     "S0 in slice s", "1", "south strip, below slice s"),
    ("faults", "atu_top", "faults, slice s to the queues below every slice",
     "R queues below slice p", "1", "south strip"),
    ("response_crossbar_out", "atu_top", "response crossbar out, queues to slice p",
     "response station in slice p", "1", "south strip, below slice p"),
    ("fabric_response_feedthrough", "atu_slice", "fabric response through slice p",
     "response station in slice p", "1", "feedthrough over slice p"),
    ("fabric_response_pins", "atu_top", "fabric response, slice p to pins",
     "response station in slice p", "1", "north edge, pins above slice p"),
    ("egress_commands", "atu_top", "egress commands, slice s to the queues at every media port",
     "EQ queues at media port c", "1 (EQ, then E)", "south strip"),
    ("engine_commands", "atu_top", "engine commands to the queues at every media port",
     "EQ queues at media port c", "1", "south strip"),
    ("media_commands", "atu_top", "media commands, E to the pins of port c",
     "E at the pins", "1", "south edge, below slice c"),
    ("copy_read_pins", "atu_top", "copy read data, pins of port c to its pin register",
     "pin register", "1", "south edge, below slice c"),
    ("copy_read_data", "atu_top", "copy read data, pin register to the staging station",
     "one station, then the staging macros", "1", "south strip, to both ends"),
    ("copy_write_data", "atu_top", "copy write data, staging read station to the pin registers",
     "pin register of every port", "1", "south strip, from both ends"),
    ("copy_write_pins", "atu_top", "copy write data, pin register to the pins of port c",
     "pin register at the pins", "1", "south edge, below slice c"),
    ("broadcast_engine", "atu_top", "broadcast, engine station to the stations below every slice",
     "one beside the engine, one below each slice", "1 (3 to S0 of every slice)", "south strip"),
    ("broadcast_slices", "atu_top", "broadcast, station to slice s",
     "input register of slice s", "1 (3 to S0 of every slice)", "south strip, below slice s"),
    ("fence_status", "atu_top", "fence status, slice s to the engine",
     "one below slice s, one beside the engine", "1 (3 in all)", "south strip"),
    ("table_port", "atu_top", "table port, control block to the slices",
     "output register of the control block", "1", "south strip"),
    ("table_answers", "atu_top", "table answers and error events, slices to the control block",
     "output registers of each slice", "1", "south strip"),
    ("axi", "atu_top", "AXI4-Lite, pins to the slave",
     "AXI slave registers", "1 of axi_clk", "south edge, centre"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--measured", nargs="+", required=True, help="files that bus_plan.tcl wrote, one a level")
parser.add_argument("--run", required=True, help="the layout that the figures come from, as the table names it")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
parser.add_argument("--share", type=float, default=5.0, help="least share of a hop's wire for a layer to be named, %")
args = parser.parse_args()


def fail(text):
    sys.exit(f"bus_plan: {text}")


# Measurements by level and bus
measured = {}
channels = {}
for path in args.measured:
    level = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "level":
                level = words[1]
                channels[level] = []
                continue
            if level is None:
                fail(f"{path}:{number} comes before the level line")
            if words[0] == "channel":
                channels[level].append([float(value) for value in words[1:]])
            elif words[0] == "bus":
                figures = dict(zip(words[2::2], words[3::2]))
                measured[(level, words[1])] = {"figures": figures, "copies": {}, "layers": {}}
            elif words[0] == "copy":
                measured[(level, words[1])]["copies"][words[2]] = int(words[3])
            elif words[0] == "layer":
                measured[(level, words[1])]["layers"][words[2]] = float(words[3])
            else:
                fail(f"{path}:{number} cannot be read: {line.strip()!r}")

rows = []
for key, level, title, stations, cycles, route in PLAN:
    if (level, key) not in measured:
        fail(f"no measurement of {key} in {level}")
    bus = measured[(level, key)]
    figures = bus["figures"]
    if int(figures["bits"]) == 0:
        fail(f"{key} has no routed bit")
    # bus_plan.tcl gives each layer's length, and apart from it the part of
    # that layer's wire inside a channel between slices as channel_<layer>.
    layers = {name: value for name, value in bus["layers"].items() if not name.startswith("channel_")}
    in_channels = sum(value for name, value in bus["layers"].items() if name.startswith("channel_"))
    total = sum(layers.values())
    if total <= 0.0:
        fail(f"{key} has no routed wire")
    shares = sorted(((100.0 * value / total, name) for name, value in layers.items()), reverse=True)
    named = [f"{name} {share:.0f}%" for share, name in shares if share >= args.share]

    # Width: pins at each copy, and the distinct wires when copies share one
    sizes = sorted(set(bus["copies"].values()))
    copies = len(bus["copies"])
    if level == "atu_slice":
        width = " + ".join(f"{count} {side}" for side, count in sorted(bus["copies"].items()))
    elif len(sizes) == 1 and copies > 1:
        width = f"{sizes[0]}, {copies} of them"
    else:
        width = str(int(figures["pins"]))
    if int(figures["bits"]) != int(figures["pins"]):
        width += f" ({figures['bits']} wires)"

    row = {
        "bus": title,
        "key": key,
        "level": level,
        "width": width,
        "pins": int(figures["pins"]),
        "wires": int(figures["bits"]),
        "nets": int(figures["nets"]),
        "layers": ", ".join(named),
        "wire_um": float(figures["total_um"]),
        "mean_bit_um": float(figures["mean_um"]),
        "longest_bit_um": float(figures["max_um"]),
        "channel_um": in_channels,
        "stations": stations,
        "cycles": cycles,
        "route": route,
    }
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        row[f"{layer}_um"] = layers.get(layer, 0.0)
    rows.append(row)

extra = sorted(set(measured) - {(level, key) for key, level, *_ in PLAN})
if extra:
    fail(f"measured buses missing from the plan: {extra}")

os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
with open(args.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    for row in rows:
        writer.writerow({name: f"{value:.1f}" if isinstance(value, float) else value for name, value in row.items()})

# Table for the integration notes
top_channels = channels.get("atu_top", [])
lines = [
    "Bus plan",
    "========",
    "",
    f"Measured on {args.run}. Wire is the routed centre line of every net of a hop, from the",
    "register or pin at one end through its repeaters to the next register, logic or pin.",
    f"Layers carrying at least {args.share:.0f}% of a hop's wire are named, largest first.",
    f"The top has {len(top_channels)} channels between slices, "
    + ", ".join(f"{right - left:.2f} um" for left, bottom, right, top in top_channels) + " wide.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 26 12 22 9 9 18 8 16",
    "",
    "   * - Bus",
    "     - Width",
    "     - Layers",
    "     - Mean bit, um",
    "     - Longest bit, um",
    "     - Stations",
    "     - Cycles",
    "     - Route",
]
for row in rows:
    route = row["route"]
    if row["channel_um"] > 0.0:
        route += f" ({row['channel_um']:.0f} um of wire in channels)"
    lines += [
        f"   * - {row['bus']}",
        f"     - {row['width']}",
        f"     - {row['layers']}",
        f"     - {row['mean_bit_um']:.0f}",
        f"     - {row['longest_bit_um']:.0f}",
        f"     - {row['stations']}",
        f"     - {row['cycles']}",
        f"     - {route}",
    ]
with open(args.rst, "w") as handle:
    handle.write("\n".join(lines) + "\n")
