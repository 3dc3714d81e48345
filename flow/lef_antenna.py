# Pin antenna data of the abstract

import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Write the block's abstract with the antenna data of every signal pin.")
parser.add_argument("odb", help="final database")
parser.add_argument("raw_lef", help="abstract as write_abstract_lef wrote it")
parser.add_argument("lef", help="abstract with antenna data")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"lef_antenna: FAIL {message}", flush=True)


def largest(entries):
    # The router takes the largest entry of a cell pin, whatever its layer
    return max((value for value, layer in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in rects):
                area += (right - left) * (top - bottom)
    return area


def via_rects(via, x, y):
    rects = []
    for box in via.getBoxes():
        rects.append((box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return rects


def wire_rects(wire):
    rects = []

    # Collect segments and vias along the wire's paths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                rects += via_rects(via, x, y)
            else:
                rects.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))

    # Add the patches, which the path walk leaves out
    # The decoder cannot return a patch's offsets to Python, so they are read from the wire's
    # entries (opcode 0x0E and three operands 0x0B) in the order the decoder meets the patches.
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 0x0E:
            operands = [wire.getOpcode(index + step) & 0x1F for step in (1, 2, 3) if index + step < wire.length()]
            if operands != [0x0B] * 3:
                return None
            offsets.append([wire.getData(index + step) for step in range(4)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    layer = None
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer()
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        if opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        if opcode == odb.dbWireDecoder.RECT:
            if patches >= len(offsets):
                return None
            left, bottom, right, top = offsets[patches]
            rects.append((layer, (x + left, y + bottom, x + right, y + top)))
            patches += 1
    if patches != len(offsets):
        return None
    return rects


print(f"lef_antenna: reading {args.odb}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Sum the antenna data of each signal pin's net
statements = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    direction = bterm.getIoType()
    net = bterm.getNet()
    if net is None:
        fail(f"{name}: no net")
        continue
    if len(net.getITerms()) == 0:
        fail(f"{name}: net {net.getName()} reaches no cell")
        continue
    pin_layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(pin_layers) != 1:
        fail(f"{name}: pin shapes on {len(pin_layers)} layers")
        continue
    pin_layer = pin_layers.pop()

    gates = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        gate = gate_area(mterm)
        diff = largest(mterm.getDiffArea())
        if gate == 0.0 and diff == 0.0:
            fail(f"{name}: cell pin {iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()}) "
                 "has no antenna data")
        if mterm.getIoType() == "INPUT":
            gates += gate
        diffusion += diff
    if direction == "INPUT" and gates == 0.0:
        fail(f"{name}: input reaches no gate")
    if direction == "OUTPUT" and diffusion == 0.0:
        fail(f"{name}: output has no driver with diffusion area")
    if direction not in ("INPUT", "OUTPUT"):
        fail(f"{name}: direction {direction} has no antenna rule here")

    # Measure the metal and cuts of the port net inside the block, pin shapes included
    # The chip's router adds them to its own wires on the same layers. OpenROAD's antenna checker
    # reads only the gate and diffusion areas and leaves these out.
    lines = []
    wire = net.getWire()
    if wire is None:
        fail(f"{name}: net {net.getName()} is not routed")
    else:
        shapes = wire_rects(wire)
        if shapes is None:
            fail(f"{name}: the patches of net {net.getName()} cannot be read")
            shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        by_layer = collections.defaultdict(list)
        layers = {}
        for layer, rect in shapes:
            by_layer[layer.getName()].append(rect)
            layers[layer.getName()] = layer
        for layer_name in sorted(by_layer, key=lambda layer_name: layers[layer_name].getNumber()):
            area = union_area(by_layer[layer_name]) / dbu / dbu
            metal = layers[layer_name].getType() == "ROUTING"
            keyword = "ANTENNAPARTIALMETALAREA" if metal else "ANTENNAPARTIALCUTAREA"
            lines.append(f"    {keyword} {area:.4f} LAYER {layer_name} ;")

    # Write the gate and diffusion areas on the pin's layer
    if diffusion > 0.0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {pin_layer} ;")
    if gates > 0.0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gates:.4f} LAYER {pin_layer} ;")
    statements[name] = lines
print(f"lef_antenna: {len(statements)} signal pins measured", flush=True)

# Insert the statements after each pin's USE line
print(f"lef_antenna: reading {args.raw_lef}", flush=True)
with open(args.raw_lef) as raw:
    raw_lines = raw.read().splitlines()
output = ["# Coconut-BTR abstract with pin antenna data, written by flow/lef_antenna.py"]
pin = None
written = set()
for line in raw_lines:
    match = re.match(r"\s*PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    if pin and "ANTENNA" in line:
        fail(f"{pin}: the abstract already has antenna data")
    output.append(line)
    if pin and re.match(r"\s*USE (SIGNAL|CLOCK) ;", line):
        if pin not in statements:
            fail(f"{pin}: no antenna data for this pin of the abstract")
            continue
        output += statements[pin]
        written.add(pin)
    if pin and re.match(rf"\s*END {re.escape(pin)}$", line):
        pin = None
for name in sorted(set(statements) - written):
    fail(f"{name}: signal pin missing from the abstract")

# Show a few pins
for name in sorted(written)[:: max(1, len(written) // 6)]:
    print(f"lef_antenna: {name}: " + "; ".join(line.strip(" ;") for line in statements[name]), flush=True)

if failures:
    print(f"lef_antenna: FAIL, {len(failures)} problems, {args.lef} not written", flush=True)
    sys.exit(1)
with open(args.lef, "w") as lef:
    lef.write("\n".join(output) + "\n")
print(f"lef_antenna: wrote {args.lef}, {len(written)} signal pins with antenna data", flush=True)
