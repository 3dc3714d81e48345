#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the listed nets.

The post-route repair (flow/eco.tcl) times the nets that it changed or moved from their
placement and every other net from its extracted wires. Reading the whole extracted file again
would put the old routed wires back on the changed nets, so the stage reads a copy without them.

usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef
NETS.txt holds one net name per line, as the database names it. Names are compared with their
backslash escapes removed, on both sides.
"""

import re
import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, listing, target = argv[1:]
    with open(listing) as handle:
        dropped_names = {plain(line.strip()) for line in handle if line.strip()}

    # The name map gives each net and instance an index; a section names its net by index
    index_of = {}
    in_map = False
    kept = 0
    dropped = 0
    skip = False
    with open(source) as src, open(target, "w") as out:
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    index_of[match.group(1)] = plain(match.group(2))
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    sys.exit(f"spef_drop_nets: unparsed section header: {line.strip()}")
                name = index_of.get(words[1], plain(words[1]))
                skip = name in dropped_names
                if skip:
                    dropped += 1
                else:
                    kept += 1
            if not skip:
                out.write(line)
            if skip and line.startswith("*END"):
                skip = False
    if not index_of:
        sys.exit(f"spef_drop_nets: no name map in {source}")
    if kept == 0:
        sys.exit(f"spef_drop_nets: no net sections in {source}")
    if skip:
        sys.exit(f"spef_drop_nets: {source} ends inside a dropped section")
    print(f"spef_drop_nets: {kept} nets kept, {dropped} dropped of {len(dropped_names)} listed")


if __name__ == "__main__":
    main(sys.argv)
