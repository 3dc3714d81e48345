#!/usr/bin/env python3
# Output port hash against a reference commit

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
RELEASE = "76fe6dee562b389629e88f47686b547bd3f8595e"


def step(message):
    print(f"port_hash: {message}", flush=True)


def fail(message):
    step(message)
    step("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Hash every output port on every cycle of every bench run "
                                 "and compare the RTL with a reference commit's RTL.")
parser.add_argument("--reference", default=RELEASE, help="commit whose rtl/ gives the reference hashes")
parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
parser.add_argument("--build", default="build/port_hash", help="build folder")
parser.add_argument("runs", nargs="*", help="runs to compare (default: every run of design.json)")
arguments = parser.parse_args()

os.chdir(ROOT)
for tool in ("verilator", "git"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found on PATH")
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")

design = json.loads(pathlib.Path("design.json").read_text())
runs = arguments.runs or [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
period_ns = design["clocks"][0]["period_ns"]
sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
kit_models = [sram / name for name in (
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
)]
build = pathlib.Path(arguments.build)

# unpack the reference RTL
reference = build / "reference"
commit = subprocess.run(["git", "rev-parse", "--verify", arguments.reference + "^{commit}"],
                        capture_output=True, text=True)
if commit.returncode != 0:
    fail(f"reference {arguments.reference} is not a commit of this repository")
commit = commit.stdout.strip()
shutil.rmtree(reference, ignore_errors=True)
reference.mkdir(parents=True)
archive = subprocess.run(f"git archive {commit} rtl design.json | tar -x -C {reference}", shell=True)
if archive.returncode != 0:
    fail(f"cannot unpack rtl/ of {commit}")
step(f"reference RTL of {commit[:7]} in {reference}")


def build_bench(label, rtl_folder, file_list):
    """Build the testbench with the hash wrapper on one RTL folder."""
    sources = [pathlib.Path(rtl_folder) / pathlib.Path(name).name for name in file_list]
    for source in sources:
        if not source.is_file():
            fail(f"{label}: {source} is missing")
    objects = build / f"obj_{label}"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", "1", "+define+FUNCTIONAL",
               "--top-module", "port_hash_tb", "--Mdir", str(objects), "-o", "port_hash_tb",
               *map(str, kit_models), "tb/sg13g2_slgcp_1_model.v", *map(str, sources),
               "tb/coconut_btr_tb.sv", "tests/port_hash_tb.sv"]
    step(f"building {label} from {rtl_folder}")
    start = time.time()
    log = build / f"{label}_build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{label} build failed, see {log}")
    step(f"built {label} in {time.time() - start:.0f} s")
    return objects / "port_hash_tb"


def run_bench(label, binary, name):
    """Run one bench run; return its verdict, cycle count and hash."""
    log = build / f"{label}.{name}.log"
    with open(log, "w") as handle:
        subprocess.run([str(binary), f"+test={name}", f"+period_ns={period_ns}"],
                       stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in text
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    found = re.search(r"^PORT HASH (\d+) ([0-9a-f]{16})$", text, re.M)
    if not found:
        fail(f"{label} {name}: no hash in {log}")
    return passed, int(found.group(1)), found.group(2), figures


# build the reference once for each commit
reference_files = json.loads((reference / "design.json").read_text())["files"]
reference_stamp = build / "obj_reference" / "commit"
reference_binary = build / "obj_reference" / "port_hash_tb"
if reference_binary.is_file() and reference_stamp.is_file() and reference_stamp.read_text() == commit:
    step(f"reference of {commit[:7]} already built")
else:
    reference_binary = build_bench("reference", reference / "rtl", reference_files)
    reference_stamp.write_text(commit)
candidate_binary = build_bench("candidate", arguments.rtl, design["files"])

# compare run by run
mismatches = 0
print(f"{'run':20s} {'cycles':>7s} {'reference':16s} {'candidate':16s} verdict", flush=True)
for name in runs:
    reference_pass, reference_cycles, reference_hash, _ = run_bench("reference", reference_binary, name)
    candidate_pass, candidate_cycles, candidate_hash, figures = run_bench("candidate", candidate_binary, name)
    same = reference_hash == candidate_hash and reference_cycles == candidate_cycles
    verdict = "same" if same else "DIFFERENT"
    if not candidate_pass:
        verdict += ", candidate BENCH FAIL"
    if not reference_pass:
        verdict += ", reference BENCH FAIL"
    if not (same and candidate_pass and reference_pass):
        mismatches += 1
    shown = " ".join(f"{key} {value}" for key, value in figures.items() if key != "cycles")
    print(f"{name:20s} {candidate_cycles:7d} {reference_hash} {candidate_hash} {verdict}"
          + (f"  ({shown})" if shown else ""), flush=True)

if mismatches:
    fail(f"{mismatches} of {len(runs)} runs differ from {commit[:7]} or fail")
step(f"every output port equal to {commit[:7]} on every cycle of {len(runs)} runs")
step("PASS")
