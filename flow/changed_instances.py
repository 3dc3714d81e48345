# Changed instances between two databases

import argparse
import collections
import csv

import odb

parser = argparse.ArgumentParser(description="List the instances that a revised database adds, moves, resizes or removes against a base.")
parser.add_argument("base", help="base database (.odb)")
parser.add_argument("revised", help="revised database (.odb)")
parser.add_argument("csv", help="list of changed instances")
args = parser.parse_args()

# Filler cells come and go with every placement change, so they are counted apart. Antenna
# diodes are named by the round that placed them, so a diode of the same name may be another one.
FILL_TYPES = {"CORE_SPACER"}
diodes = set()


def load(path):
    print(f"changed_instances: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL_TYPES:
            fill += 1
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (master.getName(), x / dbu, y / dbu, inst.getOrient())
        if master.getType() == "CORE_ANTENNACELL":
            diodes.add(inst.getName())
    print(f"changed_instances: {len(cells)} instances, {fill} filler cells", flush=True)
    return database, cells, fill


base_database, base, base_fill = load(args.base)
revised_database, revised, revised_fill = load(args.revised)

# Compare by instance name
rows = []
for name in sorted(base.keys() | revised.keys()):
    before = base.get(name)
    after = revised.get(name)
    if before is None:
        changes = ["added"]
    elif after is None:
        changes = ["removed"]
    else:
        changes = []
        if before[0] != after[0]:
            changes.append("resized")
        if before[1:] != after[1:]:
            changes.append("moved")
    if not changes:
        continue
    rows.append([name, " ".join(changes),
                 before[0] if before else "", after[0] if after else "",
                 f"{before[1]:.3f}" if before else "", f"{before[2]:.3f}" if before else "",
                 before[3] if before else "",
                 f"{after[1]:.3f}" if after else "", f"{after[2]:.3f}" if after else "",
                 after[3] if after else ""])

# Write the list
with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["instance", "change", "base_master", "revised_master", "base_x_um", "base_y_um",
                     "base_orient", "revised_x_um", "revised_y_um", "revised_orient"])
    writer.writerows(rows)

# Report the counts
counts = collections.Counter()
for row in rows:
    for change in row[1].split():
        counts[change] += 1
added_or_moved = sum(1 for row in rows if "added" in row[1] or "moved" in row[1])
print(f"changed_instances: {len(rows)} instances changed: " +
      ", ".join(f"{counts[kind]} {kind}" for kind in ("added", "moved", "resized", "removed")), flush=True)
print(f"changed_instances: added or moved {added_or_moved}, {100.0 * added_or_moved / len(base):.2f}% "
      f"of the base's {len(base)} instances", flush=True)
diode_rows = sum(1 for row in rows if row[0] in diodes)
print(f"changed_instances: {diode_rows} of the changed instances are antenna diodes", flush=True)
print(f"changed_instances: filler cells {base_fill} in the base, {revised_fill} in the revision", flush=True)
print(f"changed_instances: wrote {args.csv}", flush=True)
