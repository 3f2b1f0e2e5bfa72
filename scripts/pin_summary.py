#!/usr/bin/env python3
"""Pins of a level's abstract by bus: edge, layers and where they lie along the edge."""

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--run", required=True, help="the layout that wrote the abstract")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"pin_summary: {text}")


if not os.path.isfile(args.lef):
    fail(f"missing {args.lef}")
with open(args.lef) as handle:
    text = handle.read()

macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL)
if not macro:
    fail(f"{args.lef} holds no macro")
name, body = macro.group(1), macro.group(2)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
if not size:
    fail(f"{args.lef} gives no size")
width, height = float(size.group(1)), float(size.group(2))

groups = {}
supplies = {}
for pin, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.MULTILINE | re.DOTALL):
    use = re.search(r"USE (\w+)", block)
    direction = re.search(r"DIRECTION (\w+)", block)
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes.append((layer, *map(float, words[1:5])))
    if not shapes:
        fail(f"pin {pin} has no shape")
    if use and use.group(1) in ("POWER", "GROUND"):
        entry = supplies.setdefault(pin, {})
        for layer, *_ in shapes:
            entry[layer] = entry.get(layer, 0) + 1
        continue

    # Edge of the pin's first shape
    layer, left, bottom, right, top = shapes[0]
    gaps = {"south": bottom, "north": height - top, "west": left, "east": width - right}
    edge = min(gaps, key=gaps.get)
    position = (left + right) / 2 if edge in ("south", "north") else (bottom + top) / 2
    bus = re.sub(r"\[\d+\]$", "", pin)
    entry = groups.setdefault(bus, {"direction": direction.group(1).lower() if direction else "",
                                    "pins": 0, "edges": set(), "layers": {}, "low": position, "high": position})
    entry["pins"] += 1
    entry["edges"].add(edge)
    entry["layers"][layer] = entry["layers"].get(layer, 0) + 1
    entry["low"] = min(entry["low"], position)
    entry["high"] = max(entry["high"], position)

rows = []
for bus, entry in sorted(groups.items(), key=lambda item: (sorted(item[1]["edges"]), item[1]["low"], item[0])):
    rows.append({
        "bus": bus,
        "direction": entry["direction"],
        "pins": entry["pins"],
        "edge": " ".join(sorted(entry["edges"])),
        "layers": " ".join(f"{layer}:{count}" for layer, count in sorted(entry["layers"].items())),
        "from_um": f"{entry['low']:.3f}",
        "to_um": f"{entry['high']:.3f}",
    })
if not rows:
    fail(f"{args.lef} has no signal pin")

os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
with open(args.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

lines = [
    f"Pins of ``{name}``",
    "=" * (len(name) + 12),
    "",
    f"From the abstract of {args.run}. The outline is {width:g} x {height:g} um.",
    "Positions run west to east on the north and south edges and south to north on the others,",
    "from the block's lower left corner.",
    "",
]
for supply, layers in sorted(supplies.items()):
    lines.append(f"* ``{supply}``: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))
lines += [
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Pins",
    "     - Dir.",
    "     - Count",
    "     - Edge",
    "     - Layers",
    "     - From, um",
    "     - To, um",
]
for row in rows:
    lines += [
        f"   * - ``{row['bus']}``",
        f"     - {row['direction']}",
        f"     - {row['pins']}",
        f"     - {row['edge']}",
        f"     - {row['layers'].replace(' ', ', ')}",
        f"     - {row['from_um']}",
        f"     - {row['to_um']}",
    ]
with open(args.rst, "w") as handle:
    handle.write("\n".join(lines) + "\n")
