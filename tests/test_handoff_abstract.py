#!/usr/bin/env python3
# Abstract check on a damaged abstract

import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

OPENROAD = ["openroad", "-threads", "2", "-no_splash", "-exit"]
DESIGN = "coconut_btr"


def check(directory):
    environment = dict(os.environ, HANDOFF_DIR=str(directory), HANDOFF_VIEW="abstract")
    result = subprocess.run(OPENROAD + ["flow/handoff_check.tcl"], env=environment, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


handoff = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff/base")
for variable in ("HANDOFF_LEFS", "HANDOFF_LIBS"):
    if not os.environ.get(variable):
        print(f"test_handoff_abstract: FAIL {variable} is not set (run it through make test-handoff-abstract)")
        sys.exit(1)
if not (handoff / f"{DESIGN}.lef").is_file():
    print(f"test_handoff_abstract: FAIL no abstract in {handoff}")
    sys.exit(1)

# Check the abstract as handed over
print(f"test_handoff_abstract: intact abstract in {handoff}")
code, log = check(handoff)
passed = code == 0 and "read back as written" in log
print(f"  exit {code}, {'passes' if passed else 'FAIL: the intact abstract does not pass'}")

# Copy the views, with one input pin's antenna data removed from the abstract
work = pathlib.Path(tempfile.mkdtemp(prefix="handoff_abstract_"))
for view in handoff.iterdir():
    if view.is_file() and view.name != f"{DESIGN}.lef":
        (work / view.name).symlink_to(view.resolve())
(work / "logs").mkdir()
lines = (handoff / f"{DESIGN}.lef").read_text().splitlines()
owners = []
current = None
for line in lines:
    match = re.match(r"\s*PIN (\S+)$", line)
    if match:
        current = match.group(1)
    owners.append(current)
pin = next((owner for owner, line in zip(owners, lines) if "ANTENNAGATEAREA" in line), None)
damaged = [line for owner, line in zip(owners, lines) if owner != pin or "ANTENNA" not in line]
(work / f"{DESIGN}.lef").write_text("\n".join(damaged) + "\n")
print(f"test_handoff_abstract: abstract without the antenna data of {pin}")

# Check the damaged abstract
code, log = check(work)
message = next((line for line in log.splitlines() if "without antenna values" in line), "")
caught = code != 0 and pin is not None and pin in message
print(f"  exit {code}, {'caught: ' + message.strip() if caught else 'FAIL: not caught'}")

shutil.rmtree(work)
passed &= caught
print("test_handoff_abstract: PASS" if passed else "test_handoff_abstract: FAIL")
sys.exit(0 if passed else 1)
