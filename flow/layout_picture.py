# Layout picture of a database, cells coloured by unit
#
# Run with: openroad -python -no_splash -exit flow/layout_picture.py DATABASE PNG

import sys

import odb
from PIL import Image, ImageDraw, ImageFont

WIDTH = 900

# unit colours, by the first level of the instance name
UNIT_COLOURS = {
    "u_input": (120, 120, 120),
    "u_matched_filter": (52, 101, 164),
    "u_search": (117, 80, 123),
    "u_writer": (78, 154, 6),
    "u_buffers": (193, 125, 17),
    "u_sequencer": (204, 0, 0),
    "u_arbiter": (237, 212, 0),
    "u_loop": (245, 121, 0),
    "u_symbol_out": (173, 127, 168),
    "u_passthrough": (114, 159, 207),
    "u_ring_node": (138, 226, 52),
    "u_config": (239, 41, 41),
}
OTHER = (160, 160, 160)
MACRO = (210, 210, 210)
MACRO_EDGE = (60, 60, 60)
BACKGROUND = (255, 255, 255)
DIE_EDGE = (0, 0, 0)


FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
LEGEND_ROW = 22


def write_png(path, width, height, pixels, counts):
    picture = Image.frombytes("RGB", (width, height), bytes(pixels))

    # add a legend of the unit colours to the right of the die
    try:
        font = ImageFont.truetype(FONT, 14)
    except OSError:
        font = ImageFont.load_default()
    entries = [(unit, colour, counts.get(unit, 0)) for unit, colour in UNIT_COLOURS.items()]
    entries += [("other (clock, repair, taps)", OTHER, counts.get("other", 0)), ("SRAM macro", MACRO, None)]
    legend_width = 300
    canvas = Image.new("RGB", (width + legend_width, max(height, LEGEND_ROW * (len(entries) + 1))), BACKGROUND)
    canvas.paste(picture, (0, 0))
    draw = ImageDraw.Draw(canvas)
    for row, (unit, colour, count) in enumerate(entries):
        top = 10 + row * LEGEND_ROW
        draw.rectangle([width + 12, top, width + 28, top + 14], fill=colour, outline=MACRO_EDGE)
        label = unit if count is None else f"{unit}  {count:,}"
        draw.text((width + 36, top - 1), label, fill=(0, 0, 0), font=font)
    canvas.save(path)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DATABASE PNG")
    database, png = sys.argv[1], sys.argv[2]

    # read the database
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(round(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (WIDTH * height))
    print(f"layout_picture: {database}, die {die.dx() / block.getDbUnitsPerMicron():.0f} x "
          f"{die.dy() / block.getDbUnitsPerMicron():.0f} um, {WIDTH} x {height} pixels")

    def fill(box, colour, edge=None):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                border = edge is not None and (x in (x0, x1) or y in (y0, y1))
                pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(edge if border else colour)

    # draw standard cells by unit, then macros on top
    counts = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if master.isFiller() or not inst.isPlaced():
            continue
        unit = inst.getName().split("/")[0]
        colour = UNIT_COLOURS.get(unit, OTHER)
        counts[unit if unit in UNIT_COLOURS else "other"] = counts.get(unit if unit in UNIT_COLOURS else "other", 0) + 1
        fill(inst.getBBox(), colour)
    for inst in macros:
        fill(inst.getBBox(), MACRO, MACRO_EDGE)
    for x in range(WIDTH):
        for y in (0, height - 1):
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(DIE_EDGE)
    for y in range(height):
        for x in (0, WIDTH - 1):
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(DIE_EDGE)

    write_png(png, WIDTH, height, pixels, counts)
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"layout_picture: {unit} {count} cells")
    print(f"layout_picture: wrote {png}")


main()
