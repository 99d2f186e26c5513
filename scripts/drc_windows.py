#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py: which windows of the die the sampled DRC draws covered
# ===========================================================================
"""Count the windows of the die that one or more DRC draws of the sign-off
command ran on.

The sign-off command checks a block of ASAP7 on a sample of windows of
about 10 um, and writes each window it checked as a GDS clip
(drc/windowN.gds in its output folder), without the window's place. This
script places each clip on the grid of windows that divides the die:

* The die is the bounding box of the outline on the boundary layer in the
  clip, and is divided into ceil(width / 10 um) columns and ceil(height /
  10 um) rows of equal size. A cell that the outline does not overlap lies
  in the notch and holds nothing to check.
* A clip's place is the box of its via shapes (V1 to V8). That box must
  lie within --margin um of exactly one grid cell, or the clip is refused.
  A clip keeps the wires and cells that touch its window, so a rail, a wire
  or a wide cell may reach far beyond it; its vias stayed within a via's
  size of it in every clip placed so far.
* A clip without vias, which holds a cell or two and no wire, cannot be
  placed that way. Such clips lay at the notch's edges and at its corner on
  the east edge, where a cell can touch a window that is otherwise in the
  notch, and one of them fell on a grid cell that another clip of its draw
  had taken. They are listed as not placed and add nothing to the count,
  which therefore can only be too low.

It prints, for each draw in the order given, the windows it checked, how
many were new, and the running total; then the total of distinct windows
against the grid, and the cells never checked, split into those in the
notch and those inside the outline. With --layout, the routed GDS of the
same layout, it also splits the windows inside the outline into those
that hold standard cells (a gate shape inside the window) and those that
hold only wires and the supply grid, over the macros, and counts the
checked ones of each.

With --bad spread_vias, the first clip gets one more V1 shape in the window
diagonally across the die from its own, which the script must refuse.

It exits 1 when a folder has no clip, when a clip cannot be read or has no
via and no gate shape, when a clip's via box fits no grid cell or several,
when two placed clips of one draw fall on the same cell, and when the
clips of several draws disagree on the die.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

# GDS layers of the via levels V1 to V8 and of the boundary, in the ASAP7
# platform's layer map.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
GATE_LAYER = 7
BOUNDARY_LAYER = 235
WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def read_clip(path, bad=False):
    """Return the outline, its dbu, its box and the via box of one clip."""
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path}: cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, one expected")
    top = tops[0]
    die = None
    outline = None
    vias = kdb.Box()
    gates = kdb.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if info.layer == BOUNDARY_LAYER:
            die = box
            # Copied shape by shape, so that the region outlives the layout.
            outline = kdb.Region()
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                outline.insert(shapes.shape().polygon.transformed(shapes.trans()))
                shapes.next()
        elif info.layer in VIA_LAYERS:
            vias = vias + top.bbox_per_layer(index)
        elif info.layer == GATE_LAYER:
            gates = gates + top.bbox_per_layer(index)
    if die is None:
        fail(f"{path}: no boundary shape on layer {BOUNDARY_LAYER}")
    if bad and not vias.empty():
        # One more via, mirrored about the die's centre from the clip's own.
        centre = vias.center()
        mirrored = kdb.Point(int(2 * die.center().x / layout.dbu) - centre.x,
                             int(2 * die.center().y / layout.dbu) - centre.y)
        extra = kdb.Box(mirrored.x - 40, mirrored.y - 40, mirrored.x + 40, mirrored.y + 40)
        top.shapes(layout.layer(VIA_LAYERS[0], 0)).insert(extra)
        vias = vias + extra
    if vias.empty() and gates.empty():
        fail(f"{path}: no via shape on V1 to V8 and no gate shape")
    if vias.empty():
        return outline, layout.dbu, die, None
    return outline, layout.dbu, die, vias.to_dtype(layout.dbu)


def grid_cells(die, box, margin):
    """Return the grid cells whose window, grown by margin, holds box."""
    columns = math.ceil(round(die.width(), 6) / WINDOW_UM)
    rows = math.ceil(round(die.height(), 6) / WINDOW_UM)
    width = die.width() / columns
    height = die.height() / rows
    cells = []
    for column in range(columns):
        left = die.left + column * width
        if not (box.left >= left - margin and box.right <= left + width + margin):
            continue
        for row in range(rows):
            bottom = die.bottom + row * height
            if box.bottom >= bottom - margin and box.top <= bottom + height + margin:
                cells.append((column, row))
    return cells, columns, rows, width, height


def windows_with_cells(path, die, columns, rows, width, height):
    """Return the grid cells of the routed GDS with a gate shape inside."""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, one expected")
    top = tops[0]
    gate = layout.find_layer(GATE_LAYER, 0)
    if gate is None:
        fail(f"{path}: no gate layer; the cells are not merged")
    inset = 0.01
    found = set()
    for column in range(columns):
        for row in range(rows):
            cell = kdb.DBox(die.left + column * width + inset, die.bottom + row * height + inset,
                            die.left + (column + 1) * width - inset,
                            die.bottom + (row + 1) * height - inset)
            if not top.begin_shapes_rec_overlapping(gate, cell.to_itype(layout.dbu)).at_end():
                found.add((column, row))
    if not found:
        fail(f"{path}: no gate shape in any window")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("draws", nargs="+", help="sign-off output folders of DRC draws")
    parser.add_argument("--margin", type=float, default=0.8, help="um around a window")
    parser.add_argument("--bad", choices=["spread_vias"], help="spoil the first clip")
    parser.add_argument("--layout", help="routed GDS of the layout, to tell windows with cells")
    args = parser.parse_args()

    covered = set()
    unplaced = []
    grid = None
    die_seen = None
    for draw in args.draws:
        clips = sorted(Path(draw, "drc").glob("window*.gds"),
                       key=lambda p: int(re.sub(r"\D", "", p.stem) or -1))
        if not clips:
            fail(f"{draw}: no drc/window*.gds")
        cells_of_draw = set()
        for clip in clips:
            bad = args.bad == "spread_vias" and not covered and not cells_of_draw
            outline, dbu, die, box = read_clip(clip, bad)
            if box is None:
                unplaced.append(str(clip))
                continue
            key = (round(die.left, 4), round(die.bottom, 4), round(die.right, 4), round(die.top, 4))
            if die_seen is None:
                die_seen = key
            elif key != die_seen:
                fail(f"{clip}: die {key}, other clips {die_seen}")
            cells, columns, rows, width, height = grid_cells(die, box, args.margin)
            grid = (columns, rows, width, height, die, outline, dbu)
            if len(cells) != 1:
                fail(f"{clip}: via box {box} fits {len(cells)} grid cells")
            if cells[0] in cells_of_draw:
                fail(f"{clip}: cell {cells[0]} already taken by another clip of this draw")
            cells_of_draw.add(cells[0])
        new = cells_of_draw - covered
        covered |= cells_of_draw
        print(f"drc_windows: {draw}: {len(clips)} windows, {len(cells_of_draw)} placed, "
              f"{len(new)} new, {len(covered)} in all")

    columns, rows, width, height, die, outline, dbu = grid
    total = columns * rows
    in_notch = []
    missing = []
    for column in range(columns):
        for row in range(rows):
            if (column, row) in covered:
                continue
            cell = kdb.DBox(die.left + column * width, die.bottom + row * height,
                            die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            if (outline & kdb.Region(cell.to_itype(dbu))).is_empty():
                in_notch.append((column, row))
            else:
                missing.append((column, row))
    print(f"drc_windows: grid {columns} x {rows} = {total} windows of {width:.3f} x {height:.3f} um")
    print(f"drc_windows: {len(covered)} of {total} windows checked in {len(args.draws)} draws, "
          f"{len(covered)} of the {total - len(in_notch)} inside the outline")
    print(f"drc_windows: {len(unplaced)} clips without vias not placed and not counted: "
          + " ".join(unplaced))
    print(f"drc_windows: {len(in_notch)} unchecked windows lie in the notch, outside the outline")
    print(f"drc_windows: {len(missing)} unchecked windows lie inside the outline: "
          + " ".join(f"{c},{r}" for c, r in missing))
    if args.layout:
        with_cells = windows_with_cells(args.layout, die, columns, rows, width, height)
        inside = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in in_notch]
        cells_in = [k for k in inside if k in with_cells]
        bare_in = [k for k in inside if k not in with_cells]
        print(f"drc_windows: {len(cells_in)} windows inside the outline hold cells, "
              f"{sum(1 for k in cells_in if k in covered)} of them checked")
        print(f"drc_windows: {len(bare_in)} hold wires and the grid only, "
              f"{sum(1 for k in bare_in if k in covered)} of them checked")


if __name__ == "__main__":
    main()
