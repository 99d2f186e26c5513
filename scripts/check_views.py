#!/usr/bin/env python3
# ===========================================================================
# check_views.py: hand-off views checked in a stub top
# ===========================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

TOP = "titanite_vtx"
CORNERS = ("slow", "fast")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]

# The merger's keep-out from the notch's inner edges, and the layers that
# the stub routes on.
KEEPOUT_UM = 2.0
STUB_LAYERS = "M2-M7"

# A model arc may differ from the flat path by this much, since the model's
# tables are read between characterized slews and loads.
TOLERANCE_PS = 2.0

# Ports with no clocked budget: the resets are bounded by a maximum delay
# and the test pins are held by case analysis in the mission mode.
UNCOMPARED = {"rst_n", "reg_rst_n", "test_mode", "scan_en"}

SHIFT_PS = 20.0

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_PITCH_UM = 0.384


# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"FAIL lef: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", pin):
            for rect in re.findall(r"RECT\s+([-0-9.\s]+);", rects):
                shapes.append((layer, tuple(float(value) for value in rect.split())))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    polygons = {}
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "POLYGON":
                values = [float(value) for value in words[1:-1]]
                polygons.setdefault(layer, []).append(list(zip(values[0::2], values[1::2])))
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": obstructions,
        "polygons": polygons,
    }


def read_liberty_pins(path):
    text = open(path).read()
    pins = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\) \{\s*direction : (\w+);', text):
        pins[name] = direction
    return pins


def read_interface(path):
    """Ports of the interface's first section: name, direction and edge."""
    text = open(path).read()
    section = re.search(r"^1\. Ports\n=+\n(.*?)^2\. ", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL interface: no section 1 in {path}")
    ports = {}
    for line in section.group(1).splitlines():
        row = re.match(r"^(\w+)(?:\[(\d+):(\d+)\])?\s+(in|out)\s+\S+\s+(\w+)\s", line)
        if not row:
            continue
        name, high, low, direction, edge = row.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = ("INPUT" if direction == "in" else "OUTPUT", edge)
    return ports


def liberty_insertion(path, clock):
    """Clock-tree arcs of a clock pin at zero input slew: {type: (rise, fall)}."""
    text = open(path).read()
    pin = re.search(r'pin\("%s"\) \{.*?\n    \}\n' % re.escape(clock), text, re.S)
    found = {}
    for kind, rise, fall in re.findall(
            r"timing_type : (min_clock_tree_path|max_clock_tree_path);\s*"
            r"cell_rise\(\w+\) \{\s*values\(\"([-0-9.]+)[^)]*\);\s*\}\s*"
            r"cell_fall\(\w+\) \{\s*values\(\"([-0-9.]+)", pin.group(0) if pin else ""):
        found[kind] = (float(rise), float(fall))
    return found


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def rect_area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def notch_of(points, width, height):
    """The L's inner corner: the one vertex off the bounding box."""
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    return inner[0] if len(inner) == 1 else None


def inside_l(rect, width, height, notch):
    x1, y1, x2, y2 = rect
    if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
        return False
    return not (x2 > notch[0] + 1e-6 and y2 > notch[1] + 1e-6 and x1 < width and y1 < height
                and max(x1, notch[0]) < x2 and max(y1, notch[1]) < y2)


# The result pins end two tracks short of the notch, since the router takes
# the notch for wide metal that wants 0.072 um of space.
NOTCH_INSET_UM = 0.096
PIN_LAYERS = ("M4", "M5")


def pin_edge(rect, width, height, notch, grain=1e-6):
    x1, y1, x2, y2 = rect
    if abs(x1) < grain:
        return "west"
    if abs(y1) < grain:
        return "south"
    if abs(x2 - width) < grain:
        return "east"
    if abs(y2 - height) < grain:
        return "north"
    if -NOTCH_INSET_UM - grain < x2 - notch[0] < grain and y1 >= notch[1] - grain:
        return "notch vertical"
    if -NOTCH_INSET_UM - grain < y2 - notch[1] < grain and x1 >= notch[0] - grain:
        return "notch horizontal"
    return "inside"


# ---------------------------------------------------------------------------
# Checks of the files
# ---------------------------------------------------------------------------
def check_abstract(verdicts, lef, interface):
    width, height = lef["size"]
    overlap = lef["polygons"].get("OVERLAP", []) + [
        [(r[0], r[1]), (r[0], r[3]), (r[2], r[3]), (r[2], r[1])] for r in lef["obstructions"].get("OVERLAP", [])]
    verdicts.check(len(overlap) == 1, f"lef: one OVERLAP shape ({len(overlap)} found)")

    # The L from the OVERLAP shape, or from the M1 obstructions without it.
    if overlap:
        outline = overlap[0]
        notch = notch_of(outline, width, height)
    else:
        rects = lef["obstructions"].get("M1", [])
        tops = [r for r in rects if abs(r[3] - height) < 1e-6]
        rights = [r for r in rects if abs(r[2] - width) < 1e-6]
        notch = (max(r[2] for r in tops), max(r[3] for r in rights)) if tops and rights else None
        outline = None
    if not verdicts.check(notch is not None, f"lef: the outline is an L with its notch in the north-east ({notch})"):
        return None
    notch_width, notch_height = width - notch[0], height - notch[1]
    l_area = width * height - notch_width * notch_height
    if outline:
        verdicts.check(abs(polygon_area(outline) - l_area) < 1e-3,
                       f"lef: OVERLAP area {polygon_area(outline):.1f} um2 is the L's {l_area:.1f} um2")
    print(f"lef: SIZE {width:.3f} x {height:.3f} um, notch {notch_width:.3f} x {notch_height:.3f} um "
          f"at ({notch[0]:.3f}, {notch[1]:.3f})")

    # Obstructions, cut to the L on every routing layer, and on the result
    # pins' layers to the L less a strip of the pins' inset along the notch
    for layer in ROUTING_LAYERS:
        rects = lef["obstructions"].get(layer, [])
        area = sum(rect_area(rect) for rect in rects)
        cut = all(inside_l(rect, width, height, notch) for rect in rects)
        inset = NOTCH_INSET_UM if layer in PIN_LAYERS else 0.0
        expected = l_area - inset * (notch_width + notch_height) - inset * inset
        verdicts.check(rects and cut and abs(area - expected) < 1e-3,
                       f"lef: {layer} obstructions cover the L and leave the notch ({area:.1f} um2, "
                       f"{expected:.1f} expected)")
    others = sorted(set(lef["obstructions"]) - set(ROUTING_LAYERS) - {"OVERLAP"})
    stray = [layer for layer in others
             if not all(inside_l(rect, width, height, notch) for rect in lef["obstructions"][layer])]
    verdicts.check(not stray, f"lef: obstructions of {len(others)} other layers leave the notch"
                   + (f" (not {', '.join(stray)})" if stray else ""))

    # Supply pins on M9, inside the L
    supplies = {name: pin for name, pin in lef["pins"].items() if name in SUPPLIES}
    for name, use in SUPPLIES.items():
        pin = supplies.get(name)
        shapes = pin["shapes"] if pin else []
        ok = (pin and pin["use"] == use and shapes and all(layer == "M9" for layer, rect in shapes)
              and all(inside_l(rect, width, height, notch) for layer, rect in shapes))
        verdicts.check(ok, f"lef: {name} is a {use.lower()} pin of {len(shapes)} M9 straps inside the L")

    # Pins against the interface's edges, on M4 along vertical edges and M5 along horizontal ones
    pins = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(interface) - set(pins))
    extra = sorted(set(pins) - set(interface))
    verdicts.check(not missing and not extra,
                   f"lef: {len(pins)} pins are the interface's {len(interface)} ports"
                   + (f" (missing {missing[:5]}, extra {extra[:5]})" if missing or extra else ""))
    wrong = []
    counts = {}
    for name, pin in sorted(pins.items()):
        if name not in interface:
            continue
        direction, edge = interface[name]
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name}: {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        found = pin_edge(rect, width, height, notch)
        counts[found] = counts.get(found, 0) + 1
        expected_layer = "M4" if found in ("west", "east", "notch vertical") else "M5"
        if found.split()[0] != edge:
            wrong.append(f"{name}: {found} edge, not {edge}")
        elif layer != expected_layer:
            wrong.append(f"{name}: {layer} on the {found} edge")
        elif pin["direction"] != direction:
            wrong.append(f"{name}: {pin['direction']}, not {direction}")
    verdicts.check(not wrong, "lef: every pin on its edge, layer and direction"
                   + (f" ({len(wrong)} wrong: {'; '.join(wrong[:6])})" if wrong else ""))
    print("lef: pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Track link centred at mid-height, within one pin pitch
    track = [(pins[name]["shapes"][0][1][1] + pins[name]["shapes"][0][1][3]) / 2
             for name in pins if name.startswith("trk_") and pins[name]["shapes"]]
    if track:
        centre = (min(track) + max(track)) / 2
        verdicts.check(abs(centre - height / 2) <= PIN_PITCH_UM,
                       f"lef: track link centred at y {centre:.3f} um, mid-height {height / 2:.3f} um")
    slabs = [(width * notch[1], width / 2), (notch[0] * (height - notch[1]), notch[0] / 2)]
    centroid = sum(area * x for area, x in slabs) / sum(area for area, x in slabs)
    clock = pins.get("clk")
    if clock and clock["shapes"]:
        rect = clock["shapes"][0][1]
        print(f"lef: clk at x {(rect[0] + rect[2]) / 2:.3f} um, the L's centroid at x {centroid:.3f} um")
    vertical, horizontal = counts.get("notch vertical", 0), counts.get("notch horizontal", 0)
    verdicts.check(vertical and horizontal and abs(vertical - horizontal) <= 1,
                   f"lef: result link split over the notch's inner edges ({vertical} vertical, {horizontal} horizontal)")
    return notch


def check_models(verdicts, lef, libraries):
    lef_pins = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if name not in SUPPLIES}
    for corner, path in libraries.items():
        lib_pins = read_liberty_pins(path)
        verdicts.check(lib_pins == lef_pins,
                       f"lib {corner}: {len(lib_pins)} pins with the abstract's names and directions")
        first = open(path).readline()
        verdicts.check(first.startswith("/* Generated by make views"), f"lib {corner}: header names its target")
        estimates = "Estimates:" in open(path).read(4000)
        verdicts.check(estimates, f"lib {corner}: header marks the SRAM-based figures as estimates")
        for clock in ("clk", "reg_clk"):
            insertion = liberty_insertion(path, clock)
            verdicts.check(set(insertion) == {"min_clock_tree_path", "max_clock_tree_path"},
                           f"lib {corner}: {clock} carries its insertion delay as clock-tree arcs")
            for kind, (rise, fall) in sorted(insertion.items()):
                print(f"lib {corner}: {clock} {kind} at zero slew: rise {rise:.1f} ps, fall {fall:.1f} ps")


def check_constraints(verdicts, views):
    for mode in ("func", "shift", "capture"):
        path = os.path.join(views, f"{TOP}_{mode}.sdc")
        text = open(path).read()
        helpers = re.findall(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b|^\s*(source)\b", text, re.M)
        helpers = [word for pair in helpers for word in pair if word]
        budgets = re.findall(r"^set_(?:input|output)_delay (\S+) -clock", text, re.M)
        numeric = all(re.fullmatch(r"-?[0-9.]+", value) for value in budgets)
        referenced = len(re.findall(r"^set_(?:input|output)_delay .*-reference_pin", text, re.M))
        verdicts.check(not helpers and budgets and numeric,
                       f"sdc {mode}: {len(budgets)} port budgets as numbers, {referenced} against a reference pin, "
                       f"no helper left" + (f" (found {sorted(set(helpers))})" if helpers else ""))


# ---------------------------------------------------------------------------
# Stub top
# ---------------------------------------------------------------------------
def result_pins(lef, notch):
    width, height = lef["size"]
    found = {}
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            continue
        layer, rect = pin["shapes"][0]
        edge = pin_edge(rect, width, height, notch)
        if edge.startswith("notch"):
            found[name] = (edge, layer, rect, pin["direction"])
    return found


def write_merger(path, lef, notch, pins):
    """A placeholder merger filling the notch less the keep-out, with a pin
    facing each result pin of the block."""
    width, height = lef["size"]
    origin = (notch[0] + KEEPOUT_UM, notch[1] + KEEPOUT_UM)
    size = (width - origin[0], height - origin[1])
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO output_merger", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {size[0]:.3f} BY {size[1]:.3f} ;"]
    for name, (edge, layer, rect, direction) in sorted(pins.items()):
        depth = rect[2] - rect[0] if edge == "notch vertical" else rect[3] - rect[1]
        if edge == "notch vertical":
            shape = (0, rect[1] - origin[1], depth, rect[3] - origin[1])
        else:
            shape = (rect[0] - origin[0], 0, rect[2] - origin[0], depth)
        lines += [f"  PIN {name}", f"    DIRECTION {'INPUT' if direction == 'OUTPUT' else 'OUTPUT'} ;",
                  "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  "        RECT  " + " ".join(f"{value:.3f}" for value in shape) + " ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ROUTING_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      RECT  0.500 0.500 {size[0]:.3f} {size[1]:.3f} ;"]
    lines += ["  END", "END output_merger", "", "END LIBRARY", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return origin


def bus_declarations(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[name] = None
    return buses


def write_place_stub(path, pins):
    buses = bus_declarations(pins)
    wires = [f"  wire {'' if bits is None else f'[{max(bits)}:{min(bits)}] '}{name};" for name, bits in sorted(buses.items())]
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(buses))
    with open(path, "w") as file:
        file.write("module views_stub ();\n" + "\n".join(wires) + "\n"
                   f"  {TOP} u_block (\n{connections}\n  );\n"
                   f"  output_merger u_merger (\n{connections}\n  );\nendmodule\n")


def write_timing_stub(path, lef):
    buses = bus_declarations(lef["pins"])
    directions = {}
    for name, pin in lef["pins"].items():
        directions[re.sub(r"\[\d+\]$", "", name)] = "input" if pin["direction"] == "INPUT" else "output"
    ports = [f"  {directions[name]} {'' if bits is None else f'[{max(bits)}:{min(bits)}] '}{name};"
             for name, bits in sorted(buses.items())]
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(buses))
    with open(path, "w") as file:
        file.write(f"module views_timing ({', '.join(sorted(buses))});\n" + "\n".join(ports) + "\n"
                   f"  {TOP} u_block (\n{connections}\n  );\nendmodule\n")


def write_tech(path, platform):
    """A run-time copy of the platform's technology LEF with its OVERLAP
    layer, which the platform leaves commented out."""
    source = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    text = open(source).read()
    text, count = re.subn(r"^#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n",
                          "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"FAIL stub: the OVERLAP layer of {source} was not found")
    with open(path, "w") as file:
        file.write(text)


def comparison_sdc(source, target, flat):
    """The constraints that the model saw, with every port budget set to 0
    against the clock at its port, so that a slack reads the arc itself.
    The stub keeps the block-wide derates, as a top that reads the mission
    constraints would, but not those of the SRAMs, which it does not hold."""
    out = []
    for line in open(source):
        if line.startswith("set_timing_derate") and "get_lib_cells" in line and not flat:
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r"^(set_(?:input|output)_delay) \S+", r"\1 0", line)
        out.append(line)
    with open(target, "w") as file:
        file.writelines(out)


# ---------------------------------------------------------------------------
# Tool sessions
# ---------------------------------------------------------------------------
def run(pnr, script, log, env):
    command = shlex.split(pnr) + [script]
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env={**os.environ, **env})
    return result.returncode, open(log).read()


def read_slacks(text):
    slacks = {}
    for port, delay, value in re.findall(r"^slack (\S+) (max|min) (\S+)$", text, re.M):
        slacks[(port, delay)] = None if value == "none" else float(value)
    return slacks


def compare_timing(verdicts, corner, flat, model, outputs):
    worst = 0.0
    compared = 0
    untimed = []
    for key in sorted(flat, key=lambda key: (re.sub(r"\[\d+\]", "", key[0]), key)):
        port, delay = key
        base = re.sub(r"\[\d+\]$", "", port)
        if base in UNCOMPARED or base in SUPPLIES:
            continue
        if port in outputs:
            kind = "clock-to-output max" if delay == "max" else "clock-to-output min"
        else:
            kind = "setup" if delay == "max" else "hold"
        expected, found = flat[key], model.get(key)
        if expected is None and found is None:
            untimed.append(f"{port} {delay}")
            continue
        if expected is None or found is None:
            verdicts.check(False, f"timing {corner}: {port} {kind} flat {expected}, model {found}")
            continue
        difference = found - expected
        allowed = TOLERANCE_PS
        compared += 1
        if abs(difference) > abs(worst):
            worst = difference
        if abs(difference) > allowed:
            verdicts.check(False, f"timing {corner}: {port} {kind} slack flat {expected:.2f} ps, model {found:.2f} ps "
                                  f"({difference:+.2f}, allowed {allowed:.2f})")
    verdicts.check(compared > 0, f"timing {corner}: {compared} port slacks compared, worst difference {worst:+.2f} ps")
    if untimed:
        print(f"timing {corner}: untimed in both ({len(untimed)}): {', '.join(untimed[:12])}"
              + (" ..." if len(untimed) > 12 else ""))
    return worst


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", choices=("no_overlap", "shifted_arc"))
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    verdicts = Verdicts()

    # Inputs, one of them spoiled on request
    lef_text = open(os.path.join(args.views, f"{TOP}.lef")).read()
    if args.bad == "no_overlap":
        lef_text, count = re.subn(r"^\s*LAYER OVERLAP ;\n\s*POLYGON [^;]*;\n", "", lef_text, flags=re.M)
        if count != 1:
            raise SystemExit("FAIL bad input: no OVERLAP shape to remove")
    with open(os.path.join(out, "block.lef"), "w") as file:
        file.write(lef_text)
    libraries = {}
    for corner in CORNERS:
        libraries[corner] = os.path.join(out, f"{TOP}_{corner}.lib")
        text = open(os.path.join(args.views, f"{TOP}_{corner}.lib")).read()
        if args.bad == "shifted_arc" and corner == "slow":
            pin = re.search(r'pin\("res_ready"\) \{.*?\n    \}\n', text, re.S)
            arc = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S) if pin else None
            if not arc:
                raise SystemExit("FAIL bad input: no setup arc of res_ready to shift")
            shifted = re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])",
                             lambda number: f"{float(number.group(0)) + SHIFT_PS:g}", arc.group(0))
            text = text.replace(pin.group(0), pin.group(0).replace(arc.group(0), shifted))
        with open(libraries[corner], "w") as file:
            file.write(text)

    lef = read_lef(os.path.join(out, "block.lef"))
    interface = read_interface(args.interface)
    notch = check_abstract(verdicts, lef, interface)
    check_models(verdicts, lef, libraries)
    check_constraints(verdicts, args.views)
    if notch is None:
        raise SystemExit(f"check-views: {verdicts.passed} passed, {verdicts.failed} failed")

    # Placement and routes into the notch
    pins = result_pins(lef, notch)
    write_tech(os.path.join(out, "tech.lef"), args.platform)
    origin = write_merger(os.path.join(out, "merger.lef"), lef, notch, pins)
    write_place_stub(os.path.join(out, "stub_place.v"), pins)
    site_lef = os.path.join(args.platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
    width, height = lef["size"]
    code, text = run(args.pnr, "scripts/check_views_place.tcl", os.path.join(out, "place.log"), {
        "CHECK_OUT": out, "CHECK_THREADS": args.threads, "CHECK_SITE_LEF": site_lef, "CHECK_SITE": "asap7sc7p5t",
        "CHECK_TRACKS": os.path.join(args.platform, "openRoad", "make_tracks.tcl"),
        "CHECK_DIE": f"{width} {height}", "CHECK_MERGER_ORIGIN": f"{origin[0]} {origin[1]}",
        "CHECK_LAYERS": STUB_LAYERS, "CHECK_NETS": str(len(pins))})
    for line in re.findall(r"^(?:PASS|FAIL) place: .*$", text, re.M):
        verdicts.check(line.startswith("PASS"), line[5:])
    for line in re.findall(r"^place: .*$", text, re.M):
        print(line)
    verdicts.check(code == 0 and "place: done" in text, f"place: stub session ended cleanly (exit {code})")

    # Port timing of each model against the flat routed block
    write_timing_stub(os.path.join(out, "stub_timing.v"), lef)
    for corner in CORNERS:
        source = os.path.join(args.views, "model", f"{TOP}_{corner}.sdc")
        text = open(source).read()
        verdicts.check("set_driving_cell" not in text, f"timing {corner}: the model saw no driving cell")
        comparison_sdc(source, os.path.join(out, f"flat_{corner}.sdc"), True)
        comparison_sdc(source, os.path.join(out, f"model_{corner}.sdc"), False)
        slacks = {}
        for kind in ("flat", "model"):
            code, text = run(args.pnr, "scripts/check_views_timing.tcl", os.path.join(out, f"{kind}_{corner}.log"), {
                "CHECK_THREADS": args.threads, "CHECK_CORNER": corner, "CHECK_KIND": kind,
                "CHECK_LAYOUT": args.layout, "CHECK_SPEF": os.path.join(args.views, f"{TOP}_{corner}.spef"),
                "CHECK_SDC": os.path.join(out, f"{kind}_{corner}.sdc"), "CHECK_LIB": libraries[corner],
                "CHECK_NETLIST": os.path.join(out, "stub_timing.v")})
            verdicts.check(code == 0 and "timing: done" in text,
                           f"timing {corner}: {kind} session ended cleanly (exit {code})")
            slacks[kind] = read_slacks(text)
        outputs = {name for name, pin in lef["pins"].items() if pin["direction"] == "OUTPUT"}
        compare_timing(verdicts, corner, slacks["flat"], slacks["model"], outputs)

    print(f"check-views: {verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
