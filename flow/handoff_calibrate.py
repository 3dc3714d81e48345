#!/usr/bin/env python3
# Timing view check arcs from the netlist

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(
    description="Move the arcs of a Liberty view written by write_timing_model so that its port slacks agree with "
                "those of the netlist with its parasitics: each input's setup and hold arcs by their own difference, "
                "each output's delay arcs by the mean of its setup and hold differences.")
parser.add_argument("raw", help="view as write_timing_model wrote it")
parser.add_argument("netlist", help="port slacks of the netlist (.tsv)")
parser.add_argument("view", help="port slacks of the raw view under a top (.tsv)")
parser.add_argument("output", help="view to write")
parser.add_argument("--heavy", nargs=2, metavar=("NETLIST", "VIEW"),
                    help="port slacks of the netlist and the raw view at the second conditions: a weaker input driver, a heavier output load")
parser.add_argument("--loads", nargs=2, type=float, default=(0.020, 0.060), metavar=("LIGHT", "HEAVY"),
                    help="output loads (pF) of the two conditions")
args = parser.parse_args()

SIDES = {"setup_rising": "setup", "hold_rising": "hold", "setup_falling": "setup", "hold_falling": "hold",
         "rising_edge": "delay", "falling_edge": "delay"}
DELAY_TABLES = {"cell_rise", "cell_fall"}


def fail(message):
    print(f"handoff_calibrate: {message}")
    print("handoff_calibrate: FAIL")
    sys.exit(1)


def read(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("direction") not in ("input", "output"):
                continue
            try:
                slacks[row["port"]] = {side: None if row[side] == "none" else float(row[side])
                                       for side in ("setup", "hold")}
                slacks[row["port"]]["direction"] = row["direction"]
            except (KeyError, ValueError, TypeError):
                fail(f"cannot read {path}: {row}")
    if not slacks:
        fail(f"{path} holds no signal port")
    return slacks


# Work out each input's shift: the view's slack less the netlist's
netlist = read(args.netlist)
view = read(args.view)
shifts = {}
differences = {}
for port, slacks in netlist.items():
    for side in ("setup", "hold"):
        if slacks[side] is None:
            continue
        if port not in view or view[port][side] is None:
            fail(f"{port} {side}: timed in the netlist, not in the view")
        differences[(port, side)] = view[port][side] - slacks[side]
        if slacks["direction"] == "input":
            shifts[(port, side)] = differences[(port, side)]

# Work out each output's shift. One delay arc serves setup and hold, so a view whose output
# arrives later than the netlist's reads worse setup and better hold: take the delays back by
# half the difference, which leaves both sides at their mean difference.
# With a second set of conditions, each output's shift follows the load linearly, since the
# view's load tables and the netlist's output buffers grow apart with the load, and each input
# takes the larger of its two shifts, which leaves its single values on the safe side of both.
heavy = None
if args.heavy:
    heavy_netlist, heavy_view = read(args.heavy[0]), read(args.heavy[1])
    heavy = {}
    for (port, side), shift in list(shifts.items()):
        try:
            other = heavy_view[port][side] - heavy_netlist[port][side]
        except (KeyError, TypeError):
            fail(f"{port} {side}: not timed at the second conditions")
        shifts[(port, side)] = max(shift, other)
residuals = {}
for port, slacks in netlist.items():
    if slacks["direction"] != "output" or slacks["setup"] is None or slacks["hold"] is None:
        continue
    setup, hold = differences[(port, "setup")], differences[(port, "hold")]
    shifts[(port, "delay")] = -(hold - setup) / 2
    residuals[port] = (setup + hold) / 2
    if heavy is not None:
        try:
            setup_heavy = heavy_view[port]["setup"] - heavy_netlist[port]["setup"]
            hold_heavy = heavy_view[port]["hold"] - heavy_netlist[port]["hold"]
        except (KeyError, TypeError):
            fail(f"{port}: not timed at the heavy load")
        light_shift, heavy_shift = shifts[(port, "delay")], -(hold_heavy - setup_heavy) / 2
        heavy[port] = (light_shift, (heavy_shift - light_shift) / (args.loads[1] - args.loads[0]))

# Move the check arcs' values
lines = open(args.raw).read().split("\n")
pin = None
side = None
table = None
index = None
capacitance = None
moved = {}
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
    if match:
        pin = match.group(1)
        side = None
        capacitance = None
        continue
    match = re.match(r"\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;", line)
    if match and pin is not None and side is None:
        capacitance = float(match.group(1))
        continue
    match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
    if match:
        side = SIDES.get(match.group(1))
        continue
    match = re.match(r"\s*(\w+)\(\s*\w+\s*\)\s*\{", line)
    if match:
        table = match.group(1)
        index = None
        continue
    match = re.match(r'\s*index_1\("([^"]*)"\)', line)
    if match:
        index = [float(value) for value in match.group(1).split(",")]
        continue
    match = re.match(r'(\s*values\(")([^"]*)("\).*)', line)
    if match and side is not None:
        if side == "delay" and table not in DELAY_TABLES:
            continue
        if (pin, side) not in shifts:
            continue
        shift = shifts[(pin, side)]
        try:
            values = [float(value) for value in match.group(2).split(",")]
        except ValueError:
            fail(f"cannot read line {number + 1}: {line.strip()}")
        if side == "delay" and heavy is not None:
            # The table's index is the whole output net, the pin's own capacitance included
            if capacitance is None:
                fail(f"{pin} has no capacitance ahead of its delay arcs")
            light_shift, slope = heavy[pin]
            light = capacitance + args.loads[0]
            loads = index if index is not None and len(index) == len(values) else [light] * len(values)
            values = [value + light_shift + slope * (load - light) for value, load in zip(values, loads)]
        else:
            values = [value + shift for value in values]
        lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
        moved[(pin, side)] = shift
missing = sorted(set(shifts) - set(moved))
if missing:
    fail(f"{len(missing)} timed port checks have no arc in {args.raw}, such as {missing[0]}")

# Write the view
with open(args.output, "w") as handle:
    handle.write("\n".join(lines))
for name in ("setup", "hold", "delay"):
    values = [shift for (_, kind), shift in moved.items() if kind == name]
    if values:
        print(f"handoff_calibrate: {len(values)} {name} arcs moved by {min(values):+.4f} to {max(values):+.4f} ns")
if heavy:
    slopes = [slope for _, slope in heavy.values()]
    print(f"handoff_calibrate: output shifts follow the load by {min(slopes):+.3f} to {max(slopes):+.3f} ns/pF")
if residuals:
    worst = max(residuals, key=residuals.get)
    print(f"handoff_calibrate: outputs left {min(residuals.values()):+.4f} to {max(residuals.values()):+.4f} ns "
          f"better on both sides (most at {worst})")
print(f"handoff_calibrate: wrote {args.output}")
