# Damaged copy of a clocked design

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
buffer = database.findMaster("sg13g2_buf_1")

# Find the first SRAM clock pin that a clock tree drives
pin = None
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getName().endswith("_CLK") and net is not None and net.getSigType() == "CLOCK":
            pin = iterm
            break
    if pin is not None:
        break
if pin is None:
    sys.exit("damage_clock: no SRAM clock pin on a clock net")

# Put a chain of twelve small buffers in front of it
net = pin.getNet()
x, y = pin.getInst().getLocation()
for index in range(12):
    inst = odb.dbInst_create(block, buffer, f"damage_clock_{index}")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"damage_clock_net_{index}")
    net.setSigType("CLOCK")
    inst.findITerm("X").connect(net)
pin.disconnect()
pin.connect(net)
print(f"damage_clock: {pin.getInst().getName()}/{pin.getMTerm().getName()} behind twelve buffers")

odb.write_db(database, target)
