#!/usr/bin/env python3
# Power estimate on bad activity

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "power_estimate.py"


def estimate(database, out, activity):
    command = [sys.executable, str(SCRIPT), str(database), "--out", str(out), "--activity", str(activity)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def expect_failure(title, database, out, activity, pattern):
    print(f"test_power_estimate: {title}", flush=True)
    code, lines = estimate(database, out, activity)
    caught = [line.strip() for line in lines if pattern in line]
    if code == 0 or not caught:
        print("\n".join("  " + line for line in lines[-12:]))
        print(f"test_power_estimate: {title} was not caught (exit {code})")
        return False
    print(f"  caught (exit {code}): {caught[0]}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Show that the power estimate fails on bad activity")
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--activity", type=pathlib.Path, required=True, help="the stage's good activity file")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/tests/power_estimate")
    arguments = parser.parse_args()
    if not arguments.activity.is_file():
        print(f"test_power_estimate: no activity at {arguments.activity}; run make power-estimate first")
        sys.exit(1)
    arguments.build.mkdir(parents=True, exist_ok=True)
    passed = True

    # No activity file
    passed &= expect_failure("missing activity file", arguments.database, arguments.build / "missing",
                             arguments.build / "none.tsv", "cannot read the activity file")

    # A file without its duration line
    lines = arguments.activity.read_text().splitlines()
    headless = arguments.build / "headless.tsv"
    headless.write_text("\n".join(lines[1:]) + "\n")
    passed &= expect_failure("activity without duration", arguments.database, arguments.build / "headless",
                             headless, "has no duration")

    # Half of the nets renamed, as from another netlist
    random.seed(1)
    renamed = arguments.build / "renamed.tsv"
    with renamed.open("w") as channel:
        channel.write(lines[0] + "\n")
        for line in lines[1:]:
            name, rest = line.split("\t", 1)
            channel.write(("other_" + name if random.random() < 0.5 else name) + "\t" + rest + "\n")
    passed &= expect_failure("half of the nets unknown", arguments.database, arguments.build / "renamed",
                             renamed, "fewer than 95%")

    print("test_power_estimate: " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


main()
