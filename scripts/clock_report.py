#!/usr/bin/env python3
# Clock tree report

import argparse
import os
import pathlib
import shutil
import statistics
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SDC = ROOT / "constraints" / "coconut_btr_func.sdc"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM_LIBS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# The tree is built for a trunk on these layers, and its wires are estimated so before routing
CLOCK_LAYERS = ("Metal4", "Metal5")

# Limits of the specification, judged at the slow corner
MAX_SKEW = 0.6
MAX_INSERTION = 2.7
MAX_FANOUT = 8
JUDGED_CORNER = "slow"

MEASURE_TCL = ROOT / "scripts" / "clock_report.tcl"


def step(message):
    print(f"clock_report: {message}", flush=True)


def fail(message):
    step(message)
    step("FAIL")
    sys.exit(1)


def liberty_files(corner):
    cells, suffix = CORNERS[corner]
    files = [PLATFORM / "lib" / f"{cells}.lib"]
    files += [SRAM_LIBS / f"{macro}_{suffix}.lib" for macro in MACROS]
    return files


def read_walk(path):
    """Clocks as the measurement wrote them: nets, clock cells and sinks."""
    clocks = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "clock":
            current = clocks[words[1]] = {"source": words[2], "propagated": words[3] == "1",
                                          "nets": {}, "cells": {}, "sinks": {}, "diodes": {}}
        elif words[0] == "net":
            name, driver, fanout, depth = words[1:]
            current["nets"][name] = {"driver": driver, "fanout": int(fanout), "depth": int(depth)}
        elif words[0] == "cell":
            name, role, master, depth, x, y, net, late = words[1:]
            current["cells"][name] = {"role": role, "master": master, "depth": int(depth),
                                      "location": (float(x), float(y)), "net": net,
                                      "late": None if late == "none" else float(late)}
        elif words[0] == "sink":
            name, kind, depth, net, late, early, checked, inversions = words[1:]
            current["sinks"][name] = {"kind": kind, "depth": int(depth), "net": net,
                                      "late": None if late == "none" else float(late),
                                      "early": None if early == "none" else float(early),
                                      "checked": checked == "1", "inversions": int(inversions)}
        elif words[0] == "diode":
            current["diodes"][words[1]] = words[2]
    return clocks


def run_corner(arguments, corner, folder):
    out = folder / f"{corner}.txt"
    environment = dict(os.environ,
                       CLOCK_REPORT_CORNER=corner,
                       CLOCK_REPORT_LIBERTY=" ".join(str(path) for path in liberty_files(corner)),
                       CLOCK_REPORT_DATABASE=str(arguments.database.resolve()),
                       CLOCK_REPORT_RC=str(arguments.rc),
                       CLOCK_REPORT_SDC=str(arguments.sdc),
                       CLOCK_REPORT_SPEF=str(arguments.spef.get(corner, "")),
                       CLOCK_REPORT_CLOCK_LAYERS=" ".join(arguments.clock_layers),
                       CLOCK_REPORT_OUT=str(out))
    command = [arguments.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(MEASURE_TCL)]
    step(f"{corner}: timing {arguments.database}")
    log = folder / f"{corner}.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True, env=environment)
    errors = [line for line in log.read_text().splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors or not out.is_file():
        for line in (errors or log.read_text().splitlines())[-8:]:
            print("  " + line)
        fail(f"{corner}: openroad stopped (exit {result.returncode}), see {log}")
    return read_walk(out)


def summarize(clock, data):
    sinks = data["sinks"]
    if not data["propagated"]:
        return None, f"{clock} is not propagated"
    if not sinks:
        return None, f"{clock} reaches no sink"
    unclocked = [name for name, sink in sinks.items() if sink["late"] is None]
    if unclocked:
        return None, f"{clock} has no arrival at {len(unclocked)} sinks, such as {unclocked[0]}"
    # An inverted sink takes its rise from the falling source edge, which this report does not time
    inverted = [name for name, sink in sinks.items() if sink["inversions"] % 2]
    if inverted:
        return None, f"{clock} reaches {len(inverted)} sinks inverted, such as {inverted[0]}"
    late = [sink["late"] for sink in sinks.values()]
    checked = sorted((sink["late"], name) for name, sink in sinks.items() if sink["checked"])
    if not checked:
        return None, f"{clock} reaches no register or macro clock pin"
    macro = [sink["late"] for sink in sinks.values() if sink["kind"] == "macro"]
    worst_net = max(data["nets"], key=lambda net: data["nets"][net]["fanout"])
    leaves = {}
    for sink in sinks.values():
        leaves[sink["net"]] = leaves.get(sink["net"], 0) + 1
    buffers = [cell for cell in data["cells"].values() if cell["role"] == "buffer"]
    gates = [cell for cell in data["cells"].values() if cell["role"] == "gate"]
    figures = {
        "sinks": len(sinks),
        "min": min(late),
        "mean": statistics.fmean(late),
        "max": max(late),
        "skew": checked[-1][0] - checked[0][0],
        "earliest": checked[0],
        "latest": checked[-1],
        "macro_min": min(macro) if macro else None,
        "macro_max": max(macro) if macro else None,
        "fanout": data["nets"][worst_net]["fanout"],
        "fanout_net": worst_net,
        "leaves": len(leaves),
        "leaf_mean": statistics.fmean(leaves.values()),
        "buffers": len(buffers),
        "gates": len(gates),
        "levels": max(sink["depth"] for sink in sinks.values()),
    }
    return figures, None


def in_region(cell, region):
    x, y = cell["location"]
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


def region_leaves(data, region):
    """Fanout of the leaf nets whose driver sits in the region."""
    counts = {}
    for sink in data["sinks"].values():
        counts[sink["net"]] = counts.get(sink["net"], 0) + 1
    fanouts = []
    for net, count in counts.items():
        driver = data["cells"].get(data["nets"][net]["driver"])
        if driver is not None and in_region(driver, region):
            fanouts.append(count)
    return fanouts


def main():
    parser = argparse.ArgumentParser(description="Clock arrival, skew and fanout of a database after the clock tree")
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--corners", default="slow,fast", help="corners to time, such as slow,fast")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics for a corner, in place of the placement estimate")
    parser.add_argument("--sdc", type=pathlib.Path, default=SDC)
    parser.add_argument("--rc", type=pathlib.Path, default=PLATFORM / "setRC.tcl")
    parser.add_argument("--clock-layers", nargs="*", default=list(CLOCK_LAYERS), metavar="LAYER",
                        help="layers whose average RC the clock wires are estimated with (none: the platform's clock RC)")
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW)
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION)
    parser.add_argument("--max-fanout", type=int, default=MAX_FANOUT)
    parser.add_argument("--region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="report the leaves driven from this area (um), such as a corner kept for later flops")
    parser.add_argument("--build", type=pathlib.Path, help="folder for the per-corner logs (default: a temporary one)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    arguments = parser.parse_args()

    started = time.time()
    if not arguments.database.is_file():
        fail(f"no database at {arguments.database}")
    if shutil.which(arguments.openroad) is None:
        fail(f"{arguments.openroad} not found on PATH")
    corners = [corner for corner in arguments.corners.split(",") if corner]
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown or JUDGED_CORNER not in corners:
        fail(f"corners must be among {', '.join(CORNERS)} and include {JUDGED_CORNER}")
    for corner in corners:
        for library in liberty_files(corner):
            if not library.is_file():
                fail(f"missing Liberty {library}")
    spef = {}
    for entry in arguments.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not pathlib.Path(path).is_file():
            fail(f"--spef {entry}: name a known corner and an existing file")
        spef[corner] = pathlib.Path(path)
    arguments.spef = spef

    # time each corner in its own session
    if arguments.build:
        arguments.build.mkdir(parents=True, exist_ok=True)
        folder = arguments.build
        results = {corner: run_corner(arguments, corner, folder) for corner in corners}
    else:
        with tempfile.TemporaryDirectory(prefix="clock_report_") as scratch:
            results = {corner: run_corner(arguments, corner, pathlib.Path(scratch)) for corner in corners}

    # report each clock at each corner
    problems = []
    print()
    print(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'min ns':>7} {'mean ns':>8} {'max ns':>7} {'skew ns':>8} "
          f"{'macro ns':>13} {'buffers':>8} {'gates':>6} {'levels':>7} {'fanout':>7}")
    for clock in results[JUDGED_CORNER]:
        for corner in corners:
            if clock not in results[corner]:
                problems.append(f"{clock} is missing at the {corner} corner")
                continue
            figures, problem = summarize(clock, results[corner][clock])
            if problem:
                problems.append(f"{corner}: {problem}")
                continue
            macro = "" if figures["macro_min"] is None else f"{figures['macro_min']:.3f}-{figures['macro_max']:.3f}"
            print(f"{clock:<10} {corner:<6} {figures['sinks']:>6} {figures['min']:>7.3f} {figures['mean']:>8.3f} "
                  f"{figures['max']:>7.3f} {figures['skew']:>8.3f} {macro:>13} {figures['buffers']:>8} "
                  f"{figures['gates']:>6} {figures['levels']:>7} {figures['fanout']:>7}")
            if figures["fanout"] > arguments.max_fanout:
                problems.append(f"{corner}: {clock} net {figures['fanout_net']} drives {figures['fanout']} pins, "
                                f"limit {arguments.max_fanout}")
            if corner != JUDGED_CORNER:
                continue
            if figures["skew"] > arguments.max_skew:
                problems.append(f"{corner}: {clock} skew {figures['skew']:.3f} ns, limit {arguments.max_skew} ns")
            if figures["max"] > arguments.max_insertion:
                problems.append(f"{corner}: {clock} insertion delay {figures['max']:.3f} ns, "
                                f"limit {arguments.max_insertion} ns")
    print()

    # sinks, ends and leaves at the judged corner
    data = results[JUDGED_CORNER]
    for clock in data:
        figures, problem = summarize(clock, data[clock])
        if problem:
            continue
        kinds = {}
        for sink in data[clock]["sinks"].values():
            kinds[sink["kind"]] = kinds.get(sink["kind"], 0) + 1
        print(f"{clock}: " + ", ".join(f"{count} {kind} pins" for kind, count in sorted(kinds.items())))
        diodes = data[clock]["diodes"]
        if diodes:
            nets = len(set(diodes.values()))
            print(f"{clock}: {len(diodes)} antenna {'diode' if len(diodes) == 1 else 'diodes'} on {nets} "
                  f"{'net' if nets == 1 else 'nets'}, counted in net fanout only")
        print(f"{clock}: earliest {figures['earliest'][1]} {figures['earliest'][0]:.3f} ns, "
              f"latest {figures['latest'][1]} {figures['latest'][0]:.3f} ns")
        print(f"{clock}: {figures['leaves']} leaf nets, {figures['leaf_mean']:.1f} sinks on average, "
              f"widest net {figures['fanout_net']} with {figures['fanout']} pins")
        if arguments.region:
            fanouts = region_leaves(data[clock], arguments.region)
            if fanouts:
                print(f"{clock}: {len(fanouts)} leaf nets driven inside the region with {sum(fanouts)} sinks, "
                      f"at most {max(fanouts)} on one, {sum(arguments.max_fanout - count for count in fanouts)} free")
    basis = "extracted parasitics" if arguments.spef else (
        f"clock wires estimated on {' and '.join(arguments.clock_layers)}" if arguments.clock_layers
        else "the platform's clock wire estimate")
    print(f"Arrivals are late rising edges with the SDC's derates, from {basis}; "
          f"limits judged at the {JUDGED_CORNER} corner")
    print()

    for problem in problems:
        step(problem)
    step(f"took {time.time() - started:.0f} s")
    if problems:
        step("FAIL")
        sys.exit(1)
    step("PASS")


if __name__ == "__main__":
    main()
