#!/usr/bin/env python3
# ===========================================================================
# congestion_picture.py: gcell edges over capacity after global route
# ===========================================================================
"""Draw the global router's congestion report over the die and macros.

Every entry of the report is a gcell edge, drawn as a filled square at its
bbox and coloured by its overflow (usage minus capacity, in tracks).
Horizontal and vertical edges share the colour scale, and where both edges
of one gcell are listed the worse one is seen.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from unit_picture import DBU, PictureError, read_def, read_lefs, um_box

# ---------------------------------------------------------------------------
# Colours
# ---------------------------------------------------------------------------
# Overflow bins, lowest first: (least overflow, label, colour).
BINS = [
    (1, "overflow 1-2 tracks", 0xF2D61B),     # yellow
    (3, "overflow 3-6 tracks", 0xF28C1B),     # orange
    (7, "overflow 7 or more", 0xD62020),      # red
]
# The router also lists some edges whose capacity and usage show no
# overflow. They are drawn in their own colour and left out of the count.
UNDER_COLOUR = 0x8EB8E0
UNDER_LABEL = "listed, usage <= capacity"
MACRO_FILL = 0xB0B0B0
MACRO_FRAME = 0x404040
DIE_COLOUR = 0x000000

# ---------------------------------------------------------------------------
# Picture geometry (um and pixels)
# ---------------------------------------------------------------------------
WIDTH_PX = 1200
MARGIN = 4.0
TEXT_HEIGHT = 4.5
ROW_PITCH = 6.5
LEGEND_WIDTH = 95.0
# A gcell is 0.57 um, about two pixels at this width, so a lone edge would
# not show. Smaller squares are drawn at this size about their centre,
# clipped to the die's bounding box.
MIN_SQUARE = 1.5

VIOLATION = re.compile(r"^violation type:.*congestion", re.M)
ENTRY = re.compile(
    r"^violation type: (Horizontal|Vertical) congestion\n"
    r"(?:[ \t]+srcs:.*\n)?"
    r"[ \t]+comment: capacity:(\d+) usage:(\d+) congestion:\d+\n"
    r"[ \t]+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer \S+$",
    re.M)


# ---------------------------------------------------------------------------
# Congestion report
# ---------------------------------------------------------------------------

def read_report(path):
    """[(direction, capacity, usage, (x1, y1, x2, y2))] of every entry."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise PictureError(f"cannot read the report {path}: {error}")
    entries = []
    for match in ENTRY.finditer(text):
        direction, capacity, usage = match.group(1), int(match.group(2)), int(match.group(3))
        x1, y1, x2, y2 = (float(value) for value in match.groups()[3:])
        if x2 <= x1 or y2 <= y1:
            raise PictureError(f"{path}: empty bbox ({x1}, {y1}) - ({x2}, {y2})")
        entries.append((direction, capacity, usage, (x1, y1, x2, y2)))

    # Every violation line must give one parsed entry, as in the flow's
    # count_overflow.
    listed = len(VIOLATION.findall(text))
    if listed != len(entries):
        raise PictureError(f"{path}: {listed} entries, {len(entries)} read with capacity/usage and bbox")
    return entries


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def colour_key(overflow):
    if overflow <= 0:
        return "under"
    return f"bin{max(index for index, (least, _, _) in enumerate(BINS) if overflow >= least)}"


def draw(args):
    masters = read_lefs(args.platform)
    corners, cells = read_def(args.def_file)
    entries = read_report(args.report)

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("titanite_vtx")
    die = db.Region(db.Polygon([db.Point(round(x / DBU), round(y / DBU)) for x, y in corners]))
    frame = die.bbox()

    # Layers, from the bottom of the picture up.
    names = ["macros", "under"] + [f"bin{index}" for index in range(len(BINS))] + ["die", "legend_text"]
    layer = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}

    macros = 0
    for name, master, x, y, orient in cells:
        info = masters.get(master)
        if info is None or info["size"] is None:
            raise PictureError(f"no LEF size for {master} of {name}")
        if not info["class"].startswith("BLOCK"):
            continue
        w, h = info["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        top.shapes(layer["macros"]).insert(um_box(x, y, x + w, y + h))
        macros += 1

    # The router's gcell grid covers the die's bounding box, notch included,
    # and it lists edges in the notch too (capacity 0), so that a route off
    # the die shows. Only a bbox outside the bounding box is refused.
    counts = {}
    worst = 0
    notch_edges = 0
    for direction, capacity, usage, bbox in entries:
        box = um_box(*bbox)
        if not (frame.contains(box.p1) and frame.contains(box.p2)):
            raise PictureError(f"{direction} edge bbox ({bbox[0]}, {bbox[1]}) - ({bbox[2]}, {bbox[3]}) "
                               f"lies off the die {frame.width() * DBU:.3f} x {frame.height() * DBU:.3f} um")
        if (db.Region(box) & die).is_empty():
            notch_edges += 1
        overflow = usage - capacity
        worst = max(worst, overflow)
        key = colour_key(overflow)
        counts[key] = counts.get(key, 0) + 1
        grow = [max(0, round((MIN_SQUARE / DBU - side) / 2)) for side in (box.width(), box.height())]
        top.shapes(layer[key]).insert(box.enlarged(*grow) & frame)
    over = sum(count for key, count in counts.items() if key != "under")
    under = counts.get("under", 0)
    top.shapes(layer["die"]).insert(die)

    # Legend in the notch, the bounding box less the die.
    rows = [(f"bin{index}", label) for index, (_, label, _) in enumerate(BINS)]
    if under:
        rows.append(("under", UNDER_LABEL))
    rows.append(("macros", "SRAM macros"))
    lines = [f"{over} edges over capacity"]
    if under:
        lines.append(f"{under} listed, not over")
    if notch_edges:
        lines.append(f"{notch_edges} in the notch, off the die")
    if over:
        lines.append(f"worst overflow {worst} track{'s' if worst > 1 else ''}")
    needed = 4.0 + (1 + len(rows) + len(lines)) * ROW_PITCH + TEXT_HEIGHT
    notch = (db.Region(frame) - die).merged()
    area = max(notch.each(), key=lambda polygon: polygon.area()).bbox() if not notch.is_empty() else None
    if area is not None and area.height() * DBU >= needed and area.width() * DBU >= LEGEND_WIDTH:
        x0 = area.left * DBU + 5.0
        y0 = area.top * DBU - 4.0
    else:  # no room in a notch: the legend goes east of the die
        x0 = frame.right * DBU + 6.0
        y0 = frame.top * DBU - 4.0
    generator = db.TextGenerator.default_generator()
    magnification = TEXT_HEIGHT / generator.dheight()

    def text(string, x, y):
        shapes = generator.text(string, DBU, magnification)
        top.shapes(layer["legend_text"]).insert(shapes.moved(round(x / DBU), round(y / DBU)))

    text(args.title, x0, y0 - TEXT_HEIGHT)
    y = y0 - TEXT_HEIGHT
    for key, label in rows:
        y -= ROW_PITCH
        top.shapes(layer[key]).insert(um_box(x0, y, x0 + TEXT_HEIGHT, y + TEXT_HEIGHT))
        text(label, x0 + TEXT_HEIGHT + 3.0, y)
    y -= 0.5 * ROW_PITCH
    for line in lines:
        y -= ROW_PITCH
        text(line, x0, y)

    # View: white ground, solid fills, hollow die outline.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(name, fill, frame_colour, width, solid=True):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer[name]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = 0 if solid else 1
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)

    # A layer later in the list is drawn over the earlier ones.
    colours = {f"bin{index}": colour for index, (_, _, colour) in enumerate(BINS)}
    colours["under"] = UNDER_COLOUR
    for name in names:
        if name == "macros":
            show(name, MACRO_FILL, MACRO_FRAME, 1)
        elif name == "die":
            show(name, DIE_COLOUR, DIE_COLOUR, 2, solid=False)
        elif name == "legend_text":
            show(name, 0x000000, 0x000000, 0)
        else:
            show(name, colours[name], colours[name], 0)

    view.max_hier()
    box = top.dbbox().enlarged(MARGIN, MARGIN)
    height_px = round(WIDTH_PX * box.height() / box.width())
    view.save_image_with_options(args.png, WIDTH_PX, height_px, 0, 1, 0, box, False)
    print(f"congestion_picture: {len(entries)} entries, {over} edges over capacity, worst overflow {worst}, "
          f"{notch_edges} in the notch, {macros} macros -> {args.png} ({WIDTH_PX} x {height_px})")
    for index, (_, label, _) in enumerate(BINS):
        print(f"congestion_picture:   {label:26s} {counts.get(f'bin{index}', 0):6d}")
    print(f"congestion_picture:   {UNDER_LABEL:26s} {under:6d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="global routed DEF")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--title", default="Global route congestion", help="first line of the legend")
    args = parser.parse_args()
    try:
        draw(args)
    except PictureError as error:
        sys.exit(f"congestion_picture: {error}")


if __name__ == "__main__":
    main()
