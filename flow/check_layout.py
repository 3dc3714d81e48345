# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings

# Plan targets
ASPECT_RATIO = 1.5
UTILIZATION_PCT = 52.0
MIN_HALO_UM = 20.0
MIN_CHANNEL_UM = 100.0
MONITOR_SPAN_UM = 300.0
CORE_CHAINS = 8
CHAIN_BALANCE_PCT = 5.0
ROW_ORIENT = {0: "MX", 1: "R0", 2: "MX", 3: "R0"}
SLOT_ORIENT = "MX"
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Port groups: name pattern, edge and part of the edge
PIN_RULES = [
    (r"smp_", "west", "middle"),
    (r"mon_in\b", "west", "north"),
    (r"sym_", "east", "middle"),
    (r"mon_out\b", "east", "north"),
    (r"(clk|rst_n)$", "south", "centre"),
    (r"ring_", "south", "any"),
    (r"(scan_|test_mode)", "south", "any"),
]
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")

violations = []


def fail(message):
    violations.append(message)
    print(f"  FAIL {message}")


def step(title):
    print(f"check_layout: {title}")


def microns(value, dbu):
    return value / dbu


def box_gap(a, b):
    """Distance between two boxes, 0 if they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_outline(block, dbu):
    step("outline")
    die = block.getDieArea()
    width, height = microns(die.dx(), dbu), microns(die.dy(), dbu)
    print(f"  die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    if abs(width / height - ASPECT_RATIO) > 0.01 * ASPECT_RATIO:
        fail(f"outline ratio {width / height:.3f}, not {ASPECT_RATIO}:1 with the long side east-west")


def check_utilization(block, dbu, target, tolerance):
    step("utilization")
    core = block.getCoreArea()
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    cell_area = macro_area = 0.0
    fillers = diodes = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        if master.isBlock():
            macro_area += area
        elif master.isFiller():
            fillers += 1
        elif master.getType() == "CORE_ANTENNACELL":
            diodes += 1
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"  cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
          f"core {core_area / 1e6:.3f} mm2, utilization {utilization:.1f}%")
    print(f"  {fillers} filler and {diodes} antenna diode cells left out of the cell area")
    if abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.1f}%, outside {target:.0f} +- {tolerance:.0f}%")


def find_macros(block, config):
    buffers, slots = {}, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == config["BUFFER_MACRO"]:
            match = re.search(r"buffer\D*([0-3])\D+([01])", inst.getName())
            if not match:
                fail(f"buffer macro {inst.getName()} has no carrier and bank in its name")
                continue
            buffers[(int(match.group(1)), int(match.group(2)))] = inst
        elif master == config["SLOT_MACRO"]:
            slots.append(inst)
    return buffers, slots


def check_macros(block, dbu, config, buffers, slots):
    step("macros")
    grid = int(round(block.getTech().getManufacturingGrid() or 5))
    if len(buffers) != 8 or len(slots) != 1:
        fail(f"found {len(buffers)} buffer and {len(slots)} slot-table macros, expected 8 and 1")
        return
    core = block.getCoreArea()
    for (carrier, bank), inst in sorted(buffers.items()):
        box = box_of(inst)
        orient = str(inst.getOrient())
        print(f"  buffer ({carrier}, {bank}) {inst.getName()} at {microns(box[0], dbu):.3f} "
              f"{microns(box[1], dbu):.3f} {orient} {inst.getPlacementStatus()}")
        if orient != ROW_ORIENT[carrier]:
            fail(f"buffer ({carrier}, {bank}) is {orient}, row {carrier} must be {ROW_ORIENT[carrier]}")
    slot = slots[0]
    print(f"  slot table {slot.getName()} at {microns(box_of(slot)[0], dbu):.3f} "
          f"{microns(box_of(slot)[1], dbu):.3f} {slot.getOrient()}")
    if str(slot.getOrient()) != SLOT_ORIENT:
        fail(f"slot table is {slot.getOrient()}, must be {SLOT_ORIENT} with its pins north")

    # Placement state, grid and core
    for inst in list(buffers.values()) + slots:
        box = box_of(inst)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if box[0] % grid or box[1] % grid:
            fail(f"{inst.getName()} is off the {grid / dbu} um manufacturing grid")
        if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax():
            fail(f"{inst.getName()} leaves the core")

    # Rows south to north by carrier, banks west to east, face to face across the channels
    for carrier in range(4):
        west, east = box_of(buffers[(carrier, 0)]), box_of(buffers[(carrier, 1)])
        if west[1] != east[1] or west[2] >= east[0]:
            fail(f"carrier {carrier} buffers are not one row with bank 0 west of bank 1")
    for lower, upper in ((0, 1), (2, 3)):
        channel = microns(box_of(buffers[(upper, 0)])[1] - box_of(buffers[(lower, 0)])[3], dbu)
        print(f"  channel between rows {lower} and {upper}: {channel:.2f} um")
        if channel < MIN_CHANNEL_UM:
            fail(f"channel between rows {lower} and {upper} is {channel:.2f} um, under {MIN_CHANNEL_UM} um")
    for lower, upper in ((0, 1), (1, 2), (2, 3)):
        if box_of(buffers[(lower, 0)])[3] > box_of(buffers[(upper, 0)])[1]:
            fail(f"row {lower} is not south of row {upper}")
    if box_of(slot)[3] > box_of(buffers[(0, 0)])[1]:
        fail("slot table is not in the south band")


def check_keepouts(block, dbu, config, macros):
    step("keep-outs")
    halo = max(settings.numbers(config["MACRO_PLACE_HALO"]))
    if halo < MIN_HALO_UM:
        fail(f"MACRO_PLACE_HALO {halo} um, under {MIN_HALO_UM} um")
    halo_dbu = MIN_HALO_UM * dbu
    boxes = [(inst.getName(), box_of(inst)) for inst in macros]
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box_gap(box, other_box) < halo_dbu:
                fail(f"{name} and {other} are closer than {MIN_HALO_UM} um")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_of(inst)
        for name, box in boxes:
            if box_gap(cell, box) < halo_dbu:
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies within {MIN_HALO_UM} um of {name}")
    print(f"  {intruders} cells inside a macro keep-out")
    if intruders > 5:
        fail(f"{intruders} cells in all lie inside macro keep-outs")


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(block, dbu, rules=PIN_RULES):
    step("pins")
    die = block.getDieArea()
    tech = block.getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not all(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in pins):
            fail(f"pin {name} is not placed")
            continue
        box = pins[0].getBBox()
        for shape in pins[0].getBoxes():
            if shape.getTechLayer().getRoutingLevel() > top_level:
                fail(f"pin {name} is on {shape.getTechLayer().getName()}, above {TOP_SIGNAL_LAYER}")
        edge = edge_of(box, die)
        rule = next(((pattern, side, part) for pattern, side, part in rules if re.match(pattern, name)), None)
        if rule is None:
            fail(f"pin {name} belongs to no port group")
            continue
        pattern, side, part = rule
        counts[(pattern, side)] = counts.get((pattern, side), 0) + 1
        if edge != side:
            fail(f"pin {name} is on the {edge} edge, its group belongs on the {side} edge")
            continue
        along_y = (box.yMin() + box.yMax()) / 2 - die.yMin()
        along_x = (box.xMin() + box.xMax()) / 2 - die.xMin()
        if part == "middle" and not die.dy() / 3 <= along_y <= 2 * die.dy() / 3:
            fail(f"pin {name} is outside the middle third of the {side} edge")
        if part == "north" and along_y < die.dy() - MONITOR_SPAN_UM * dbu:
            fail(f"pin {name} is outside the northern {MONITOR_SPAN_UM:.0f} um of the {side} edge")
        if part == "centre" and abs(along_x - die.dx() / 2) > die.dx() / 10:
            fail(f"pin {name} is outside the centre of the {side} edge")
        if part == "east_half" and along_x < die.dx() / 2:
            fail(f"pin {name} is outside the eastern half of the {side} edge")
    for (pattern, side), count in counts.items():
        print(f"  {count} pins of {pattern.strip('()$').replace(chr(92) + 'b', '')} on the {side} edge")

    # Supply pins on the grid layer
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        layers = {shape.getTechLayer().getName() for pin in (bterm.getBPins() if bterm else []) for shape in pin.getBoxes()}
        print(f"  {net} block pins on {', '.join(sorted(layers)) or 'nothing'}")
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"{net} block pins are on {sorted(layers)}, not {SUPPLY_PIN_LAYER} alone")


def check_layers(block, config):
    step("routing layers")
    print(f"  flow signal layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    if config.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    if config.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
        fail(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    tech = block.getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    routed = high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    if layer is not None and layer.getName() == CHIP_LAYER:
                        fail(f"{net.getName()} has grid shapes on {CHIP_LAYER}, which belongs to the chip")
                        break
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high += 1
                fail(f"net {net.getName()} is routed on {layer.getName()}, above {TOP_SIGNAL_LAYER}")
                break
            opcode = decoder.next()
    print(f"  {routed} routed signal nets, {high} above {TOP_SIGNAL_LAYER}")


def clock_root(iterm):
    """Port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        iterm = inst.findITerm("CLK") if "lgcp" in master else inst.findITerm("A")
        if iterm is None:
            return None
    return None


def scan_successors(net):
    """Scan inputs and scan_out ports that a net reaches through buffers."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def scan_enable_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers or not PASS_THROUGH.match(drivers[0].getInst().getMaster().getName()):
            return None
        iterm = drivers[0].getInst().findITerm("A")
    return None


def check_scan(block):
    step("scan chains")
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    print(f"  {len(flops)} scan flip-flops")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfr", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
    disabled = [inst.getName() for inst in flops if scan_enable_source(inst.findITerm("SCE")) != "scan_en"]
    if disabled:
        fail(f"{len(disabled)} scan enables do not come from scan_en, such as {disabled[0]}")

    chained, lengths = set(), []
    for index in range(CORE_CHAINS + 1):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet() if scan_in else None
        chain = []
        while net is not None:
            successors = scan_successors(net)
            if len(successors) != 1:
                fail(f"chain {index} forks or breaks after {len(chain)} flip-flops ({len(successors)} successors)")
                chain = None
                break
            kind, item = successors[0]
            if kind == "port":
                if item != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {item}")
                break
            if item.getId() in chained:
                fail(f"chain {index} loops at {item.getName()}")
                chain = None
                break
            chained.add(item.getId())
            chain.append(item)
            net = item.findITerm("Q").getNet()
        if not chain:
            fail(f"chain {index} holds no flip-flop")
            lengths.append(0)
            continue
        roots = {clock_root(flop.findITerm("CLK")) for flop in chain}
        expected = "ring_clk" if index == CORE_CHAINS else "clk"
        print(f"  chain {index}: {len(chain)} flip-flops on {', '.join(sorted(str(root) for root in roots))}, "
              f"ends at {chain[-1].getName()}")
        if roots != {expected}:
            fail(f"chain {index} has flip-flops on {sorted(str(root) for root in roots)}, not {expected} alone")
        if "stage1" in chain[-1].getName().split("/")[-1]:
            fail(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
        lengths.append(len(chain))
    missing = [flop.getName() for flop in flops if flop.getId() not in chained]
    if missing:
        fail(f"{len(missing)} scan flip-flops are in no chain, such as {missing[0]}")
    core_lengths = lengths[:CORE_CHAINS]
    if core_lengths and max(core_lengths):
        spread = 100.0 * (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        print(f"  clk chains {min(core_lengths)} to {max(core_lengths)} flip-flops, spread {spread:.2f}%")
        if spread > CHAIN_BALANCE_PCT:
            fail(f"clk chains differ by {spread:.2f}%, over {CHAIN_BALANCE_PCT}%")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT)
    parser.add_argument("--tolerance", type=float, default=4.0, help="allowed utilization offset in points")
    parser.add_argument("--pin-rule", action="append", default=[], metavar="PATTERN:EDGE:PART",
                        help="port group that takes precedence over the plan's, such as 'mon_out\\b:north:east_half'")
    parser.add_argument("odb", help="placed database")
    args = parser.parse_args()

    step(f"reading {args.config} and {args.odb}")
    if not os.path.isfile(args.odb) or not os.path.isfile(args.config):
        print("check_layout: FAIL cannot read the inputs")
        sys.exit(2)
    config = settings.read(args.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print("check_layout: FAIL the database holds no design")
        sys.exit(2)
    dbu = block.getDbUnitsPerMicron()

    check_outline(block, dbu)
    check_utilization(block, dbu, args.utilization, args.tolerance)
    buffers, slots = find_macros(block, config)
    check_macros(block, dbu, config, buffers, slots)
    check_keepouts(block, dbu, config, list(buffers.values()) + slots)
    rules = [tuple(rule.rsplit(":", 2)) for rule in args.pin_rule]
    if any(len(rule) != 3 for rule in rules):
        print("check_layout: FAIL a --pin-rule needs a pattern, an edge and a part")
        sys.exit(2)
    check_pins(block, dbu, rules + PIN_RULES)
    check_layers(block, config)
    check_scan(block)

    if violations:
        print(f"check_layout: FAIL, {len(violations)} violations")
        sys.exit(1)
    print("check_layout: PASS")


if __name__ == "__main__":
    main()
