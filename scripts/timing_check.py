#!/usr/bin/env python3
"""Flat timing across the top and its slices, and the slice budgets in every placement."""

import argparse
import math
import os
import tomllib

import checklib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CORNERS = ["SS", "FF", "TT"]

parser = argparse.ArgumentParser()
parser.add_argument("--check", choices=["flat", "budgets"], required=True)
parser.add_argument("--slice-out", required=True, help="sign-off folder of the slice")
parser.add_argument("--top-out", required=True, help="sign-off folder of the top")
parser.add_argument("--config-dir", default=os.path.join(ROOT, "signoff"),
                    help="sign-off configurations of both levels, for their modes")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

report = checklib.Report("flat_timing" if args.check == "flat" else "budgets")
os.makedirs(args.out, exist_ok=True)


def modes(level):
    """Modes and their constraints, as the level's sign-off configuration gives them."""
    with open(os.path.join(args.config_dir, f"{level}.toml"), "rb") as handle:
        config = tomllib.load(handle)
    return {mode["name"]: [os.path.join(ROOT, sdc) for sdc in mode["sdc"]] for mode in config.get("mode", [])}


def session(name, corner, netlists, top, spef, block_spef, sdc, boundary):
    """One timing session; gives the lines it wrote, or None."""
    result = os.path.join(args.out, f"{name}.txt")
    if os.path.exists(result):
        os.remove(result)
    env = {
        "TIMING_LIBS": " ".join(checklib.liberty(corner, os.path.join(args.out, "liberty"))),
        "TIMING_NETLISTS": " ".join(netlists),
        "TIMING_TOP": top,
        "TIMING_BLOCK": "atu_slice",
        "TIMING_SPEF": spef,
        "TIMING_BLOCK_SPEF": block_spef,
        "TIMING_SDC": " ".join(sdc),
        "TIMING_OUT": result,
        "TIMING_PATHS": os.path.join(args.out, name),
    }
    if boundary:
        env["TIMING_BOUNDARY"] = "1"
    command = [os.path.join(ROOT, "tools/timer.sh"), os.path.join(HERE, "flat_timing.tcl")]
    if not checklib.run(report, name, command, os.path.join(args.out, f"{name}.log"), args.timeout, env):
        return None
    if not checklib.need_files(report, name, [result]):
        return None
    with open(result) as handle:
        return [line.split() for line in handle if line.strip()]


def number(text):
    value = float(text)
    return None if math.isinf(value) or math.isnan(value) else value


def slacks(name, lines):
    found = {}
    for words in lines:
        if words[0] == "slack" and len(words) == 4:
            found[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "parasitics" and len(words) == 4:
            found["parasitics"] = (int(words[1]), int(words[2]), int(words[3]))
        else:
            report.fail(name, f"a line cannot be read: {' '.join(words)!r}")
            return None
    if set(found) != {"setup", "hold", "parasitics"}:
        report.fail(name, "the session gave no setup and hold slack or no parasitics")
        return None
    return found


def boundary(name, lines):
    """Mean clock arrival and pin figures of each place: {place: (mean, {(port, leaf): values})}."""
    places = {}
    clocks = set()
    for words in lines:
        if words[0] in ("slack", "parasitics"):
            continue
        if words[0] == "clock" and len(words) == 2:
            clocks.add(words[1])
        elif words[0] == "mean" and len(words) == 4:
            places.setdefault(words[1], [None, {}])[0] = float(words[2])
        elif words[0] == "pin" and len(words) == 13:
            values = [None if value == "none" else number(value) for value in words[5:]]
            places.setdefault(words[1], [None, {}])[1][(words[2], words[3], words[4])] = values
        else:
            report.fail(name, f"a line cannot be read: {' '.join(words)!r}")
            return None, None
    return places, clocks


def margins(alone, alone_mean, flat, flat_mean, clocks):
    """Worst setup and hold margins of one placement against the slice's own budgets, in ps.

    Inputs compare arrivals at the first cell behind the port, outputs the
    time left to the outside (arrival plus slack) at the last cell ahead of
    it, each counted from the mean clock arrival at the slice's flops."""
    worst = {"setup": (math.inf, ""), "hold": (math.inf, "")}
    compared = 0
    for key, own in alone.items():
        direction, port, leaf = key
        if port in clocks or key not in flat:
            continue
        other = flat[key]
        for edge in (0, 1):
            arrival_max, arrival_min = own[edge], own[2 + edge]
            slack_max, slack_min = own[4 + edge], own[6 + edge]
            flat_arrival_max, flat_arrival_min = other[edge], other[2 + edge]
            flat_slack_max, flat_slack_min = other[4 + edge], other[6 + edge]
            if direction == "input":
                setup = None if None in (arrival_max, flat_arrival_max) else \
                    (arrival_max - alone_mean) - (flat_arrival_max - flat_mean)
                hold = None if None in (arrival_min, flat_arrival_min) else \
                    (flat_arrival_min - flat_mean) - (arrival_min - alone_mean)
            else:
                setup = None if None in (arrival_max, slack_max, flat_arrival_max, flat_slack_max) else \
                    (flat_arrival_max + flat_slack_max - flat_mean) - (arrival_max + slack_max - alone_mean)
                hold = None if None in (arrival_min, slack_min, flat_arrival_min, flat_slack_min) else \
                    (arrival_min - slack_min - alone_mean) - (flat_arrival_min - flat_slack_min - flat_mean)
            for check, margin in (("setup", setup), ("hold", hold)):
                if margin is not None:
                    compared += 1
                    if margin < worst[check][0]:
                        worst[check] = (margin, port)
    return worst, compared


slice_netlist = os.path.join(args.slice_out, "layout/final.v")
top_netlist = os.path.join(args.top_out, "layout/final.v")
top_modes = modes("atu_top")
slice_modes = modes("atu_slice")
needed = [slice_netlist, top_netlist]
for corner in CORNERS:
    needed += [os.path.join(args.slice_out, f"parasitics/{corner}.spef"),
               os.path.join(args.top_out, f"parasitics/{corner}.spef")]
if not checklib.need_files(report, "inputs", needed):
    report.close()

for mode, top_sdc in top_modes.items():
    for corner in CORNERS:
        slice_spef = os.path.join(args.slice_out, f"parasitics/{corner}.spef")
        top_spef = os.path.join(args.top_out, f"parasitics/{corner}.spef")
        name = f"{mode} {corner}"
        flat = session(f"flat_{mode}_{corner}", corner, [slice_netlist, top_netlist], "atu_top", top_spef,
                       slice_spef, top_sdc, args.check == "budgets")
        if flat is None:
            continue

        if args.check == "flat":
            found = slacks(name, flat)
            if found:
                # A few drivers, of constants and unloaded nets, carry no
                # parasitics in either level alone. Far more means a level's
                # extraction did not join.
                unannotated, drivers, open_outputs = found.pop("parasitics")
                report.item(f"{name} parasitics", unannotated <= 0.01 * drivers,
                            f"{unannotated} of {drivers} drivers without parasitics (at most 1%),"
                            f" and {open_outputs} open outputs, the spare cells' among them, which have no net")
                for check, (slack, tns) in found.items():
                    report.item(f"{name} {check}", slack >= 0.0, f"{slack:+.1f} ps worst slack, {tns:.1f} ps total")
            continue

        # Budgets: the slice alone in the same mode and corner
        if mode not in slice_modes:
            report.fail(name, f"the slice has no mode {mode}")
            continue
        alone = session(f"alone_{mode}_{corner}", corner, [slice_netlist], "atu_slice", slice_spef, "",
                        slice_modes[mode], True)
        if alone is None:
            continue
        flat_places, clocks = boundary(name, flat)
        alone_places, alone_clocks = boundary(name, alone)
        if flat_places is None or alone_places is None:
            continue
        if "alone" not in alone_places or alone_places["alone"][0] is None:
            report.fail(name, "the slice alone gave no clock arrival")
            continue
        alone_mean, alone_pins = alone_places["alone"]
        placements = sorted(place for place in flat_places if place.startswith("u_slice"))
        if not placements:
            report.fail(name, "no placement of the slice in the flat session")
            continue
        for place in placements:
            flat_mean, flat_pins = flat_places[place]
            missing = sorted({key[1] for key in alone_pins if key not in flat_pins and key[1] not in alone_clocks})
            worst, _ = margins(alone_pins, alone_mean, flat_pins, flat_mean, alone_clocks)
            for check in ("setup", "hold"):
                margin, port = worst[check]
                label = f"{name} {place} {check}"
                if missing:
                    report.fail(label, f"{len(missing)} ports missing in the placement, first {missing[0]}")
                elif math.isinf(margin):
                    report.fail(label, "no port was compared")
                else:
                    report.item(label, margin >= 0.0,
                                f"{margin:+.1f} ps worst margin at {port}, clock {flat_mean - alone_mean:+.1f} ps"
                                f" later than alone")

report.close()
