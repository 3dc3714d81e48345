#!/usr/bin/env python3
# Scan shift flush on damaged netlists and chain descriptions

import argparse
import importlib.util
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "scan_flush.py"
GENERATOR = ROOT / "scripts" / "scan_chains.py"

# load the check's own netlist reader
spec = importlib.util.spec_from_file_location("scan_flush", SCRIPT)
scan_flush = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_flush)


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    written = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape("\\" + name) + r"\s"
    match = re.search(r"(?m)^\s*\w+\s+" + written + r"\s*\(", text)
    if not match:
        print(f"test_scan_flush: instance {name} not found in the netlist text")
        sys.exit(1)
    return match.start(), text.index(");", match.end()) + 2


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        print(f"test_scan_flush: {name} has no pin {pin}")
        sys.exit(1)
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        print(f"test_scan_flush: cannot reconnect {name} pin {pin}")
        sys.exit(1)
    return text[:start] + block + text[end:]


def expect_failure(title, netlist, build, patterns, options=()):
    print(f"test_scan_flush: {title}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--build", str(build), *options],
                            capture_output=True, text=True)
    patterns = [patterns] if isinstance(patterns, str) else patterns
    caught = [next((line.strip() for line in result.stdout.splitlines() if re.search(pattern, line)), None)
              for pattern in patterns]
    if result.returncode == 0 or None in caught:
        print("\n".join("  " + line for line in result.stdout.splitlines()[-12:]))
        missed = [pattern for pattern, line in zip(patterns, caught) if line is None]
        print(f"test_scan_flush: {title} was not caught (exit {result.returncode}), missing {missed}")
        return False
    for line in caught:
        print(f"  caught (exit {result.returncode}): {line}")
    return True


def expect_pass(title, netlist, build, options=()):
    print(f"test_scan_flush: {title}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--build", str(build), *options],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not lines or lines[-1] != "scan_flush: PASS":
        print("\n".join("  " + line for line in lines[-12:]))
        print(f"test_scan_flush: {title} did not pass (exit {result.returncode})")
        return False
    print(f"  passed: {next((line.strip() for line in lines if 'description against' in line), lines[-1])}")
    return True


def chain_block(lines, index):
    """First and last line of a chain in a description."""
    start = lines.index(f"chain {index}")
    return start, lines.index("end", start)


parser = argparse.ArgumentParser(description="Run the scan flush on netlists with a moved scan input or a cut "
                                             "scan enable, and on a damaged and a good chain description")
parser.add_argument("netlist", nargs="?", help="netlist with stitched chains (.v) or placed database (.odb)",
                    default=str(ROOT / "build/flow/results/ihp-sg13g2/coconut_btr/base/3_place.odb"))
parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "test_scan_flush"), help="build folder")
parser.add_argument("--database", help="database whose chain description is checked (default: the netlist, "
                                       "when it is a database)")
args = parser.parse_args()
build = pathlib.Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)

# trace the chains of the clean netlist
netlist = pathlib.Path(args.netlist).resolve()
if not netlist.is_file():
    print(f"test_scan_flush: {netlist} is missing")
    sys.exit(1)
database = pathlib.Path(args.database).resolve() if args.database else netlist if netlist.suffix == ".odb" else None
if netlist.suffix == ".odb":
    print(f"test_scan_flush: writing Verilog from {netlist}", flush=True)
    written = build / "clean.v"
    scan_flush.write_netlist(netlist, written)
    netlist = written
text = netlist.read_text()
if "PDK_ROOT" not in os.environ:
    print("test_scan_flush: PDK_ROOT is not set")
    sys.exit(1)
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
          kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
reader = scan_flush.Netlist(text, scan_flush.cell_outputs(models))
drivers = reader.drivers()
chains = []
for index in range(scan_flush.CHAINS):
    _, flops, _, problem = scan_flush.trace_back(reader, drivers, f"scan_out[{index}]", True)
    if problem or len(flops) < 4:
        print(f"test_scan_flush: chain {index} of the clean netlist does not trace ({problem})")
        sys.exit(1)
    chains.append(list(reversed(flops)))
passed = True

# Move the scan input of the middle flip-flop of chain 2 onto the middle of chain 6.
victim = chains[2][len(chains[2]) // 2]
donor = chains[6][len(chains[6]) // 2]
moved = build / "moved_scan_input.v"
moved.write_text(reconnect(text, victim, "SCD", pin_text(text, donor, "SCD")))
print(f"test_scan_flush: {victim} now takes its scan input from the net of {donor}")
passed &= expect_failure("moved scan input", moved, build / "moved",
                         r"chain 2: scan_out\[2\] traces back to scan_in\[6\]")

# Tie the scan enable of the middle flip-flop of chain 4 low, so it captures its functional input.
victim = chains[4][len(chains[4]) // 2]
cut = build / "cut_scan_enable.v"
cut.write_text(reconnect(text, victim, "SCE", "1'b0"))
print(f"test_scan_flush: {victim} has its scan enable tied low")
passed &= expect_failure("cut scan enable", cut, build / "cut", r"^\s+4\s+\d+\s+\d+\s+[1-9]\d*\s")

# describe the chains of the clean database
if database is None or not database.is_file():
    print("test_scan_flush: the chain description needs a database (.odb), give --database")
    sys.exit(1)
if shutil.which("openroad") is None:
    print("test_scan_flush: openroad not found on PATH")
    sys.exit(1)
description = build / "scan_chains.txt"
print(f"test_scan_flush: describing the chains of {database}", flush=True)
result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "2", str(GENERATOR), str(database),
                         str(description)], capture_output=True, text=True)
if result.returncode != 0 or not description.is_file():
    print(result.stdout[-2000:] + result.stderr[-2000:])
    print("test_scan_flush: scan_chains.py failed")
    sys.exit(1)
lines = description.read_text().splitlines()

# Swap two flip-flops of chain 2. They are four apart, so the flush's repeating 0011 alone
# could not tell them apart.
start, end = chain_block(lines, 2)
first, second = [next(offset for offset in range(start, end) if lines[offset].startswith(f"  {position} "))
                 for position in (10, 14)]
names = [lines[offset].split(maxsplit=1)[1] for offset in (first, second)]
lines[first] = f"  10 {names[1]}"
lines[second] = f"  14 {names[0]}"
print(f"test_scan_flush: chain 2 positions 10 and 14 swapped: {names[0].split()[0]}, {names[1].split()[0]}")

# Leave out the flip-flop at position 100 of chain 5, renumbering the rest and shortening the length.
start, end = chain_block(lines, 5)
dropped = next(offset for offset in range(start, end) if lines[offset].startswith("  100 "))
print(f"test_scan_flush: chain 5 position 100 left out: {lines[dropped].split()[1]}")
del lines[dropped]
for offset in range(dropped, end - 1):
    position, rest = lines[offset].split(maxsplit=1)
    lines[offset] = f"  {int(position) - 1} {rest}"
length = next(offset for offset in range(start, end) if lines[offset].startswith("  length "))
lines[length] = f"  length {int(lines[length].split()[1]) - 1}"

# Give chain 8 a length one longer than its list.
start, end = chain_block(lines, 8)
length = next(offset for offset in range(start, end) if lines[offset].startswith("  length "))
lines[length] = f"  length {int(lines[length].split()[1]) + 1}"
print(f"test_scan_flush: chain 8 length given as {lines[length].split()[1]}")
damaged = build / "damaged_scan_chains.txt"
damaged.write_text("\n".join(lines) + "\n")

# Expect the comparison with the trace and the simulation each to catch every damage
passed &= expect_failure("damaged description", netlist, build / "damaged", [
    r"chain 2: 2 positions differ, first 10:",
    r"chain 5: length \d+ in the description, \d+ traced",
    r"chain 8: length \d+ in the description, which lists \d+ flip-flops",
    r"chain 2: \S+ at position 10 does not hold",
    r"chain 5: \S+ at position 100 does not hold",
    r"chain 8: the flush does not match length",
], ["--chains", str(damaged)])
passed &= expect_pass("good description", netlist, build / "described", ["--chains", str(description)])

print("test_scan_flush: PASS" if passed else "test_scan_flush: FAIL")
sys.exit(0 if passed else 1)
