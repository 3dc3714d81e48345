#!/usr/bin/env python3
# Layout check on damaged inputs

import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

OPENROAD = ["openroad", "-python", "-no_splash", "-exit"]


def check(config, database):
    result = subprocess.run(OPENROAD + ["flow/check_layout.py", "--config", str(config), str(database)],
                            capture_output=True, text=True)
    failures = {line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL")}
    return result.returncode, failures


def expect_failure(title, config, database, clean_failures, pattern):
    print(f"test_check_layout: {title}")
    code, failures = check(config, database)
    new = [line for line in failures - clean_failures if re.search(pattern, line)]
    if code == 0 or not new:
        print(f"test_check_layout: FAIL {title} was not caught (exit {code})")
        return False
    print(f"  caught (exit {code}): {new[0]}")
    return True


placed = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/ihp-sg13g2/coconut_btr/base/3_place.odb")
config = pathlib.Path("flow/config.mk")
work = pathlib.Path(tempfile.mkdtemp(prefix="check_layout_"))

# The design as placed, for the failures that it already has
print(f"test_check_layout: reference run on {placed}")
code, clean_failures = check(config, placed)
print(f"  exit {code}, {len(clean_failures)} failures")

# A flow setting that routes signals above Metal5
wrong_config = work / "config.mk"
wrong_config.write_text(re.sub(r"(?m)^export MAX_ROUTING_LAYER = .*$", "export MAX_ROUTING_LAYER = TopMetal1",
                               config.read_text()))
passed = expect_failure("signal layers up to TopMetal1", wrong_config, placed, clean_failures, r"MAX_ROUTING_LAYER")

# A moved and mirrored buffer macro, a cut scan chain and a net routed on TopMetal1
for damage, pattern in (("macro", r"buffer \(1, 0\) is MX|off the .* grid"), ("chain", r"chain 0"),
                        ("wire", r"routed on TopMetal1")):
    damaged = work / f"{damage}.odb"
    subprocess.run(OPENROAD + ["tests/damage_layout.py", str(placed), str(damaged), damage], check=True,
                   capture_output=True)
    passed &= expect_failure(f"damaged {damage}", config, damaged, clean_failures, pattern)

shutil.rmtree(work)
print("test_check_layout: PASS" if passed else "test_check_layout: FAIL")
sys.exit(0 if passed else 1)
