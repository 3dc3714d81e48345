#!/usr/bin/env python3
# Four-state reset check on damaged inputs

import argparse
import importlib.util
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "four_state.py"

# load the check for its netlist writer
spec = importlib.util.spec_from_file_location("four_state", SCRIPT)
four_state = importlib.util.module_from_spec(spec)
spec.loader.exec_module(four_state)


def damage(text, pattern, replacement, what):
    damaged, count = re.subn(pattern, replacement, text)
    if count != 1:
        print(f"test_four_state: cannot damage {what}, the pattern matched {count} times")
        sys.exit(1)
    return damaged


def expect_failure(title, arguments, pattern):
    print(f"test_four_state: {title}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments],
                            capture_output=True, text=True)
    caught = [line.strip() for line in result.stdout.splitlines() if re.search(pattern, line)]
    if result.returncode == 0 or not caught:
        print("\n".join("  " + line for line in result.stdout.splitlines()[-8:]))
        print(f"test_four_state: {title} was not caught (exit {result.returncode})")
        return False
    print(f"  caught (exit {result.returncode}): {caught[0]}")
    return True


parser = argparse.ArgumentParser(description="Run the four-state check on damaged copies of the RTL and a netlist")
parser.add_argument("netlist", nargs="?", help="flat netlist (.v) or placed database (.odb) to damage, "
                                             "RTL only if omitted")
parser.add_argument("--source", default=str(ROOT), help="tree whose design.json and RTL are copied")
parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "test_four_state"), help="build folder")
args = parser.parse_args()
source = pathlib.Path(args.source).resolve()
build = pathlib.Path(args.build).resolve()
passed = True

# RTL in which the skid buffer's valid flag has lost its reset
tree = build / "rtl_tree"
shutil.rmtree(tree, ignore_errors=True)
(tree / "rtl").mkdir(parents=True)
shutil.copy(source / "design.json", tree / "design.json")
for path in (source / "rtl").glob("*.sv"):
    shutil.copy(path, tree / "rtl" / path.name)
symbol_out = tree / "rtl" / "btr_symbol_out.sv"
symbol_out.write_text(damage(symbol_out.read_text(), r"\n\s*skid_valid <= 1'b0;", "", "btr_symbol_out.sv"))
passed &= expect_failure("RTL without the skid_valid reset", ["--source", str(tree), "--build", str(build / "rtl")],
                         r"sym_valid unknown")

# netlist in which the sym_valid flip-flop has lost its reset
if args.netlist:
    netlist = pathlib.Path(args.netlist).absolute()
    if netlist.suffix == ".odb":
        print(f"test_four_state: writing Verilog from {netlist}", flush=True)
        written = build / "clean.v"
        four_state.write_netlist(netlist, written)
        netlist = written
    damaged = build / "damaged_netlist.v"
    damaged.write_text(damage(netlist.read_text(),
                              r"(sg13g2_s?dfrbpq?_\d\s+\\?[^\s(]*u_symbol_out/sym_valid\S*\s*\("
                              r"[^;]*?\.RESET_B\()[^)]*\)",
                              r"\g<1>1'b1)", "the sym_valid flip-flop"))
    passed &= expect_failure("netlist with the sym_valid flip-flop's RESET_B tied high",
                             [str(damaged), "--build", str(build / "gate")], r"sym_valid unknown")

print("test_four_state: PASS" if passed else "test_four_state: FAIL")
sys.exit(0 if passed else 1)
