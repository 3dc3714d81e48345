#!/usr/bin/env python3
"""Runs one of the project's own sign-off checks for `make signoff` and judges its exit against
the pending list.

    own_check.py KEY --log FILE --miss REGEX -- COMMAND...

The command's output goes to the terminal and to FILE. Its verdict is written to the status
folder as KEY.status, for own_verdict.py:

  PASS   the command ended with exit 0;
  OPEN   it ended with a judged miss (exit 1 and REGEX found in its output) and signoff/pending
         holds a row under KEY, which is printed; make goes on;
  FAIL   any other end: a miss without its row, or a crash, a missing input or a time-out, which
         print no judged miss and so never count as the listed one; make stops (exit 1).

A row under KEY while the check passes is left for own_verdict.py to report: it must be removed.
Rows of the pending list whose key has no colon are the project's own; the sign-off command reads
the rows whose key has one.
"""

import argparse
import pathlib
import re
import subprocess
import sys


def own_rows(path):
    """The pending list's own rows, {key: reason}; a row is a key, white space and its reason."""
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (re.split(r"\s+", line.strip(), maxsplit=1) + [""])[:2]
        if ":" in key:
            continue
        if not reason.strip():
            raise SystemExit(f"own_check: {path} line {number}: row {key} has no reason")
        if key in rows:
            raise SystemExit(f"own_check: {path} line {number}: row {key} stands twice")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("key", help="the check's key in the pending list (its make target)")
    parser.add_argument("--log", required=True, help="copy of the command's output")
    parser.add_argument("--miss", required=True,
                        help="regular expression, matched over the whole output line by line, that only a judged miss prints")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--status", default="build/checks/status", help="folder of the verdicts")
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("no command: give it after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command after --")
    if ":" in args.key:
        parser.error("an own check's key has no colon")

    status = pathlib.Path(args.status)
    status.mkdir(parents=True, exist_ok=True)
    verdict_path = status / f"{args.key}.status"
    verdict_path.unlink(missing_ok=True)

    def verdict(word, text, code):
        verdict_path.write_text(f"{word}\n")
        print(f"own_check: {args.key}: {word}, {text}", flush=True)
        sys.exit(code)

    # read the list first: a list that cannot be read stops the run before the check
    rows = own_rows(args.pending)

    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    output = []
    try:
        with log.open("w") as copy, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                     text=True, errors="replace") as process:
            for line in process.stdout:
                sys.stdout.write(line)
                sys.stdout.flush()
                copy.write(line)
                output.append(line)
            code = process.wait()
    except OSError as error:
        verdict("FAIL", f"cannot run {command[0]}: {error}", 1)

    if code == 0:
        if args.key in rows:
            verdict("PASS", f"but {args.pending} still holds its row, which must be removed", 0)
        verdict("PASS", "exit 0", 0)
    judged = code == 1 and re.search(args.miss, "".join(output), re.MULTILINE)
    if not judged:
        verdict("FAIL", f"exit {code} without a judged miss (a crash, a missing input or a time-out)", 1)
    if args.key not in rows:
        verdict("FAIL", f"a miss that {args.pending} does not list", 1)
    verdict("OPEN", f"a miss listed in {args.pending}: {rows[args.key]}", 0)


if __name__ == "__main__":
    main()
