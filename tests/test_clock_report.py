#!/usr/bin/env python3
# Clock report on damaged inputs

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_report.py"
DAMAGE = ROOT / "tests" / "damage_clock.py"


THREADS = ["--threads", "4"]


def report(database, build, *options):
    command = [sys.executable, str(SCRIPT), str(database), "--corners", "slow", "--build", str(build), *THREADS, *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def expect_failure(title, database, build, pattern, *options):
    print(f"test_clock_report: {title}", flush=True)
    code, lines = report(database, build, *options)
    caught = [line.strip() for line in lines if re.search(pattern, line)]
    if code == 0 or not caught or lines[-1:] != ["clock_report: FAIL"]:
        print("\n".join("  " + line for line in lines[-12:]))
        print(f"test_clock_report: {title} was not caught (exit {code})")
        return False
    print(f"  caught (exit {code}): {caught[0]}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Show that the clock report fails on bad inputs")
    parser.add_argument("database", nargs="?", type=pathlib.Path,
                        default=ROOT / "build/flow/results/ihp-sg13g2/coconut_btr/base/4_cts.odb")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/tests/clock_report")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    THREADS[1] = str(arguments.threads)
    if not arguments.database.is_file():
        print(f"test_clock_report: no database at {arguments.database}")
        sys.exit(1)
    arguments.build.mkdir(parents=True, exist_ok=True)
    passed = True

    # The design as built, for reference
    print(f"test_clock_report: reference run on {arguments.database}", flush=True)
    code, lines = report(arguments.database, arguments.build / "reference")
    print("\n".join("  " + line for line in lines if line.startswith("clk ")))
    print(f"  exit {code}")

    # Limits tighter than the tree can meet
    passed &= expect_failure("skew limit of 10 ps", arguments.database, arguments.build / "tight",
                             r"clk skew .* limit 0.01 ns", "--max-skew", "0.01")
    passed &= expect_failure("insertion limit of 1 ns", arguments.database, arguments.build / "tight",
                             r"clk insertion delay .* limit 1.0 ns", "--max-insertion", "1.0")

    # An SRAM clock pin moved behind a chain of twelve small buffers
    damaged = arguments.build / "sram_chain.odb"
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(DAMAGE), str(arguments.database),
                             str(damaged)], capture_output=True, text=True)
    print("\n".join("  " + line for line in result.stdout.splitlines() if line.startswith("damage_clock")))
    if result.returncode != 0 or not damaged.is_file():
        print("test_clock_report: the damaged copy was not written")
        passed = False
    else:
        passed &= expect_failure("SRAM clock pin behind twelve buffers", damaged, arguments.build / "sram_chain",
                                 r"latest .*u_macro/\w+_CLK")

    # A database that cannot be read
    broken = arguments.build / "truncated.odb"
    broken.write_bytes(arguments.database.read_bytes()[:4096])
    passed &= expect_failure("truncated database", broken, arguments.build / "truncated", r"openroad stopped")

    print(f"test_clock_report: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
