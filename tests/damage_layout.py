# Damaged copies of a placed design

import sys

import odb

source, target, damage = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Move the carrier 1, bank 0 buffer off the grid and turn it to face the wrong way
if damage == "macro":
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and "buffer_1_0" in inst.getName():
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setOrient("MX")
            inst.setLocation(x + int(7.003 * dbu), y)
            inst.setPlacementStatus("FIRM")
            print(f"damage_layout: moved and mirrored {inst.getName()}")

# Cut the first chain after its first flip-flop
if damage == "chain":
    net = block.findBTerm("scan_in[0]").getNet()
    first = next(iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD")
    first.findITerm("Q").getNet()
    for iterm in first.findITerm("Q").getNet().getITerms():
        if iterm.getMTerm().getName() == "SCD":
            iterm.disconnect()
            print(f"damage_layout: cut chain 0 after {first.getName()}")
            break

# Route the scan_in[0] net on TopMetal1, above the signal layers
if damage == "wire":
    net = block.findBTerm("scan_in[0]").getNet()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    x, y = next(iterm.getInst().getLocation() for iterm in net.getITerms())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(block.getTech().findLayer("TopMetal1"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + int(10 * dbu))
    encoder.end()
    print(f"damage_layout: routed {net.getName()} on TopMetal1")

odb.write_db(database, target)
