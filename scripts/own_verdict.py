#!/usr/bin/env python3
"""The last step of `make signoff`: the verdicts that own_check.py wrote for the project's own
checks, against the pending list's own rows.

    own_verdict.py KEY...

Exit 0 only when every named check has run in this `make signoff` and passed and no own row
stands. A check without a verdict (not run, or stopped before it wrote one), a check that failed,
a listed miss (OPEN), a row under which the check passed and a row that names no check all end it
with exit 1: the design is not signed off while any of the project's own checks fails.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import own_rows  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("keys", nargs="+", help="every own check that make signoff runs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--status", default="build/checks/status")
    args = parser.parse_args()

    rows = own_rows(args.pending)
    status = pathlib.Path(args.status)
    problems, open_rows = [], []
    print(f"own checks: {len(args.keys)} named, read from {status}")
    for key in args.keys:
        path = status / f"{key}.status"
        word = path.read_text().strip() if path.is_file() else "NONE"
        if word not in ("PASS", "OPEN", "FAIL", "NONE"):
            problems.append(f"{key}: unreadable verdict {word!r}")
            word = "UNREAD"
        print(f"  {key:<22} {word}")
        if word == "NONE":
            problems.append(f"{key}: no verdict in this run")
        elif word == "FAIL":
            problems.append(f"{key}: failed without a listed miss")
        elif word == "OPEN":
            open_rows.append(key)
        elif word == "PASS" and key in rows:
            problems.append(f"{key}: passes, but {args.pending} still holds its row, which must be removed")
    for key in rows:
        if key not in args.keys:
            problems.append(f"{args.pending}: row {key} names no own check of make signoff")

    for key in open_rows:
        print(f"own checks: {key}: listed miss, {rows[key]}")
    for problem in problems:
        print(f"own checks: {problem}")
    if problems:
        print(f"own checks: FAIL, {len(problems)} problems, {len(open_rows)} listed misses")
        sys.exit(1)
    if open_rows:
        print(f"own checks: OPEN, {len(open_rows)} listed misses; the design is not signed off")
        sys.exit(1)
    print("own checks: PASS")


if __name__ == "__main__":
    main()
