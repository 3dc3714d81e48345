#!/usr/bin/env python3
# Timing view against netlist

import argparse
import csv
import pathlib
import sys

parser = argparse.ArgumentParser(
    description="Compare the port slacks of the Liberty views with those of the netlist and its parasitics.")
parser.add_argument("logs", help="hand-off log folder with port_slacks_{model,netlist}_MODE_CORNER.tsv")
parser.add_argument("table", help="table to write (.csv)")
parser.add_argument("--corners", default="slow typ fast")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--bound", type=float, default=0.020, help="ns by which a view may read better than the netlist")
parser.add_argument("--heavy", action="store_true", help="compare the slacks taken at the second conditions: a weaker input driver, a heavier output load")
args = parser.parse_args()


def step(message):
    print(f"handoff_accuracy: {message}", flush=True)


def fail(message):
    step(message)
    step("FAIL")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                slacks[row["port"]] = (row["direction"], {side: None if row[side] == "none" else float(row[side])
                                                          for side in ("setup", "hold")})
            except (KeyError, ValueError, TypeError):
                fail(f"cannot read {path}: {row}")
    if not slacks:
        fail(f"{path} holds no port")
    return slacks


# Compare each port, corner, mode and side
logs = pathlib.Path(args.logs)
load_name = "heavy" if args.heavy else "constraints"
rows = []
misses = []
for mode in args.modes.split():
    for corner in args.corners.split():
        load = "heavy_" if args.heavy else ""
        netlist = read(logs / f"port_slacks_netlist_{load}{mode}_{corner}.tsv")
        model = read(logs / f"port_slacks_model_{load}{mode}_{corner}.tsv")
        if set(netlist) != set(model):
            fail(f"{mode} {corner}: the views time other ports ({sorted(set(netlist) ^ set(model))[:5]})")
        for direction in ("input", "output"):
            for side in ("setup", "hold"):
                pairs = []
                for port, (kind, slacks) in sorted(netlist.items()):
                    if kind != direction or slacks[side] is None:
                        continue
                    view = model[port][1][side]
                    if view is None:
                        misses.append(f"{mode} {corner} {side} {port}: timed in the netlist "
                                      f"({slacks[side]:.3f} ns), not in the view")
                        continue
                    pairs.append((view - slacks[side], port, slacks[side], view))
                if not pairs:
                    rows.append([load_name, mode, corner, direction, side, 0, "", "", "", "", ""])
                    continue
                worst_netlist = min(pair[2] for pair in pairs)
                worst_view = min(pair[3] for pair in pairs)
                optimism, port, _, _ = max(pairs)
                pessimism = min(pair[0] for pair in pairs)
                over = [pair for pair in pairs if pair[0] > args.bound]
                misses += [f"{mode} {corner} {side} {item[1]}: view {item[3]:.3f} ns, netlist {item[2]:.3f} ns"
                           for item in over]
                rows.append([load_name, mode, corner, direction, side, len(pairs), f"{worst_netlist:.3f}", f"{worst_view:.3f}",
                             f"{optimism:+.3f}", port, f"{pessimism:+.3f}"])

# Write and print the table
header = ["load", "mode", "corner", "ports", "side", "timed", "netlist worst", "view worst", "view - netlist max",
          "at port", "view - netlist min"]
with open(args.table, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(header)
    writer.writerows(rows)
widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
for row in [header, *rows]:
    print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
step(f"wrote {args.table}")
if misses:
    for miss in misses[:20]:
        print("  " + miss)
    fail(f"{len(misses)} port slacks of the views read more than {args.bound * 1000:.0f} ps better than the "
         "netlist's, or are not timed")
step(f"every view reads at most {args.bound * 1000:.0f} ps better than the netlist")
step("PASS")
