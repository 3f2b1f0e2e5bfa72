#!/usr/bin/env python3
"""Scan shift simulation through every chain of the slice and the top."""

import argparse
import os
import re

import checklib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MODELS = [os.path.join(ROOT, "tb/models", name + ".sv")
          for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")]

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="DEF of the slice")
parser.add_argument("--top", required=True, help="DEF of the top")
parser.add_argument("--slice-lef", required=True, help="abstract of the slice that the top was placed with")
parser.add_argument("--out", required=True)
parser.add_argument("--bits", type=int, default=256)
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

report = checklib.Report("scan")
os.makedirs(args.out, exist_ok=True)

# Cell models for every threshold voltage, made at run time
cells = os.path.join(args.out, "cells.v")
checklib.run(report, "models", ["python3", os.path.join(HERE, "cell_models.py"), "--out", cells],
             os.path.join(args.out, "models.log"), 120)


def trace(level, def_file, lefs, block_chains):
    """Traces the chains from the DEF; gives the chains and the netlist, or None."""
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    chains_file = os.path.join(folder, "chains.txt")
    for stale in (chains_file, os.path.join(folder, "netlist.v")):
        if os.path.exists(stale):
            os.remove(stale)
    if not checklib.need_files(report, f"{level} chains", [def_file] + lefs):
        return None
    env = {"SCAN_LEFS": " ".join(checklib.lefs() + lefs), "SCAN_DEF": def_file, "SCAN_OUT": folder}
    if block_chains:
        env["SCAN_BLOCK_CHAINS"] = f"atu_slice {block_chains}"
    command = ["openroad", "-exit", "-no_splash", "-threads", "4", os.path.join(HERE, "scan_chains.tcl")]
    if not checklib.run(report, f"{level} chains", command, os.path.join(folder, "trace.log"), args.timeout, env):
        return None
    if not checklib.need_files(report, f"{level} chains", [chains_file]):
        return None

    chains = {}
    whole = True
    flops = None
    with open(chains_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) in (4, 5) and words[0] == "chain":
                chains[int(words[1])] = (int(words[2]), int(words[3]))
            elif len(words) > 2 and words[0] == "broken":
                report.fail(f"{level} chain {words[1]}", " ".join(words[2:]))
                whole = False
            elif len(words) == 4 and words[0] == "flops":
                flops = (int(words[1]), int(words[2]), int(words[3]))
            elif len(words) == 2 and words[0] == "clash":
                report.fail(f"{level} net {words[1]}",
                            f"a net named like port {words[1]} is not on it, so a Verilog netlist joins the two")
                whole = False
            else:
                report.fail(f"{level} chains", f"{chains_file} cannot be read: {line.strip()!r}")
                return None
    if flops is None:
        report.fail(f"{level} chains", f"{chains_file} gives no flop count")
        return None
    total, loose, spares = flops
    report.item(f"{level} flops", loose == 0 and total > 0,
                f"{total - loose} of {total} scan flops of the level on {len(chains)} chains,"
                f" and {spares} spare flops with a tied clock off the chains")
    if not chains:
        report.fail(f"{level} chains", "no chain runs from scan_in to scan_out")
        return None
    return {"chains": chains, "whole": whole, "netlist": os.path.join(folder, "netlist.v"),
            "file": chains_file, "folder": folder}


def shift(level, traced, netlists):
    """Shifts a pattern through every traced chain and judges each one."""
    folder = traced["folder"]
    bench = os.path.join(folder, "scan_tb.sv")
    command = ["python3", os.path.join(HERE, "scan_bench.py"), "--netlist", traced["netlist"],
               "--chains", traced["file"], "--out", bench, "--bits", str(args.bits)]
    if not checklib.run(report, f"{level} bench", command, os.path.join(folder, "bench.log"), 120):
        return
    log = os.path.join(folder, "shift.log")
    command = [os.path.join(ROOT, "tools/simulate.sh"), "gates", "scan_tb", cells] + MODELS + netlists + [bench]
    ran = checklib.run(report, f"{level} shift", command, log, args.timeout)

    results = {}
    done = False
    pattern = re.compile(r"^SCAN chain (\d+) flops (\d+) inverted (\d) matched (\d+) of (\d+) first_miss (-?\d+)$")
    if os.path.exists(log):
        with open(log) as handle:
            for line in handle:
                line = line.strip()
                if not line.startswith("SCAN"):
                    continue
                match = pattern.match(line)
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                elif line == "SCAN done":
                    done = True
                else:
                    report.fail(f"{level} shift", f"{log} has a line that cannot be read: {line!r}")
    if ran and not done:
        report.fail(f"{level} shift", f"the simulation ended before its last line, see {log}")
    for chain, (length, inversions) in sorted(traced["chains"].items()):
        name = f"{level} chain {chain}"
        if chain not in results:
            report.fail(name, f"{length} flops, no result in {log}")
            continue
        flops, inverted, matched, bits, first_miss = results[chain]
        sense = "inverted" if inverted else "true"
        if matched == bits and first_miss < 0:
            report.item(name, True, f"{flops} flops, {matched} of {bits} bits out {sense} after {flops} shifts")
        else:
            report.item(name, False, f"{flops} flops, {matched} of {bits} bits out {sense} after {flops} shifts,"
                                     f" first wrong bit {first_miss}")


slice_traced = trace("atu_slice", args.slice, [], None)
if slice_traced:
    shift("atu_slice", slice_traced, [slice_traced["netlist"]])

# The top's chains run through the slices, so the slice's own chains and
# netlist stand in each placement.
if slice_traced and slice_traced["whole"]:
    top_traced = trace("atu_top", args.top, [args.slice_lef], slice_traced["file"])
    if top_traced:
        shift("atu_top", top_traced, [slice_traced["netlist"], top_traced["netlist"]])
else:
    report.fail("atu_top chains", "needs every chain of the slice")

report.close()
