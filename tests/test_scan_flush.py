#!/usr/bin/env python3
# Scan shift flush on damaged netlists

import argparse
import importlib.util
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "scan_flush.py"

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


def expect_failure(title, netlist, build, pattern):
    print(f"test_scan_flush: {title}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--build", str(build)],
                            capture_output=True, text=True)
    caught = [line.strip() for line in result.stdout.splitlines() if re.search(pattern, line)]
    if result.returncode == 0 or not caught:
        print("\n".join("  " + line for line in result.stdout.splitlines()[-12:]))
        print(f"test_scan_flush: {title} was not caught (exit {result.returncode})")
        return False
    print(f"  caught (exit {result.returncode}): {caught[0]}")
    return True


parser = argparse.ArgumentParser(description="Run the scan flush on netlists with a moved scan input or a cut "
                                             "scan enable")
parser.add_argument("netlist", nargs="?", help="netlist with stitched chains (.v) or placed database (.odb)",
                    default=str(ROOT / "build/flow/results/ihp-sg13g2/coconut_btr/base/3_place.odb"))
parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "test_scan_flush"), help="build folder")
args = parser.parse_args()
build = pathlib.Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)

# trace the chains of the clean netlist
netlist = pathlib.Path(args.netlist).resolve()
if not netlist.is_file():
    print(f"test_scan_flush: {netlist} is missing")
    sys.exit(1)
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

print("test_scan_flush: PASS" if passed else "test_scan_flush: FAIL")
sys.exit(0 if passed else 1)
