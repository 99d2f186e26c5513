#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py: holds a placed layout to its floorplan and scan plan
# ===========================================================================
"""Check a placed DEF of titanite_vtx against the floorplan and scan targets.

Exits 0 when every check passes and 1 when any fails; an input that cannot
be read or parsed fails too.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.002          # um, for positions on the manufacturing grid
FLUSH = 0.1                # um, largest gap that still counts as flush

# ---------------------------------------------------------------------------
# Unit regions of the specification, section 10.2 (um on the frozen die)
WEST = ((1.08, 40.0, 45.6, 190.0),)
SOUTH_WEST = ((1.08, 1.08, 45.6, 40.0),)
NORTH_ARM = ((72.4, 112.59, 130.0, 224.1), (45.6, 100.0, 80.0, 136.0))
EAST_ARM = ((176.5, 1.08, 200.016, 96.0), (200.016, 1.08, 273.1, 55.0), (245.0, 55.0, 273.1, 111.51),
            (273.1, 96.0, 298.944, 111.51))
INNER_CORNER = ((200.016, 55.0, 245.0, 111.51),)
HUB = ((130.0, 112.59, 198.936, 224.1), (80.0, 100.0, 200.016, 112.59))

UNITS = [
    ("trk_rx", ("u_trk_rx",), "west column", WEST),
    ("lin", ("u_lin",), "west column", WEST),
    ("sched", ("u_sched",), "west column", WEST),
    ("regs", ("u_regs", "u_reg_rst_sync", "u_core_rst_sync", "u_core_rst_seen_sync"), "south-west corner",
     SOUTH_WEST),
    ("lane0", ("u_lane0",), "north arm", NORTH_ARM),
    ("lane1", ("u_lane1",), "east arm", EAST_ARM),
    ("norm", ("u_norm",), "inner corner", INNER_CORNER),
    ("solver", ("u_solver",), "hub", HUB),
    ("res_tx", ("u_res_tx",), "hub", HUB),
]
CENTROID_MARGIN = 10.0     # um that a unit's centroid may lie outside its region
SPREAD_MARGIN = 20.0       # um around the region that holds most of its cells
SPREAD_SHARE = 0.8         # share of the unit's cells that must lie there


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_config(path):
    """Scalar settings of the flow's config.tcl (set NAME VALUE)."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+|\{[^}]*\})\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef_sizes(folder):
    """Size and class of every cell and macro in the platform's LEF files."""
    sizes = {}
    for lef in sorted(Path(folder, "lef").glob("*.lef")):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"size": None, "class": ""}
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and len(words) >= 2:
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def statements(text):
    """DEF statements of a section, split at their semicolons."""
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA(.*?);", text, re.S)
        self.die = [self.um(p) for p in points(die.group(1))]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = map(int, match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            self.components[name.replace("\\", "")] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "at": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(v) / self.dbu for v in halo.groups()] if halo else None,
            }
        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            use = re.search(r"\+\s+USE\s+(\w+)", item)
            if not layer or not place:
                self.pins[name] = {"layer": None, "box": None, "use": use.group(1) if use else ""}
                continue
            (x1, y1), (x2, y2) = points(layer.group(2))
            px, py = int(place.group(1)), int(place.group(2))
            self.pins[name] = {"layer": layer.group(1), "use": use.group(1) if use else "",
                               "box": self.box(px + x1, py + y1, px + x2, py + y2)}
        self.blockages = []
        match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
        for item in statements(match.group(1)) if match else []:
            kind = re.match(r"-\s+(LAYER\s+\S+|PLACEMENT)", item).group(1).split()
            for rect in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", item):
                (x1, y1), (x2, y2) = points(rect)
                self.blockages.append((kind[-1], self.box(x1, y1, x2, y2)))
        self.supply = []
        for item in statements(section(text, "SPECIALNETS")):
            for part in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
                words = part.split()
                layer, width = words[0], int(words[1]) / self.dbu
                corners = points(re.sub(r"\*", "-1", part))
                resolved = []
                for x, y in corners:
                    if resolved:
                        x = resolved[-1][0] if x == -1 else x
                        y = resolved[-1][1] if y == -1 else y
                    resolved.append((x, y))
                # Special wires end at their points; only their width spreads.
                half = width / 2
                if len(resolved) == 1:
                    (x, y), = resolved
                    self.supply.append((layer, self.box(x, y, x, y)))
                for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
                    x1, y1, x2, y2 = x1 / self.dbu, y1 / self.dbu, x2 / self.dbu, y2 / self.dbu
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    self.supply.append((layer, box))

    def um(self, point):
        return (point[0] / self.dbu, point[1] / self.dbu)

    def box(self, x1, y1, x2, y2):
        return (min(x1, x2) / self.dbu, min(y1, y2) / self.dbu, max(x1, x2) / self.dbu, max(y1, y2) / self.dbu)


def overlaps(a, b):
    """Boxes that share area, not only an edge."""
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def distance(boxes, x, y):
    """Distance from a point to the nearest of a region's boxes."""
    return min(math.hypot(max(b[0] - x, 0, x - b[2]), max(b[1] - y, 0, y - b[3])) for b in boxes)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self, layout, config, sizes, limits, chains, stage):
        self.layout, self.config, self.sizes, self.limits = layout, config, sizes, limits
        self.chains, self.stage = chains, stage
        self.failures = []
        self.notes = []
        self.open_misses = []
        self.open_units = {}

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def setting(self, name):
        if name not in self.config:
            raise ValueError(f"config has no setting {name}")
        return float(self.config[name])

    def footprint(self, component):
        size = self.sizes.get(component["master"])
        if not size or not size["size"]:
            raise ValueError(f"no LEF size for {component['master']}")
        (x, y), (w, h) = component["at"], size["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        return (x, y, x + w, y + h)

    def macros(self):
        return {name: c for name, c in self.layout.components.items()
                if self.sizes.get(c["master"], {}).get("class", "").startswith("BLOCK")}

    # ---- outline ----------------------------------------------------------
    def outline(self):
        die = self.layout.die
        xs = sorted({x for x, _ in die})
        ys = sorted({y for _, y in die})
        if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
            self.fail(f"outline: die is not an L of six corners: {die}")
            return False
        width, height = xs[2] - xs[0], ys[2] - ys[0]
        self.width, self.height = width, height
        self.notch_x, self.notch_y = xs[1], ys[1]
        expected = {(0, 0), (width, 0), (width, self.notch_y), (self.notch_x, self.notch_y),
                    (self.notch_x, height), (0, height)}
        if {(round(x, 3), round(y, 3)) for x, y in die} != {(round(x, 3), round(y, 3)) for x, y in expected}:
            self.fail(f"outline: the cut corner is not the north-east one: {die}")
        if abs(self.notch_x - 2 * width / 3) > 0.06 or abs(self.notch_y - height / 2) > 0.06:
            self.fail(f"outline: notch at {self.notch_x:.3f} {self.notch_y:.3f}, not a third of the width by half the height")
        frozen = (self.setting("die_width"), self.setting("die_height"),
                  self.setting("notch_width"), self.setting("notch_height"))
        drawn = (width, height, width - self.notch_x, height - self.notch_y)
        if any(abs(a - b) > TOLERANCE for a, b in zip(frozen, drawn)):
            self.fail(f"outline: die and notch {drawn} differ from the frozen outline {frozen}")
        if abs(height / width - self.setting("aspect")) > 0.01:
            self.fail(f"outline: aspect {height / width:.4f}, not {self.setting('aspect')}")
        self.notch = (self.notch_x, self.notch_y, width, height)
        margin = self.setting("core_margin")
        self.core_l = (width - 2 * margin) * (height - 2 * margin) - (width - self.notch_x) * (height - self.notch_y)
        self.note(f"die {width:.3f} x {height:.3f} um, notch {width - self.notch_x:.3f} x {height - self.notch_y:.3f} um, "
                  f"core L {self.core_l:.1f} um2")
        return True

    # ---- utilization ------------------------------------------------------
    def utilization(self):
        area = 0.0
        for name, component in self.layout.components.items():
            if component["at"] is None:
                continue
            if self.sizes.get(component["master"], {}).get("class", "").startswith("CORE SPACER"):
                continue
            x1, y1, x2, y2 = self.footprint(component)
            area += (x2 - x1) * (y2 - y1)
        margin = self.setting("core_margin")
        box = (self.width - 2 * margin) * (self.height - 2 * margin)
        share = area / self.core_l
        self.note(f"utilization {100 * share:.1f} % over the core of the L, {100 * area / box:.1f} % over its bounding box")
        start = self.setting("start_utilization")
        if share < start - 0.03:
            self.fail(f"utilization: {100 * share:.1f} % over the L, below the {100 * start:.0f} % start")
        if share > 0.75:
            self.fail(f"utilization: {100 * share:.1f} % over the L leaves no room for the clock tree and repair")

    # ---- notch ------------------------------------------------------------
    def notch_clear(self):
        inside = (self.notch[0] + TOLERANCE, self.notch[1] + TOLERANCE, self.notch[2], self.notch[3])
        for name, component in self.layout.components.items():
            if self.stage == "global" and component["status"] == "PLACED":
                continue
            if component["at"] and overlaps(self.footprint(component), inside):
                self.fail(f"notch: {name} lies in the notch")
        for x1, y, x2 in self.layout.rows:
            if overlaps((x1, y, x2, y + 0.27), inside):
                self.fail(f"notch: a row at y {y:.3f} runs into the notch")
        for layer, box in self.layout.supply:
            if overlaps(box, inside):
                self.fail(f"notch: supply wire on {layer} at {box} lies in the notch")
        for name, pin in self.layout.pins.items():
            if pin["box"] and overlaps(pin["box"], inside):
                self.fail(f"notch: pin {name} lies in the notch")
        if not any(kind == "PLACEMENT" and covers(box, self.notch) for kind, box in self.layout.blockages):
            self.fail("notch: no placement blockage covers the notch")
        gap = self.setting("notch_gap")
        wires = (self.notch[0] + gap, self.notch[1] + gap, self.notch[2], self.notch[3])
        for number in range(1, 10):
            if not any(kind == f"M{number}" and covers(box, wires) for kind, box in self.layout.blockages):
                self.fail(f"notch: no routing blockage on M{number} covers the notch")

    # ---- keep-outs --------------------------------------------------------
    def keepouts(self):
        halo = self.setting("macro_halo")
        macros = self.macros()
        zones = []
        for name, macro in macros.items():
            x1, y1, x2, y2 = self.footprint(macro)
            if macro["status"] not in ("FIXED", "FIRM"):
                self.fail(f"keep-out: macro {name} is {macro['status']}, not fixed")
            if not macro["halo"] or min(macro["halo"]) < halo - TOLERANCE:
                self.fail(f"keep-out: macro {name} has halo {macro['halo']}, less than {halo} um")
            zones.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
        if self.stage == "global":
            return
        for name, component in self.layout.components.items():
            if component["at"] is None or name in macros:
                continue
            if self.sizes.get(component["master"], {}).get("class", "") in ("CORE WELLTAP", "ENDCAP PRE"):
                continue
            box = self.footprint(component)
            for macro, zone in zones:
                if overlaps(box, zone):
                    self.fail(f"keep-out: {name} lies within the halo of {macro}")

    # ---- pins -------------------------------------------------------------
    def pin_sides(self):
        top = layer_number(self.limits["routing"]["top_layer"])
        near = 0.25
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if not pin["box"]:
                self.fail(f"pins: {name} is not placed")
                continue
            x1, y1, x2, y2 = pin["box"]
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if layer_number(pin["layer"]) is None or layer_number(pin["layer"]) > top:
                self.fail(f"pins: {name} on {pin['layer']}, above {self.limits['routing']['top_layer']}")
            west = abs(x1) < TOLERANCE
            south = abs(y1) < TOLERANCE
            inset = self.setting("notch_pin_inset")
            notch = ((abs(self.notch_x - inset - x2) < TOLERANCE
                      and self.notch_y <= cy <= self.notch_y + near * self.height)
                     or (abs(self.notch_y - inset - y2) < TOLERANCE
                         and self.notch_x <= cx <= self.notch_x + near * self.width))
            if name.startswith("trk_"):
                if not west or abs(cy - self.height / 2) > 0.15 * self.height:
                    self.fail(f"pins: {name} at {cx:.3f} {cy:.3f} is not on the west edge at mid-height")
            elif name.startswith("res_"):
                if not notch:
                    self.fail(f"pins: {name} at {cx:.3f} {cy:.3f} is not on the notch near its inner corner")
            elif not south:
                self.fail(f"pins: {name} at {cx:.3f} {cy:.3f} is not on the south edge")
            if name == "clk":
                target = self.setting("clock_pin_x")
                if abs(cx - target) > 5.0:
                    self.fail(f"pins: clk at x {cx:.3f}, not near {target:.1f} um")

    # ---- macros -----------------------------------------------------------
    def macro_plan(self):
        margin = self.setting("core_margin")
        channel = self.setting("pin_channel")
        sliver = self.setting("sliver_height")
        macros = self.macros()
        groups = {"fakeram_256x128": [], "fakeram7_256x32": [], "fakeram7_64x256": []}
        for name, macro in macros.items():
            groups.setdefault(macro["master"], []).append(name)
        counts = {master: len(names) for master, names in groups.items()}
        if counts != {"fakeram_256x128": 6, "fakeram7_256x32": 8, "fakeram7_64x256": 1}:
            self.fail(f"macros: expected 6, 8 and 1, found {counts}")
            return
        box = {name: self.footprint(macros[name]) for name in macros}
        for name, (x1, y1, x2, y2) in box.items():
            if abs(x1 * 1000 - round(x1 * 1000)) > 1e-6 or abs(y1 * 1000 - round(y1 * 1000)) > 1e-6:
                self.fail(f"macros: {name} is off the manufacturing grid")
            in_south = y2 <= self.notch_y + TOLERANCE
            in_west = x2 <= self.notch_x + TOLERANCE
            if x1 < -TOLERANCE or y1 < -TOLERANCE or not (in_south or in_west):
                self.fail(f"macros: {name} lies outside the L")
            for other, obox in box.items():
                if other < name and overlaps(obox, box[name]):
                    self.fail(f"macros: {name} overlaps {other}")

        # Track store: pairs of bank 0 (turned east) and bank 1 facing a channel
        tstore = {}
        for name in groups["fakeram_256x128"]:
            match = re.search(self.config_pattern("tstore_query"), name)
            if not match:
                self.fail(f"macros: track store macro {name} has no bank and index")
                continue
            tstore[(int(match.group(1)), int(match.group(2)))] = name
        for index in range(3):
            east, west = tstore.get((0, index)), tstore.get((1, index))
            if not east or not west:
                self.fail(f"macros: track store pair {index} is incomplete")
                continue
            if macros[east]["orient"] != "FN" or macros[west]["orient"] != "N":
                self.fail(f"macros: track store pair {index} does not face its channel")
            gap = box[west][0] - box[east][2]
            if abs(gap - channel) > 0.06:
                self.fail(f"macros: track store pair {index} has a {gap:.3f} um channel, not {channel}")
            for name in (east, west):
                x1, y1, x2, y2 = box[name]
                if y1 - margin > FLUSH or y2 > self.notch_y or x2 > self.notch_x + TOLERANCE:
                    self.fail(f"macros: {name} is outside the south band")
        pair_gap = self.setting("pair_gap")
        for index in range(2):
            west, east = tstore.get((1, index)), tstore.get((0, index + 1))
            if west and east and box[east][0] - box[west][2] < pair_gap - 0.06:
                self.fail(f"macros: track store pairs {index} and {index + 1} stand "
                          f"{box[east][0] - box[west][2]:.3f} um apart, under {pair_gap} um")
        first, last = tstore.get((0, 0)), tstore.get((1, 2))
        halo = self.setting("macro_halo")
        if first and box[first][0] - halo < WEST[0][2] - TOLERANCE:
            self.fail(f"macros: the track store starts at x {box[first][0]:.3f}, inside the west column")
        if last and box[last][2] + halo > EAST_ARM[0][0] + TOLERANCE:
            self.fail(f"macros: the track store ends at x {box[last][2]:.3f}, inside lane 1's strip")
        order = [tstore.get(key) for key in ((0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2))]
        if None not in order and [box[n][0] for n in order] != sorted(box[n][0] for n in order):
            self.fail("macros: track store banks are not interleaved A0 B0 A1 B1 A2 B2")

        # Weight stores: each lane's stack against its arm's outer edge
        stacks = {0: {}, 1: {}}
        for name in groups["fakeram7_256x32"]:
            match = re.search(self.config_pattern("wstore_query"), name)
            if not match:
                self.fail(f"macros: weight store macro {name} has no lane and index")
                continue
            lane, buffer, index = map(int, match.groups())
            stacks[lane][(buffer, index)] = name
        for lane, stack in stacks.items():
            if len(stack) != 4:
                self.fail(f"macros: lane {lane} has {len(stack)} weight store macros")
                continue
            for buffer in (0, 1):
                east, west = stack[(buffer, 0)], stack[(buffer, 1)]
                if macros[east]["orient"] != "FN" or macros[west]["orient"] != "N":
                    self.fail(f"macros: lane {lane} buffer {buffer} does not face its channel")
                gap = box[west][0] - box[east][2]
                if abs(gap - channel) > 0.06:
                    self.fail(f"macros: lane {lane} buffer {buffer} has a {gap:.3f} um channel, not {channel}")
            top = max(box[n][3] for n in stack.values())
            right = max(box[n][2] for n in stack.values())
            bottom = min(box[n][1] for n in stack.values())
            left = min(box[n][0] for n in stack.values())
            if lane == 0 and (self.height - margin - top > FLUSH or abs(left - WEST[0][2]) > 1.0
                              or bottom < self.notch_y):
                self.fail("macros: lane 0 weight store is not against the north edge beside the west column")
            if lane == 1 and (self.width - margin - right > FLUSH or top > self.notch_y):
                self.fail("macros: lane 1 weight store is not against the east edge of the east arm")

        # Vertex state: against the notch, above its inner corner, pins west
        name = groups["fakeram7_64x256"][0]
        x1, y1, x2, y2 = box[name]
        if y1 < self.notch_y or self.notch_x - margin - x2 > FLUSH:
            self.fail(f"macros: {name} is not against the notch's west edge")
        if macros[name]["orient"] != "N":
            self.fail(f"macros: {name} does not face the hub")

        # Flush: no rows in a strip between a macro and a core edge that is
        # narrower than the tap rule allows.
        for name, (x1, y1, x2, y2) in box.items():
            edges = [("south", y1 - margin, (x1, margin, x2, y1)),
                     ("west", x1 - margin, (margin, y1, x1, y2))]
            if y2 <= self.notch_y + TOLERANCE:
                edges += [("north", self.notch_y - margin - y2 if x2 > self.notch_x else self.height - margin - y2,
                           (x1, y2, x2, (self.notch_y if x2 > self.notch_x else self.height) - margin)),
                          ("east", self.width - margin - x2, (x2, y1, self.width - margin, y2))]
            else:
                edges += [("north", self.height - margin - y2, (x1, y2, x2, self.height - margin)),
                          ("east", self.notch_x - margin - x2, (x2, y1, self.notch_x - margin, y2))]
            for side, gap, strip in edges:
                if FLUSH < gap < sliver:
                    rows = [r for r in self.layout.rows if overlaps((r[0], r[1], r[2], r[1] + 0.27), strip)]
                    if rows:
                        self.fail(f"macros: {name} leaves {gap:.2f} um of rows to the {side} edge, under {sliver} um")

    def config_pattern(self, name):
        match = re.search(r"\{[^{}]*\{(.*)\}\}", self.raw_config[name])
        return match.group(1)

    # ---- scan chains ------------------------------------------------------
    def scan(self):
        wanted = int(self.setting("scan_chains"))
        if len(self.chains) != wanted:
            self.fail(f"scan: {len(self.chains)} chains, not {wanted}")
            return
        sizes = [sum(1 for kind, _, _ in chain["items"] if kind == "flop") for chain in self.chains]
        if max(sizes) - min(sizes) > 1:
            self.fail(f"scan: chains of {sizes} flops differ by more than one")
        self.note(f"scan: {len(self.chains)} chains of {min(sizes)} to {max(sizes)} flops")
        first_stage = re.compile(self.config["sync_first_stage"])
        stitched = set()
        for index, chain in enumerate(self.chains):
            if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
                self.fail(f"scan: chain {index} runs from {chain['in']} to {chain['out']}")
            previous = None
            for position, (kind, name, domain) in enumerate(chain["items"]):
                if kind == "flop":
                    stitched.add(name)
                    if name not in self.layout.components:
                        self.fail(f"scan: chain {index} names {name}, which the layout lacks")
                    elif not self.layout.components[name]["master"].startswith("SDF"):
                        self.fail(f"scan: {name} in chain {index} is no scan flop")
                    if previous and previous[0] == "flop" and previous[2] != domain:
                        self.fail(f"scan: chain {index} passes from {previous[2]} to {domain} without a lockup latch")
                    if first_stage.search(name):
                        stage = chain["items"][position + 1] if position + 1 < len(chain["items"]) else None
                        if not stage or stage[1].rsplit(".", 1)[0] != name.rsplit(".", 1)[0]:
                            self.fail(f"scan: synchronizer first stage {name} is not followed by its second stage")
                previous = (kind, name, domain)
        unstitched = [n for n, c in self.layout.components.items() if c["master"].startswith("SDF") and n not in stitched]
        if unstitched:
            self.fail(f"scan: {len(unstitched)} scan flops are in no chain, such as {unstitched[0]}")

    # ---- routing layers ---------------------------------------------------
    def layers(self):
        signal_top = layer_number(self.limits["routing"]["top_layer"])
        supply_top = layer_number(self.limits["routing"]["top_supply_layer"])
        low, high = self.config["signal_layers"].split("-")
        if layer_number(high) != signal_top:
            self.fail(f"layers: the flow routes signals up to {high}, the limit is M{signal_top}")
        for layer, box in self.layout.supply:
            number = layer_number(layer)
            if number is not None and number > supply_top:
                self.fail(f"layers: supply wire on {layer}, above M{supply_top}")
        used = {layer for layer, _ in self.layout.supply}
        if f"M{supply_top}" not in used:
            self.fail(f"layers: the grid has no M{supply_top} mesh")

    # ---- unit regions -----------------------------------------------------
    # Synthesis names only the registers, clock gates and macro wrappers by
    # their unit, so a unit is measured by those cells.
    def unit_cells(self, prefixes):
        cells = []
        for name, component in self.layout.components.items():
            if component["at"] is None or name in self.macro_names:
                continue
            if any(name.startswith(prefix + ".") for prefix in prefixes):
                x1, y1, x2, y2 = self.footprint(component)
                cells.append(((x1 + x2) / 2, (y1 + y2) / 2))
        return cells

    def units(self):
        self.macro_names = set(self.macros())
        for unit, prefixes, region_name, region in UNITS:
            cells = self.unit_cells(prefixes)
            if not cells:
                self.fail(f"units: no placed cell of {unit} ({', '.join(prefixes)})")
                continue
            xs = sorted(x for x, _ in cells)
            ys = sorted(y for _, y in cells)
            cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
            share = sum(1 for x, y in cells if distance(region, x, y) <= SPREAD_MARGIN) / len(cells)
            self.note(f"unit {unit:7s} {len(cells):5d} cells, box {xs[0]:6.1f} {ys[0]:6.1f} {xs[-1]:6.1f} {ys[-1]:6.1f}, "
                      f"centroid {cx:6.1f} {cy:6.1f}, {100 * share:5.1f} % near the {region_name}")
            inside = distance(region, cx, cy) <= CENTROID_MARGIN
            misses = []
            if not inside:
                misses.append(f"units: {unit} centroid {cx:.1f} {cy:.1f} lies outside the {region_name} {region}")
            if share < SPREAD_SHARE:
                misses.append(f"units: {unit} has {100 * share:.1f} % of its cells within {SPREAD_MARGIN:.0f} um of the "
                              f"{region_name}, under {100 * SPREAD_SHARE:.0f} %")
            if unit in self.open_units:
                if not misses:
                    self.fail(f"units: {unit} is in its region, so its row in the open list must go")
                for line in misses:
                    self.open_misses.append(f"{line} (open: {self.open_units[unit]})")
            else:
                for line in misses:
                    self.fail(line)

    def placed(self):
        unplaced = [n for n, c in self.layout.components.items() if c["status"] == "UNPLACED"]
        if unplaced:
            self.fail(f"placement: {len(unplaced)} cells are not placed, such as {unplaced[0]}")

    def run(self):
        if self.outline():
            self.utilization()
            self.notch_clear()
            self.keepouts()
            self.pin_sides()
            self.macro_plan()
            self.units()
        self.scan()
        self.layers()
        self.placed()


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"in": words[2], "out": words[3], "items": []})
        elif words[0] == "flop":
            chains[-1]["items"].append(("flop", words[1], " ".join(words[3:])))
        elif words[0] == "lockup":
            chains[-1]["items"].append(("lockup", words[1], words[3]))
        else:
            raise ValueError(f"unreadable chain line: {line}")
    return chains


# Open unit misses: a unit name, then the reason. A listed unit that is in
# its region fails the check, so a row outlives no fix.
def read_open(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or words[0] not in {unit for unit, *_ in UNITS}:
            raise ValueError(f"unreadable open-list line: {line}")
        rows[words[0]] = words[1].strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", default="signoff/titanite_vtx.limits.toml")
    parser.add_argument("--stage", choices=["global", "detailed"], default="detailed")
    parser.add_argument("--open", dest="open_file", help="units that are known to stray, one with its reason a line")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        checker = Checker(Layout(args.def_file), config, read_lef_sizes(args.platform),
                          tomllib.loads(Path(args.limits).read_text()), read_chains(args.chains), args.stage)
        checker.raw_config = {m.group(1): m.group(0) for m in
                              re.finditer(r"set\s+(\w+_query)\s+\{.*\}", Path(args.config).read_text())}
        checker.open_units = read_open(args.open_file) if args.open_file else {}
        checker.run()
    except (OSError, ValueError, KeyError, AttributeError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: FAIL, input not read: {error}")
        return 1

    for line in checker.notes:
        print(f"check_floorplan: {line}")
    for line in checker.open_misses:
        print(f"check_floorplan: OPEN {line}")
    for line in checker.failures:
        print(f"check_floorplan: FAIL {line}")
    verdict = "FAIL" if checker.failures else "PASS"
    print(f"check_floorplan: {verdict}, {len(checker.failures)} failures, {len(checker.open_misses)} open misses")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
