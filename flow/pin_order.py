# Pin order of the block

import argparse
import csv

import odb

parser = argparse.ArgumentParser(description="Write every pin of a routed block with its edge, order, layer and position.")
parser.add_argument("odb")
parser.add_argument("csv")
args = parser.parse_args()

print(f"pin_order: reading {args.odb}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


# Collect one row per pin shape
rows = []
for bterm in block.getBTerms():
    supply = bterm.getSigType() in ("POWER", "GROUND")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            rows.append({
                "pin": bterm.getName(),
                "direction": bterm.getIoType().lower(),
                "edge": "face" if supply else edge_of(box),
                "layer": box.getTechLayer().getName(),
                "x_um": (box.xMin() + box.xMax()) / 2 / dbu,
                "y_um": (box.yMin() + box.yMax()) / 2 / dbu,
                "width_um": box.getDX() / dbu,
                "height_um": box.getDY() / dbu,
            })

# Number the pins along each edge, west to east and south to north
along = {"west": "y_um", "east": "y_um", "south": "x_um", "north": "x_um", "face": "x_um"}
edges = ["west", "north", "east", "south", "face"]
ordered = []
for edge in edges:
    on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along[edge]], row["pin"]))
    for order, row in enumerate(on_edge, start=1):
        row["order"] = order
        ordered.append(row)
    if on_edge:
        print(f"pin_order: {edge} {len(on_edge)} pins", flush=True)

# Write the table
fields = ["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
with open(args.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields)
    writer.writeheader()
    for row in ordered:
        writer.writerow({key: f"{row[key]:.3f}" if key.endswith("_um") else row[key] for key in fields})
print(f"pin_order: wrote {len(ordered)} pins to {args.csv}", flush=True)
