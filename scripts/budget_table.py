#!/usr/bin/env python3
"""Port budgets of the slice with the slack that each placement in the top gives its ports."""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the slice's functional constraints")
parser.add_argument("--lef", required=True, help="the slice's abstract, for its ports")
parser.add_argument("--sessions", required=True,
                    help="folder of the budget check's timing sessions (alone_MODE_CORNER.txt, flat_MODE_CORNER.txt)")
parser.add_argument("--modes", nargs="+", default=["func", "scan"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
parser.add_argument("--run", required=True, help="the layouts and extraction that the sessions timed")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"budget_table: {text}")


# Budgets as the constraints set them
with open(args.sdc) as handle:
    sdc = handle.read()
period = re.search(r"create_clock\s.*-period\s+([\d.]+)", sdc)
clock_name = re.search(r"create_clock\s.*-name\s+(\S+)", sdc)
setup_uncertainty = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", sdc)
hold_uncertainty = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)", sdc)
if not (period and clock_name and setup_uncertainty and hold_uncertainty):
    fail(f"{args.sdc} gives no clock period or uncertainty")
period = float(period.group(1))
clock_name = clock_name.group(1)
setup_uncertainty = float(setup_uncertainty.group(1))
hold_uncertainty = float(hold_uncertainty.group(1))

groups = {}
delays = []
group = ""
for line in sdc.splitlines():
    line = line.strip()
    if line.startswith("#"):
        label = line.lstrip("# ").strip()
        if label:
            group = label
        continue
    match = re.match(r"set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", line)
    if match:
        groups[match.group(1)] = (match.group(2).split(), group)
        continue
    match = re.match(r"set_(input|output)_delay\s.*-(max|min)\s+([-\d.]+)\s+\$(\w+)$", line)
    if match:
        direction, side, value, name = match.groups()
        if name not in groups:
            fail(f"{args.sdc}: ${name} is used before it is set")
        delays.append((direction, side, float(value), groups[name]))
        continue
    match = re.match(r"set_(input|output)_delay\s.*-(max|min)\s+([-\d.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]$", line)
    if match:
        direction, side, value, listed, single = match.groups()
        delays.append((direction, side, float(value), ((listed or single).split(), group)))
        continue
    if re.match(r"set_(input|output)_delay\s", line):
        fail(f"{args.sdc}: a delay cannot be read: {line!r}")


def budget(direction, bit):
    """Outside max and min of one port bit, and the constraints' group that set them."""
    found = {}
    label = ""
    for delay_direction, side, value, (patterns, group_label) in delays:
        if delay_direction == direction and any(fnmatch.fnmatchcase(bit, pattern) for pattern in patterns):
            found[side] = value
            label = group_label
    return found.get("max"), found.get("min"), label


# Session figures: {(mode, corner, kind): (means, pins)}
def read_session(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    means = {}
    pins = {}
    clocks = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in ("slack", "parasitics"):
                continue
            if words[0] == "clock" and len(words) == 2:
                clocks.add(words[1])
            elif words[0] == "mean" and len(words) == 4:
                means[words[1]] = float(words[2])
            elif words[0] == "pin" and len(words) == 13:
                values = []
                for text in words[5:]:
                    value = None if text == "none" else float(text)
                    values.append(None if value is None or math.isinf(value) or math.isnan(value) else value)
                pins.setdefault(words[1], {}).setdefault((words[2], words[3]), []).append(values)
            else:
                fail(f"{path}:{number} cannot be read: {line.strip()!r}")
    if not pins:
        fail(f"{path} holds no port figures; the session ran without its boundary report")
    return means, pins, clocks


sessions = {}
for mode in args.modes:
    for corner in args.corners:
        for kind in ("alone", "flat"):
            sessions[(mode, corner, kind)] = read_session(os.path.join(args.sessions, f"{kind}_{mode}_{corner}.txt"))

alone_means, alone_pins, alone_clocks = sessions[(args.modes[0], args.corners[0], "alone")]
if "alone" not in alone_pins:
    fail("the slice alone gave no port figures")
placements = sorted(place for place in sessions[(args.modes[0], args.corners[0], "flat")][1] if place.startswith("u_slice"))
if not placements:
    fail("the flat sessions hold no placement of the slice")


def port_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


# Ports of the abstract, each with its bits
if not os.path.isfile(args.lef):
    fail(f"missing {args.lef}")
with open(args.lef) as handle:
    lef = handle.read()
ports = {}
for bit, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.MULTILINE | re.DOTALL):
    use = re.search(r"USE (\w+)", block)
    direction = re.search(r"DIRECTION (\w+)", block)
    if bit in alone_clocks or (use and use.group(1) != "SIGNAL") or not direction:
        continue
    entry = ports.setdefault(port_of(bit), {"direction": direction.group(1).lower(), "bits": set()})
    entry["bits"].add(bit)
if not ports:
    fail(f"{args.lef} has no signal pin")


def worst(values, indices):
    found = [values[index] for index in indices if values[index] is not None]
    return min(found) if found else None


rows = []
for port, entry in ports.items():
    direction = entry["direction"]
    budgets = {budget(direction, bit) for bit in entry["bits"]}
    if len(budgets) != 1:
        fail(f"{port}: its bits have different budgets {sorted(budgets, key=str)}")
    outside_max, outside_min, label = budgets.pop()
    if outside_max is None or outside_min is None:
        fail(f"{port}: the constraints give it no input or output delay")
    row = {
        "port": port,
        "direction": direction,
        "width": len(entry["bits"]),
        "group": label,
        "clock": clock_name,
        "outside_max_ps": outside_max,
        "outside_min_ps": outside_min,
        "inside_max_ps": period - outside_max - setup_uncertainty,
        "hold_uncertainty_ps": hold_uncertainty,
        "clock_arrival_alone_ps": alone_means.get("alone"),
    }

    # Worst over every bit, mode and corner
    timed = set()
    for place in placements:
        setup = None
        hold = None
        cases = {}
        for mode in args.modes:
            for corner in args.corners:
                means, pins, _ = sessions[(mode, corner, "flat")]
                for bit in entry["bits"]:
                    # A bit without a cell behind it, such as a constant
                    # output, has no figures in either session.
                    figures = pins.get(place, {}).get((direction, bit))
                    if figures is None:
                        if (direction, bit) in alone_pins["alone"]:
                            fail(f"{place}/{bit} is missing in the flat session {mode} {corner}")
                        continue
                    timed.add(bit)
                    for values in figures:
                        bit_setup = worst(values, (4, 5))
                        bit_hold = worst(values, (6, 7))
                        if bit_setup is not None and (setup is None or bit_setup < setup):
                            setup = bit_setup
                            cases["setup"] = f"{mode} {corner}"
                        if bit_hold is not None and (hold is None or bit_hold < hold):
                            hold = bit_hold
                            cases["hold"] = f"{mode} {corner}"
        row[f"setup_{place}_ps"] = setup
        row[f"setup_{place}_case"] = cases.get("setup", "")
        row[f"hold_{place}_ps"] = hold
        row[f"hold_{place}_case"] = cases.get("hold", "")
    row["timed_bits"] = len(timed)
    rows.append(row)

order = {label: index for index, (_, _, _, (_, label)) in enumerate(delays)}
rows.sort(key=lambda row: (order.get(row["group"], 0), row["direction"], row["port"]))


def text(value, digits=1):
    if value is None:
        return ""
    return f"{value:.{digits}f}" if isinstance(value, float) else str(value)


os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
with open(args.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    for row in rows:
        writer.writerow({name: text(value) for name, value in row.items()})

# Rendering for the integration notes
first = f"{args.modes[0]} {args.corners[0]}"
arrivals = [f"{alone_means.get('alone', float('nan')):.1f} ps alone"]
flat_means = sessions[(args.modes[0], args.corners[0], "flat")][0]
arrivals += [f"{flat_means.get(place, float('nan')):.1f} ps in {place}" for place in placements]
short = [place.replace("u_slice", "") for place in placements]
lines = [
    "Slice port budgets",
    "==================",
    "",
    f"Timed on {args.run}.",
    f"Budgets count from the mean arrival of ``{clock_name}`` at the slice's flops, which at {first}",
    "is " + ", ".join(arrivals) + ".",
    f"Inside is the {period:g} ps period less the outside delay and {setup_uncertainty:g} ps of setup uncertainty.",
    f"Every minimum outside is as given, with {hold_uncertainty:g} ps of hold uncertainty.",
    "Slack is that of the flat run at the port's first or last cell inside the slice, the worst",
    f"of its bits in the modes {', '.join(args.modes)} at the corners {', '.join(args.corners)}.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Port",
    "     - Dir.",
    "     - Width",
    "     - Outside max, ps",
    "     - Inside max, ps",
    "     - Setup slack in u_slice" + "/".join(short) + ", ps",
    "     - Hold slack in u_slice" + "/".join(short) + ", ps",
]
for row in rows:
    setups = " / ".join(text(row[f"setup_{place}_ps"]) for place in placements)
    holds = " / ".join(text(row[f"hold_{place}_ps"]) for place in placements)
    if all(row[f"setup_{place}_ps"] is None for place in placements):
        setups = "no timed path"
    if all(row[f"hold_{place}_ps"] is None for place in placements):
        holds = "no timed path"
    width = str(row["width"])
    if row["timed_bits"] != row["width"]:
        width += f" ({row['timed_bits']} with a cell)"
    lines += [
        f"   * - ``{row['port']}``",
        f"     - {dict(input='in', output='out')[row['direction']]}",
        f"     - {width}",
        f"     - {text(row['outside_max_ps'], 0)}",
        f"     - {text(row['inside_max_ps'], 0)}",
        f"     - {setups}",
        f"     - {holds}",
    ]
with open(args.rst, "w") as handle:
    handle.write("\n".join(lines) + "\n")
