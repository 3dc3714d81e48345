#!/usr/bin/env python3
# Coconut-BTR floorplan generator

import argparse
import math
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings

# Plan figures in um
WEST_COLUMN = 620.0
# Each channel holds, between the two 20 um halos, the capture registers, tie cells, hold delay
# cells and read multiplexer of its four macros (about 850 cells and 500 delay cells) and the
# repeaters of about 120 bus nets up to 1,400 um long (physical plan, Channels)
CHANNEL = 130.0
# Spine between the two macro columns, the only way north and south through the SRAM block: the
# buses between the writer and the timing loop and the read addresses, which reach both channels,
# took their north-south jogs over the SRAMs in run 14, where no vertical layer is free. Its rows
# hold a VDD and a VSS stripe of TopMetal1 (100 um pitch), so that the grid reaches them.
SPINE = 160.0
BACK_TO_BACK = 20.0
SEARCH_SHARE = 2.0 / 3.0
REVISION_B_DENSITY = 30
# Revision B's moved register and pin buffers (about 260 instances) need a strip along the
# eastern half of the north edge, not the whole north-east corner
REVISION_B_STRIP = 100.0
PASS_THROUGH_STRIP = 60.0
MONITOR_SPAN = 300.0
CORNER_CLEARANCE = 20.0

# Pin edge of each buffer row, south to north: rows 0 and 1 face across channel A,
# rows 2 and 3 across channel B
ROW_PIN_EDGE = ["north", "south", "north", "south"]

# Units and the part of the core that guides their placement
UNIT_AREAS = {
    "north_west": ["btr_preamble_search"],
    "west": ["btr_input", "btr_matched_filter", "btr_buffer_writer"],
    "east": ["btr_farrow", "btr_timing_loop", "btr_symbol_out"],
    "south": ["btr_slot_sequencer", "btr_pass_arbiter", "btr_ring_node", "btr_config"],
}

# Port groups: edge, span along the edge and layer
PIN_GROUPS = [
    ("samples", "west", "middle", ["smp_valid", "smp_sof", "smp_carrier", "smp_i", "smp_q"]),
    ("monitor_in", "west", "north", ["mon_in"]),
    ("symbols", "east", "middle", ["sym_valid", "sym_ready", "sym_carrier", "sym_slot", "sym_index",
                                   "sym_mod", "sym_last", "sym_i", "sym_q"]),
    ("monitor_out", "east", "north", ["mon_out"]),
    ("ring", "south", "east", ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data",
                               "ring_out_valid", "ring_out_data"]),
    ("core_clock", "south", "centre", ["clk", "rst_n"]),
    ("scan", "south", "far_east", ["scan_en", "test_mode", "scan_in", "scan_out"]),
]
PIN_LAYER = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}


def read_macro(path, name):
    """Size and signal-pin edge of one macro, from its LEF."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"MACRO {name}\b(.*?)END {name}\b", text, re.S)
    if not body:
        sys.exit(f"floorplan: {name} not in {path}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    lows, highs = [], []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
            lows.append(float(rect.group(2)))
            highs.append(float(rect.group(4)))
    if max(highs) < height / 2:
        edge = "south"
    elif min(lows) > height / 2:
        edge = "north"
    else:
        sys.exit(f"floorplan: signal pins of {name} are not on one horizontal edge")
    return {"name": name, "width": width, "height": height, "pin_edge": edge}


def read_site(lefs):
    for path in lefs:
        match = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", pathlib.Path(path).read_text(), re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit("floorplan: no CoreSite in the platform LEFs")


def orientation(macro, wanted_edge):
    return "R0" if macro["pin_edge"] == wanted_edge else "MX"


def snap_up(value, origin, step):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, origin, step):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def unit_instances(rtl_files, units):
    """Instance names of each unit module, from the instantiations in the RTL."""
    text = ""
    for path in rtl_files:
        source = pathlib.Path(path).read_text()
        source = re.sub(r"//.*", "", source)
        text += re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    found = {}
    for module in units:
        pattern = rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\])?\s*\("
        found[module] = sorted(set(re.findall(pattern, text)))
    return found


def pin_bits(ports, bus_widths):
    bits = []
    for port in ports:
        width = bus_widths.get(port)
        if width is None:
            bits.append(port)
        else:
            bits.extend(f"{port}[{index}]" for index in range(width))
    return bits


def port_widths(rtl_files, top):
    """Bus widths of the top-level ports, from the module header."""
    for path in rtl_files:
        text = pathlib.Path(path).read_text()
        header = re.search(rf"\bmodule\s+{top}\b.*?\);", text, re.S)
        if not header:
            continue
        widths = {}
        for match in re.finditer(r"(input|output)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
            if match.group(2):
                widths[match.group(5)] = abs(int(match.group(3)) - int(match.group(4))) + 1
        return widths
    sys.exit(f"floorplan: module {top} not found in the RTL")


def main():
    parser = argparse.ArgumentParser(description="Write the macro, pin and placement-guide Tcl of the floorplan.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Read the settings and views
    config = settings.read(args.config, {"WORK_HOME": os.path.dirname(args.out.rstrip("/"))})
    die = settings.numbers(config["DIE_AREA"])
    core = settings.numbers(config["CORE_AREA"])
    halo = max(settings.numbers(config["MACRO_PLACE_HALO"]))
    lefs = config["ADDITIONAL_LEFS"].split()
    buffer_lef = next(path for path in lefs if config["BUFFER_MACRO"] in path)
    slot_lef = next(path for path in lefs if config["SLOT_MACRO"] in path)
    buffer = read_macro(buffer_lef, config["BUFFER_MACRO"])
    slot = read_macro(slot_lef, config["SLOT_MACRO"])
    platform_lefs = sorted(pathlib.Path(os.environ["FLOW_HOME"], "platforms", config["PLATFORM"], "lef").glob("*.lef"))
    site_width, row_height = read_site(platform_lefs)
    print(f"floorplan: {buffer['name']} {buffer['width']} x {buffer['height']} um, pins {buffer['pin_edge']}")
    print(f"floorplan: {slot['name']} {slot['width']} x {slot['height']} um, pins {slot['pin_edge']}")

    # Stack the centre block: two columns, four rows in face-to-face pairs
    core_x0, core_y0, core_x1, core_y1 = core
    gap = SPINE
    block_height = 4 * buffer["height"] + 2 * CHANNEL + BACK_TO_BACK
    block_x0 = snap_up(core_x0 + WEST_COLUMN, core_x0, site_width)
    block_y0 = snap_down(core_y0 + (core_y1 - core_y0 - block_height) / 2, core_y0, row_height)
    columns = [block_x0, snap_up(block_x0 + buffer["width"] + gap, core_x0, site_width)]
    rows = [block_y0]
    for spacing in (CHANNEL, BACK_TO_BACK, CHANNEL):
        rows.append(snap_up(rows[-1] + buffer["height"] + spacing, core_y0, row_height))
    block_x1 = columns[1] + buffer["width"]
    block_y1 = rows[3] + buffer["height"]
    if block_x1 > core_x1 - halo or block_y1 > core_y1 - halo or block_y0 < core_y0 + slot["height"] + 2 * halo:
        sys.exit("floorplan: the centre block does not fit the core")
    print(f"floorplan: centre block {block_x0:.2f} {block_y0:.2f} {block_x1:.2f} {block_y1:.2f}")
    print(f"floorplan: west column {block_x0 - core_x0:.1f} um, east column {core_x1 - block_x1:.1f} um, "
          f"south band {block_y0 - core_y0:.1f} um, north band {core_y1 - block_y1:.1f} um")

    # Give each buffer a slot by carrier and bank, and the slot table one under the west column
    placements = []
    for carrier in range(4):
        for bank in range(2):
            placements.append((f"{carrier} {bank}", buffer["name"], columns[bank], rows[carrier],
                               orientation(buffer, ROW_PIN_EDGE[carrier])))
    slot_x = snap_down(columns[0] + (buffer["width"] - slot["width"]) / 2, core_x0, site_width)
    placements.append(("slot", slot["name"], slot_x, core_y0, orientation(slot, "north")))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the macro placement
    lines = ["# Macro placement", ""]
    lines.append("# Slots: key, master, x, y, orientation")
    lines.append("set macro_slots {")
    for key, master, x, y, orient in placements:
        lines.append(f"  {{{{{key}}} {master} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("")
    lines.append(MACRO_TCL)
    (out / "macros.tcl").write_text("\n".join(lines))

    # Write the pin placement
    widths = port_widths(args.rtl, config["DESIGN_NAME"])
    die_x0, die_y0, die_x1, die_y1 = die
    centre_y = (core_y0 + core_y1) / 2
    centre_x = (block_x0 + block_x1) / 2
    spans = {
        ("west", "middle"): (centre_y - 60.0, centre_y + 60.0),
        ("west", "north"): (die_y1 - MONITOR_SPAN + CORNER_CLEARANCE, die_y1 - CORNER_CLEARANCE),
        ("east", "middle"): (centre_y - 60.0, centre_y + 60.0),
        ("east", "north"): (die_y1 - MONITOR_SPAN + CORNER_CLEARANCE, die_y1 - CORNER_CLEARANCE),
        ("south", "centre"): (centre_x - 10.0, centre_x + 10.0),
        ("south", "east"): (centre_x + 60.0, centre_x + 220.0),
        ("south", "far_east"): (centre_x + 260.0, centre_x + 420.0),
    }
    lines = ["# Pin placement", ""]
    for group, edge, span, ports in PIN_GROUPS:
        bits = pin_bits(ports, widths)
        low, high = spans[(edge, span)]
        pitch = site_width if edge in ("south", "north") else 0.42
        step = (high - low) / len(bits)
        if step < 2 * pitch:
            sys.exit(f"floorplan: {group} pins do not fit {high - low:.0f} um")
        lines.append(f"# {group.replace('_', ' ').capitalize()}, {edge} edge")
        for index, bit in enumerate(bits):
            along = snap_down(low + (index + 0.5) * step, 0.0, pitch)
            # place_pin centres the pin on its location: half its depth inside the die edge
            # puts the whole pin inside the die
            if edge in ("west", "east"):
                location = (die_x0 + 0.5 if edge == "west" else die_x1 - 0.5, along)
                size = (1.0, 0.3)
            else:
                location = (along, die_y0 + 0.5 if edge == "south" else die_y1 - 0.5)
                size = (0.3, 1.0)
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {PIN_LAYER[edge]} "
                         f"-location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{size[0]} {size[1]}}}")
        lines.append("")
    (out / "pins.tcl").write_text("\n".join(lines))

    # Write the placement guides
    die_x0, die_y0, die_x1, die_y1 = die
    instances = unit_instances(args.rtl, [module for modules in UNIT_AREAS.values() for module in modules])
    # The east column takes the eastern end of the south band and the north band below the
    # monitor pins: within the centre block's height alone it held 28,900 cells at about 70%
    # (run 12). The guides stop short of the monitor pins, since the pass-through registers
    # there belong to no guide and the global placer keeps such cells out of every guide.
    monitor_low = die_y1 - MONITOR_SPAN
    areas = {
        "north_west": (core_x0 + PASS_THROUGH_STRIP, block_y1, core_x0 + SEARCH_SHARE * (core_x1 - core_x0), core_y1),
        "west": (core_x0, block_y0, block_x0, block_y1),
        "east": (block_x1, core_y0, core_x1, monitor_low),
        "south": (core_x0, core_y0, block_x1, block_y0),
    }
    lines = ["# Placement guides", ""]
    lines.append("# Areas: name, box and the unit instances that it holds")
    lines.append("set unit_areas {")
    for area, modules in UNIT_AREAS.items():
        names = [name for module in modules for name in instances[module]]
        for module in modules:
            if not instances[module]:
                print(f"floorplan: warning: no instance of {module} in the RTL")
        box = " ".join(f"{value:.3f}" for value in areas[area])
        lines.append(f"  {{{area} {{{box}}} {{{' '.join(names)}}}}}")
    lines.append("}")
    revision_b = ((core_x0 + core_x1) / 2, core_y1 - REVISION_B_STRIP, core_x1 - PASS_THROUGH_STRIP, core_y1)
    lines.append("")
    lines.append("# Keep a strip along the eastern half of the north edge lightly filled for revision B, outside the pass-through strip at the mon_out pins")
    lines.append(f"set revision_b_area {{{' '.join(f'{value:.3f}' for value in revision_b)}}}")
    lines.append(f"set revision_b_density {REVISION_B_DENSITY}")
    lines.append("")
    (out / "guides.tcl").write_text("\n".join(lines))
    print(f"floorplan: wrote {out}/macros.tcl, pins.tcl and guides.tcl")


MACRO_TCL = r"""set block [ord::get_db_block]

# Find the macros by master and key them by carrier and bank. Buffer instances are taken to
# carry the carrier and then the bank in their path, such as u_buffers/u_buffer_2_1/u_macro.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set key ""
  if {$master eq $::env(BUFFER_MACRO)} {
    if {![regexp {buffer\D*([0-3])\D+([01])} $name -> carrier bank]} {
      utl::error FLW 901 "Buffer macro $name has no carrier and bank in its name."
    }
    set key "$carrier $bank"
  } elseif {$master eq $::env(SLOT_MACRO)} {
    set key slot
  } else {
    continue
  }
  set slot [lsearch -inline -index 0 $macro_slots $key]
  if {$slot eq ""} {
    utl::error FLW 902 "No slot for macro $name."
  }
  lassign $slot key master x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "Placed $name at $x $y $orient"
  incr placed
}

# Every slot takes exactly one macro
if {$placed != [llength $macro_slots]} {
  utl::error FLW 903 "Placed $placed macros for [llength $macro_slots] slots."
}
"""

if __name__ == "__main__":
    main()
