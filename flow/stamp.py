#!/usr/bin/env python3
# Content stamp for a flow stage

import hashlib
import pathlib
import re
import sys


def groups(text, labels):
    """The labelled groups of a settings file, such as '# Placement' and the lines under it."""
    kept, keep = [], False
    for block in re.split(r"\n\s*\n", text):
        label = re.match(r"#\s*(.+)", block.strip())
        if label:
            keep = label.group(1).strip() in labels
        if keep:
            kept.append(block)
    return "\n\n".join(kept).encode()


stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()

# Hash every input by name and content; NAME@Label,Label hashes only those groups of a settings file
for argument in sys.argv[2:]:
    name, _, labels = argument.partition("@")
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    # Name a file by its base name, so that a build folder elsewhere stamps the same
    digest.update(path.name.encode() + b"@" + labels.encode() + b"\0")
    if labels:
        digest.update(groups(path.read_text(), labels.split(",")))
        continue
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
line = digest.hexdigest() + "\n"

# Rewrite the stamp only when the content changed, so that make sees its old date otherwise
if stamp.is_file() and stamp.read_text() == line:
    sys.exit(0)
stamp.parent.mkdir(parents=True, exist_ok=True)
stamp.write_text(line)
print(f"stamp: {stamp.stem} inputs changed")
