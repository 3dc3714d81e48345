#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def step(message):
    print(f"four_state: {message}", flush=True)


def fail(message):
    step(message)
    step("FAIL")
    sys.exit(1)


def shown(path):
    relative = os.path.relpath(path)
    return str(path) if relative.startswith("..") else relative


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found on PATH")


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cells": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": [kit / "sg13g2_sram" / "verilog" / name for name in (
            "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        )],
    }
    for path in [paths["cells"], paths["primitives"], *paths["sram"]]:
        if not path.is_file():
            fail(f"kit model {shown(path)} is missing")
    return paths


def delayed_cells(source, target, delay):
    """Copy the kit cell models with a delay on every flip-flop and latch output."""
    text, count = re.subn(r"(?m)^(\s*)buf \((Q|Q_N),", rf"\1buf #({delay}) (\2,", source.read_text())
    if count == 0:
        fail(f"no flip-flop output found to delay in {source}")
    target.write_text(text)
    return count


def write_netlist(database, target):
    need_tool("openroad")
    script = target.with_suffix(".tcl")
    # Leave out the filler and decap cells. They have no signal pins, and the half million of them in a
    # finished database slow the simulator down.
    lines = [
        f"read_db {database}",
        "set spacers {}",
        "foreach library [[ord::get_db] getLibs] {",
        "  foreach master [$library getMasters] {",
        "    if {[$master getType] eq \"CORE_SPACER\"} {",
        "      lappend spacers [$master getName]",
        "    }",
        "  }",
        "}",
        f"write_verilog -remove_cells $spacers {target}",
    ]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not write a netlist from {shown(database)}")


def main():
    parser = argparse.ArgumentParser(description="Icarus four-state simulation of reset on the RTL or a netlist")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist (.v) or placed database (.odb); RTL if omitted")
    parser.add_argument("--source", default=str(ROOT), help="tree that holds design.json and the RTL")
    parser.add_argument("--build", help="build folder (default build/checks/four_state/rtl or .../gate)")
    parser.add_argument("--cycles", type=int, default=600, help="clk cycles to run after the reset")
    parser.add_argument("--q-delay", default="0.1", help="delay in ns on flip-flop outputs at gate level")
    parser.add_argument("--timeout", type=int, default=1800,
                        help="seconds allowed for each of compilation and simulation")
    args = parser.parse_args()

    need_tool("iverilog")
    need_tool("vvp")
    kit = kit_paths()
    source = pathlib.Path(args.source).absolute()
    bench = ROOT / "tests" / "four_state_tb.sv"
    if not bench.is_file():
        fail(f"bench {bench} is missing")
    mode = "gate" if args.netlist else "rtl"
    build = pathlib.Path(args.build or ROOT / "build" / "checks" / "four_state" / mode).absolute()
    build.mkdir(parents=True, exist_ok=True)

    # collect the sources
    if args.netlist:
        netlist = pathlib.Path(args.netlist).absolute()
        if not netlist.is_file():
            fail(f"netlist {shown(netlist)} is missing")
        if netlist.suffix == ".odb":
            step(f"writing Verilog from {shown(netlist)}, filler and decap cells left out")
            written = build / "netlist.v"
            write_netlist(netlist, written)
            netlist = written

        # Delay every flip-flop output a little, because with zero delays a
        # flip-flop behind a buffered clock takes its neighbour's new value.
        cells = build / "sg13g2_stdcell_delayed.v"
        count = delayed_cells(kit["cells"], cells, args.q_delay)
        step(f"gate level: {shown(netlist)}, {count} cell outputs delayed by {args.q_delay} ns")
        design = [cells, netlist]
    else:
        try:
            files = json.loads((source / "design.json").read_text())["files"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the file list from {shown(source / 'design.json')}: {error}")
        design = [kit["cells"]] + [source / name for name in files]
        for path in design:
            if not path.is_file():
                fail(f"source {shown(path)} is missing")
        step(f"RTL: {len(files)} files from {shown(source / 'design.json')}")

    # compile
    image = build / "four_state.vvp"
    image.unlink(missing_ok=True)
    compile_log = build / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(image),
               *map(str, kit["sram"]), str(kit["primitives"]), *map(str, design), str(bench)]
    step("compiling with Icarus Verilog")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"compilation ran past {args.timeout} s")
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    if result.returncode != 0 or not image.is_file():
        for line in errors[:10]:
            print("  " + line)
        fail(f"Icarus could not compile the design (exit {result.returncode}), see {shown(compile_log)}")
    step(f"compiled in {time.time() - start:.1f} s")

    # simulate
    run_log = build / "run.log"
    step(f"simulating {args.cycles} cycles after reset")
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}"], capture_output=True, text=True,
                                timeout=args.timeout, cwd=build)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    run_log.write_text(output)
    for line in output.splitlines():
        if line.startswith("four_state:"):
            print("  " + line[len("four_state: "):])
    step(f"simulated in {time.time() - start:.1f} s, log {shown(run_log)}")

    # verdict
    verdicts = [line.strip() for line in output.splitlines() if line.startswith("FOUR_STATE ")]
    checked = re.search(r"checked (\d+) clk and (\d+) ring_clk samples, (\d+) errors", output)
    if result.returncode != 0:
        fail(f"simulator exit {result.returncode}")
    if not verdicts or not checked:
        fail("the bench did not finish")
    if verdicts[-1] != "FOUR_STATE PASS" or int(checked.group(3)) != 0:
        fail(f"unknown or nonzero control outputs in the {mode.upper()} run")
    if int(checked.group(1)) <= args.cycles or int(checked.group(2)) == 0:
        fail("too few samples checked")
    step("PASS")


if __name__ == "__main__":
    main()
