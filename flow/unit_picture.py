#!/usr/bin/env python3
# ===========================================================================
# unit_picture.py: placement picture of the registers, coloured by unit
# ===========================================================================
"""Draw a placed DEF of titanite_vtx as a PNG coloured by unit.

The picture shows the die outline, the macros (grey), every register, latch
and clock gate in its unit's colour, each unit's region of the floorplan
(config.tcl's unit_regions) outlined in the same colour, and a legend in the
notch. Unnamed combinational cells are drawn faint grey, under the registers,
so that the picture still shows where the logic lies.

A cell's unit is the first part of its instance name (u_lane0.fifo_mem...),
looked up in the prefixes of unit_regions; the macro wrappers' registers
share one colour. Run as:

  python3 flow/unit_picture.py --def DEF --config flow/config.tcl
                               --platform DIR --png PNG

Exits 1 with a message when the DEF or a LEF cannot be read, unit_regions
cannot be parsed, a unit has no region, a region has no unit, or a unit with
a region has no register, latch or clock gate in the DEF.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------------------
# Colours
# ---------------------------------------------------------------------------
# Units with a region, in the order of the legend and of unit_regions.
UNIT_COLOURS = [
    ("trk_rx", 0x1F77B4),   # blue
    ("lin", 0xFF7F0E),      # orange
    ("regs", 0x8C564B),     # brown
    ("lane0", 0x2CA02C),    # green
    ("lane1", 0xD62728),    # red
    ("norm", 0x9467BD),     # purple
    ("solver", 0x17BECF),   # cyan
    ("sched", 0xE377C2),    # pink
    ("res_tx", 0xBCBD22),   # olive
]
# The macro wrappers have no region; their registers share one colour.
WRAPPERS = ("u_tstore", "u_wstore0", "u_wstore1", "u_vstate")
WRAPPER_COLOUR = 0x000000
OTHER_COLOUR = 0x606060     # registers of no unit (the scan lock-up latch)
LOGIC_COLOUR = 0xE4E4E4     # unnamed combinational cells
MACRO_FILL = 0xB0B0B0
MACRO_FRAME = 0x404040
DIE_COLOUR = 0x000000

# ---------------------------------------------------------------------------
# Picture geometry (um and pixels)
# ---------------------------------------------------------------------------
WIDTH_PX = 1200
MARGIN = 4.0                # um around the die
OUTLINE_GAP = 1.0           # um between outlines of regions that meet
TEXT_HEIGHT = 5.0           # um of a legend line's capitals
ROW_PITCH = 7.0             # um between legend lines
DBU = 0.001

# A register, latch or clock gate is a cell whose LEF has a CLK pin; in
# ASAP7 these are the DFF*, SDF*, DHL*, DLL* and ICG* cells.
CLOCK_PIN = "CLK"
# Tap and filler cells are left out.
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST")


class PictureError(Exception):
    pass


# ---------------------------------------------------------------------------
# unit_regions of config.tcl
# ---------------------------------------------------------------------------

def tcl_list(text):
    """Elements of a Tcl list: words split at white space, braces group."""
    items, i, n = [], 0, len(text)
    while True:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            return items
        if text[i] == "{":
            depth, start = 1, i + 1
            i += 1
            while i < n and depth:
                if text[i] == "\\":
                    i += 1
                elif text[i] == "{":
                    depth += 1
                elif text[i] == "}":
                    depth -= 1
                i += 1
            if depth:
                raise PictureError("unbalanced braces")
            if i < n and not text[i].isspace():
                raise PictureError(f"text after a closing brace: {text[i:i + 20]!r}")
            items.append(text[start:i - 1])
        elif text[i] == '"':
            end = text.find('"', i + 1)
            if end < 0:
                raise PictureError("unclosed quote")
            items.append(text[i + 1:end])
            i = end + 1
        else:
            start = i
            while i < n and not text[i].isspace():
                if text[i] in "{}\"[]$\\":
                    raise PictureError(f"unsupported character {text[i]!r} in {text[start:i + 10]!r}")
                i += 1
            items.append(text[start:i])


def read_unit_regions(path):
    """[(unit, prefixes, boxes)] from the config's 'set unit_regions {...}'."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error}")
    match = re.search(r"^[ \t]*set[ \t]+unit_regions[ \t]+\{", text, re.M)
    if not match:
        raise PictureError(f"{path} sets no unit_regions {{...}}")
    depth, i = 1, match.end()
    while i < len(text) and depth:
        depth += {"{": 1, "}": -1}.get(text[i], 0)
        i += 1
    if depth:
        raise PictureError("unit_regions: unbalanced braces")
    words = tcl_list(text[match.end():i - 1])
    if not words or len(words) % 3:
        raise PictureError(f"unit_regions: {len(words)} words, not NAME {{PREFIX ...}} {{BOX ...}} triples")
    regions = []
    for index in range(0, len(words), 3):
        name, prefixes, boxes = words[index], tcl_list(words[index + 1]), tcl_list(words[index + 2])
        if not prefixes:
            raise PictureError(f"unit_regions: {name} has no instance prefix")
        if not boxes:
            raise PictureError(f"unit_regions: {name} has no box")
        parsed = []
        for box in boxes:
            values = tcl_list(box)
            try:
                x1, y1, x2, y2 = (float(v) for v in values)
            except ValueError:
                raise PictureError(f"unit_regions: {name} box {{{box}}} is not four numbers")
            if x2 <= x1 or y2 <= y1:
                raise PictureError(f"unit_regions: {name} box {{{box}}} is empty")
            parsed.append((x1, y1, x2, y2))
        regions.append((name, prefixes, parsed))
    return regions


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------

def read_lefs(platform):
    """Size, class and whether it has a clock pin, of every LEF macro."""
    masters = {}
    lefs = sorted(Path(platform, "lef").glob("*.lef"))
    if not lefs:
        raise PictureError(f"no LEF files in {platform}/lef")
    for lef in lefs:
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "clocked": False}
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and len(words) >= 2:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["PIN", CLOCK_PIN]:
                masters[name]["clocked"] = True
    return masters


COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)


def read_def(path):
    """Die outline (um), and (name, master, x, y, orient) of placed cells."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise PictureError(f"cannot read the DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise PictureError(f"{path} is not a DEF with UNITS, DIEAREA and COMPONENTS")
    scale = int(units.group(1))
    corners = [(int(x) / scale, int(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x1, y1), (x2, y2) = corners
        corners = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    cells = [(name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient)
             for name, master, x, y, orient in COMPONENT.findall(section.group(1))]
    if not cells:
        raise PictureError(f"{path} has no placed component")
    return corners, cells


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def um_box(x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def outline_levels(units):
    """Inset step of each unit's outline, so that outlines that meet differ."""
    levels = {}
    for name, region in units:
        near = {levels[other] for other, other_region in units[:len(levels)]
                if not (region.sized(1) & other_region).is_empty()}
        levels[name] = next(level for level in range(len(units)) if level not in near)
    return levels


def draw(args):
    regions = read_unit_regions(args.config)
    colours = dict(UNIT_COLOURS)
    unit_of = {}
    seen = set()
    for name, prefixes, _ in regions:
        if name not in colours:
            raise PictureError(f"unit_regions: region {name} has no unit (known units: {' '.join(colours)})")
        if name in seen:
            raise PictureError(f"unit_regions: {name} has two entries")
        seen.add(name)
        for prefix in prefixes:
            if prefix in unit_of:
                raise PictureError(f"unit_regions: prefix {prefix} is in {unit_of[prefix]} and {name}")
            unit_of[prefix] = name
    missing = [name for name, _ in UNIT_COLOURS if name not in seen]
    if missing:
        raise PictureError(f"unit_regions: no region for unit {' '.join(missing)}")
    for prefix in WRAPPERS:
        unit_of.setdefault(prefix, "wrappers")

    masters = read_lefs(args.platform)
    corners, cells = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("titanite_vtx")
    die = db.Region(db.Polygon([db.Point(round(x / DBU), round(y / DBU)) for x, y in corners]))

    # Layers, from the bottom of the picture up.
    names = ["logic", "macros"] + ["other", "wrappers"] + [n for n, _ in UNIT_COLOURS] \
        + [f"region_{n}" for n, _ in UNIT_COLOURS] + ["die", "legend_text"]
    layer = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}

    counts = {}
    other = []
    for name, master, x, y, orient in cells:
        info = masters.get(master)
        if info is None or info["size"] is None:
            raise PictureError(f"no LEF size for {master} of {name}")
        w, h = info["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = um_box(x, y, x + w, y + h)
        if info["class"].startswith("BLOCK"):
            target = "macros"
        elif info["class"] in PHYSICAL:
            continue
        elif info["clocked"]:
            target = unit_of.get(re.split(r"[./]", name, 1)[0], "other")
            if target == "other":
                other.append(name)
        else:
            target = "logic"
        counts[target] = counts.get(target, 0) + 1
        top.shapes(layer[target]).insert(box)

    empty = [name for name, _ in UNIT_COLOURS if not counts.get(name)]
    if empty:
        raise PictureError(f"no register, latch or clock gate of unit {' '.join(empty)} in {args.def_file}")

    # Region outlines, clipped to the die; outlines that meet are inset by
    # different steps, and all clear of the die's edge, so that each colour
    # shows.
    unit_regions = []
    for name, _, boxes in regions:
        region = db.Region()
        for box in boxes:
            region.insert(um_box(*box))
        region = region.merged() & die
        if region.is_empty():
            raise PictureError(f"unit_regions: the region of {name} lies off the die")
        unit_regions.append((name, region))
    levels = outline_levels(unit_regions)
    for name, region in unit_regions:
        inset = region.sized(-round((levels[name] + 1) * OUTLINE_GAP / DBU))
        top.shapes(layer[f"region_{name}"]).insert(inset if not inset.is_empty() else region)
    top.shapes(layer["die"]).insert(die)

    # Legend in the notch, the bounding box less the die.
    frame = die.bbox()
    notch = (db.Region(frame) - die).merged()
    area = max(notch.each(), key=lambda p: p.area()).bbox() if not notch.is_empty() else None
    entries = [(name, name) for name, _ in UNIT_COLOURS] + [("wrappers", "macro wrappers")]
    if counts.get("other"):
        entries.append(("other", "no unit"))
    entries += [("macros", "SRAM macros"), ("logic", "logic cells"), ("die", "unit region (outline)")]
    needed = 4.0 + len(entries) * ROW_PITCH + TEXT_HEIGHT + 2.0
    if area is not None and area.height() * DBU >= needed and area.width() * DBU >= 95.0:
        x0 = area.left * DBU + 6.0
        y0 = area.top * DBU - 4.0
    else:  # no notch: the legend goes east of the die
        x0 = frame.right * DBU + 6.0
        y0 = frame.top * DBU - 4.0
    generator = db.TextGenerator.default_generator()
    magnification = TEXT_HEIGHT / generator.dheight()

    def text(string, x, y):
        shapes = generator.text(string, DBU, magnification)
        top.shapes(layer["legend_text"]).insert(shapes.moved(round(x / DBU), round(y / DBU)))

    text("Registers by unit", x0, y0 - TEXT_HEIGHT)
    for row, (key, label) in enumerate(entries, start=1):
        y = y0 - row * ROW_PITCH - TEXT_HEIGHT - 0.6
        top.shapes(layer[key]).insert(um_box(x0, y, x0 + TEXT_HEIGHT, y + TEXT_HEIGHT))
        text(label, x0 + TEXT_HEIGHT + 3.0, y)

    # View: white ground, solid cells, hollow outlines.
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
    for name in names:
        if name.startswith("region_"):
            colour = colours[name[7:]]
            show(name, colour, colour, 3, solid=False)
        elif name == "die":
            show(name, DIE_COLOUR, DIE_COLOUR, 2, solid=False)
        elif name == "legend_text":
            show(name, 0x000000, 0x000000, 0)
        elif name == "macros":
            show(name, MACRO_FILL, MACRO_FRAME, 1)
        elif name == "logic":
            show(name, LOGIC_COLOUR, LOGIC_COLOUR, 0)
        else:
            colour = {"other": OTHER_COLOUR, "wrappers": WRAPPER_COLOUR}.get(name, colours.get(name))
            show(name, colour, colour, 0)

    view.max_hier()
    box = top.dbbox().enlarged(MARGIN, MARGIN)
    height_px = round(WIDTH_PX * box.height() / box.width())
    view.save_image_with_options(args.png, WIDTH_PX, height_px, 0, 1, 0, box, False)
    total = sum(v for k, v in counts.items() if k not in ("logic", "macros"))
    print(f"unit_picture: {total} registers, latches and clock gates, {counts.get('macros', 0)} macros, "
          f"{counts.get('logic', 0)} logic cells -> {args.png} ({WIDTH_PX} x {height_px})")
    for name, _ in UNIT_COLOURS:
        print(f"unit_picture:   {name:8s} {counts[name]:6d}  outline inset {(levels[name] + 1) * OUTLINE_GAP:.1f} um")
    print(f"unit_picture:   wrappers {counts.get('wrappers', 0):6d}")
    if other:
        print(f"unit_picture:   no unit  {len(other):6d}  {' '.join(other[:5])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.tcl")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--png", required=True, help="picture to write")
    args = parser.parse_args()
    try:
        draw(args)
    except PictureError as error:
        sys.exit(f"unit_picture: {error}")


if __name__ == "__main__":
    main()
