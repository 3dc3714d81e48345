# Supply feed points

import argparse
import sys

import odb

# The chip's TopMetal2 straps run east-west, one of each supply every 100 um, and cross the
# block's TopMetal1 stripes. Each crossing is a feed point for static IR drop.
STRAP_PITCH_UM = 100.0
STRAP_OFFSET_UM = {"VDD": 25.0, "VSS": 75.0}
PIN_LAYER = "TopMetal1"

parser = argparse.ArgumentParser(description="Write the supply feed points of a block with its grid.")
parser.add_argument("odb")
parser.add_argument("toml")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Strap crossings on every stripe of each net
lines = ["# Supply feed points, written by flow/feed_points.py from the floorplan", "",
         f"# TopMetal2 straps of the chip cross the TopMetal1 stripes every {STRAP_PITCH_UM:.0f} um per supply", "",
         "[power]"]
for net_name, offset in STRAP_OFFSET_UM.items():
    net = block.findNet(net_name)
    stripes = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != PIN_LAYER:
                continue
            if shape.getDY() > shape.getDX():
                stripes.append(((shape.xMin() + shape.xMax()) / 2 / dbu, shape.yMin() / dbu, shape.yMax() / dbu))
    if not stripes:
        sys.exit(f"feed_points: {net_name} has no {PIN_LAYER} stripes")
    points = []
    for x, low, high in sorted(set(stripes)):
        y = core.yMin() / dbu + offset
        while y <= high:
            if y >= low:
                points.append(f'["{PIN_LAYER}", {x:.3f}, {y:.3f}]')
            y += STRAP_PITCH_UM
    print(f"feed_points: {net_name} {len(stripes)} stripes, {len(points)} points")
    lines.append(f"sources.{net_name} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")
with open(args.toml, "w") as handle:
    handle.write("\n".join(lines) + "\n")
