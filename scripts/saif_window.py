#!/usr/bin/env python3
"""Activity of each net in a window, from two SAIF files that run to the end of one simulation."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def parse(path):
    """Gives the duration and {path: (T1, TC)} of every net below the scope's first instance."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0

    def group():
        nonlocal position
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(group())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    tree = group()
    if not tree or tree[0] != "SAIFILE":
        raise SystemExit(f"{path} is no SAIF file")
    duration = None
    scale = None
    nets = {}

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    def walk(node, prefix):
        for item in node[2:]:
            if not isinstance(item, list):
                continue
            if item[0] == "NET":
                for net in item[1:]:
                    states = {field[0]: int(field[1]) for field in net[1:]}
                    nets[prefix + unescape(net[0])] = (states.get("T1", 0), states.get("TC", 0))
            elif item[0] == "INSTANCE":
                walk(item, prefix + unescape(item[1]) + "/")

    roots = []
    for item in tree[1:]:
        if isinstance(item, list) and item[0] == "DURATION":
            duration = int(item[1])
        elif isinstance(item, list) and item[0] == "TIMESCALE":
            scale = " ".join(item[1:])
        elif isinstance(item, list) and item[0] == "INSTANCE":
            roots.append(item)

    # The scope is the chain of single instances from the top of the file.
    node = roots[0] if len(roots) == 1 else None
    while node is not None:
        children = [item for item in node[2:] if isinstance(item, list) and item[0] == "INSTANCE"]
        has_nets = any(isinstance(item, list) and item[0] == "NET" for item in node[2:])
        if has_nets or len(children) != 1:
            break
        node = children[0]
    if node is None or duration is None or scale not in ("1 ps", "1ps"):
        raise SystemExit(f"{path} has no single scope, duration or a time scale of 1 ps")
    walk(node, "")
    return duration, nets


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="SAIF from the window's start")
parser.add_argument("--end", required=True, help="SAIF from the window's end")
parser.add_argument("--window-ps", type=int, required=True, help="length of the window")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start_duration, start_nets = parse(args.start)
end_duration, end_nets = parse(args.end)
duration = start_duration - end_duration
if abs(duration - args.window_ps) > 0.01 * args.window_ps:
    sys.exit(f"the files span {duration} ps between them, the window is {args.window_ps} ps")
missing = [name for name in start_nets if name not in end_nets]
if missing:
    sys.exit(f"{len(missing)} nets are in {args.start} alone, first {missing[0]}")

# Density in transitions per ps and duty, one net or macro pin a line
with open(args.out, "w") as handle:
    handle.write(f"duration {duration}\n")
    for name, (high, toggles) in start_nets.items():
        end_high, end_toggles = end_nets[name]
        density = (toggles - end_toggles) / duration
        duty = (high - end_high) / duration
        handle.write(f"{name} {density:.6g} {min(max(duty, 0.0), 1.0):.4f}\n")
