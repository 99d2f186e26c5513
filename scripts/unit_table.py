#!/usr/bin/env python3
# ===========================================================================
# unit_table.py: cells and area of a flat netlist per unit
# ===========================================================================
"""Cells and area of a flat synthesized netlist by unit.

Only registers, macros, clock gates and synchronizers keep their hierarchical
names (u_lane0.fifo_mem[3][17]...). A logic cell is given to the unit whose
named cells its fan-out reaches. Where that is several units, the fan-in
decides, and a cell that both leave open is counted between units.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Units in data-flow order
# ---------------------------------------------------------------------------
UNITS = [
    ("u_trk_rx", "trk_rx"),
    ("u_lin", "lin"),
    ("u_tstore", "tstore"),
    ("u_lane0", "lane 0"),
    ("u_lane1", "lane 1"),
    ("u_norm", "norm"),
    ("u_solver", "solver"),
    ("u_sched", "sched"),
    ("u_wstore0", "wstore, lane 0"),
    ("u_wstore1", "wstore, lane 1"),
    ("u_vstate", "vstate"),
    ("u_res_tx", "res_tx"),
    ("u_regs", "regs"),
    ("u_core_rst_sync", "top"),
    ("u_reg_rst_sync", "top"),
    ("u_core_rst_seen_sync", "top"),
    ("u_lane0_gate", "top"),
    ("u_lane1_gate", "top"),
]
TOP_NOTE = "top: reset synchronizers and lane clock gates"
BETWEEN = "between units"
PORTS = "ports"


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.kind = "logic"
        self.outputs = set()
        self.functions = {}


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    stack = []
    cell = None
    pins = []
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = Cell(argument)
                cells[argument] = cell
                if macro:
                    cell.kind = "macro"
            elif cell is not None and kind in ("pin", "bus") and stack.count("pin") + stack.count("bus") == 1:
                pins = [name.strip().strip('"') for name in argument.split(",")]
            elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank") and cell.kind == "logic":
                cell.kind = "register"
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and stack:
                name, value = attribute.group(1), attribute.group(2).strip('"')
                if name == "area" and stack[-1] == "cell":
                    cell.area = float(value)
                elif name == "clock_gating_integrated_cell" and stack[-1] == "cell":
                    cell.kind = "clock gate"
                elif name == "direction" and stack[-1] in ("pin", "bus") and value == "output":
                    cell.outputs.update(pins)
                elif name == "function" and stack[-1] == "pin":
                    for pin in pins:
                        cell.functions[pin] = value.replace(" ", "")
        for _ in range(line.count("}")):
            if not stack:
                sys.exit(f"unit_table: FAIL unbalanced braces in {path}")
            closed = stack.pop()
            if closed == "cell":
                cell = None
            elif closed in ("pin", "bus"):
                pins = []
    if stack:
        sys.exit(f"unit_table: FAIL {path} ends inside a group")


def classify(cell):
    """Buffers, inverters and tie cells by their output function."""
    if cell.kind != "logic" or len(cell.outputs) != 1:
        return
    function = cell.functions.get(next(iter(cell.outputs)))
    if function is None:
        return
    if re.fullmatch(r"\(?[A-Z]\w*\)?", function):
        cell.kind = "buffer"
    elif re.fullmatch(r"\(?!\(?[A-Z]\w*\)?\)?", function):
        cell.kind = "inverter"
    elif function in ("0", "1"):
        cell.kind = "tie"


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+)\s*\(\n(.*?)\n  \);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = []
    for master, name, body in INSTANCE.findall(text):
        connections = {}
        for pin, expression in CONNECTION.findall(body):
            nets = [net.strip() for net in expression.strip().strip("{}").split(",") if net.strip()]
            connections[pin] = nets
        instances.append((master, name.lstrip("\\"), connections))
    if not instances:
        sys.exit(f"unit_table: FAIL no instances in {path}")
    if "assign" in re.findall(r"^\s*(assign)\b", text, re.M):
        sys.exit(f"unit_table: FAIL {path} holds assign statements, which this script does not follow")
    return ports, instances


def unit_of(name):
    prefix = name.split(".", 1)[0]
    for unit_prefix, label in UNITS:
        if prefix == unit_prefix:
            return label
    return None


def register_group(name, unit_prefix):
    """u_lane0.fifo_mem[3][17]$_DFFE_PP_ gives fifo_mem."""
    local = name[len(unit_prefix) + 1:]
    local = re.sub(r"\$.*$", "", local)
    local = re.sub(r"(\[\d+\])+$", "", local)
    return local or name


# ---------------------------------------------------------------------------
# Attribution
# ---------------------------------------------------------------------------
def attribute(instances, cells, ports, key_of):
    """Key of every instance; named instances give their own key."""
    keys = {}
    labels = []
    index = {}

    def bit(label):
        if label not in index:
            index[label] = len(labels)
            labels.append(label)
        return 1 << index[label]

    drivers = {}
    sinks = defaultdict(list)
    named = {}
    for number, (master, name, connections) in enumerate(instances):
        own = key_of(name)
        if own is not None:
            named[number] = bit(own)
        outputs = cells[master].outputs
        for pin, nets in connections.items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = number
                else:
                    sinks[net].append(number)

    ports_bit = bit(PORTS)
    forward = {}
    backward = {}
    started_forward = set()
    started_backward = set()

    # Fan-out: OR of the keys of named sinks, through unnamed cells. A cell
    # met again on its own path, which only a logic loop gives, adds nothing.
    def reach_forward(start):
        stack = [(start, False)]
        while stack:
            number, expanded = stack.pop()
            if number in forward or (not expanded and number in started_forward):
                continue
            started_forward.add(number)
            master, _, connections = instances[number]
            outs = [net for pin, nets in connections.items() if pin in cells[master].outputs for net in nets]
            if expanded:
                mask = 0
                for net in outs:
                    if ports.get(net) == "output":
                        mask |= ports_bit
                    for sink in sinks.get(net, ()):
                        mask |= named.get(sink, forward.get(sink, 0))
                forward[number] = mask
                continue
            stack.append((number, True))
            for net in outs:
                for sink in sinks.get(net, ()):
                    if sink not in named and sink not in forward:
                        stack.append((sink, False))

    # Fan-in: OR of the keys of named drivers, through unnamed cells.
    def reach_backward(start):
        stack = [(start, False)]
        while stack:
            number, expanded = stack.pop()
            if number in backward or (not expanded and number in started_backward):
                continue
            started_backward.add(number)
            master, _, connections = instances[number]
            ins = [net for pin, nets in connections.items() if pin not in cells[master].outputs for net in nets]
            if expanded:
                mask = 0
                for net in ins:
                    if ports.get(net) == "input":
                        mask |= ports_bit
                    driver = drivers.get(net)
                    if driver is not None:
                        mask |= named.get(driver, backward.get(driver, 0))
                backward[number] = mask
                continue
            stack.append((number, True))
            for net in ins:
                driver = drivers.get(net)
                if driver is not None and driver not in named and driver not in backward:
                    stack.append((driver, False))

    def single(mask):
        mask &= ~ports_bit
        if mask and mask & (mask - 1) == 0:
            return labels[mask.bit_length() - 1]
        return None

    for number, (master, name, _) in enumerate(instances):
        if number in named:
            keys[number] = labels[named[number].bit_length() - 1]
            continue
        reach_forward(number)
        key = single(forward[number])
        if key is None:
            reach_backward(number)
            key = single(backward[number])
        if key is None:
            key = single(forward[number] & backward[number])
        keys[number] = key if key is not None else BETWEEN
    return keys


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header] if row is not None) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        cells = []
        for i, (text, width) in enumerate(zip(row, widths)):
            cells.append(str(text).ljust(width) if i == 0 else str(text).rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def count_rows(order, tally, total_area):
    rows = []
    for label in order:
        if label not in tally:
            continue
        t = tally[label]
        rows.append([label, f"{t['cells']:,}", f"{t['register']:,}", f"{t['buffer']:,}", f"{t['inverter']:,}",
                     f"{t['area']:,.1f}", f"{100 * t['area'] / total_area:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--detail", action="append", default=[],
                        help="also break this unit (instance prefix, such as u_lane0) down by register group")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells, macro=False)
    for path in args.macro_liberty:
        read_liberty(path, cells, macro=True)
    for cell in cells.values():
        classify(cell)

    ports, instances = read_netlist(args.netlist)
    missing = sorted({master for master, _, _ in instances if master not in cells or cells[master].area is None})
    if missing:
        sys.exit(f"unit_table: FAIL no Liberty area for {len(missing)} masters: {' '.join(missing[:5])}")
    unknown = sorted({name.split(".", 1)[0] for _, name, _ in instances
                      if "." in name and unit_of(name) is None})
    if unknown:
        sys.exit(f"unit_table: FAIL named instances outside the unit list: {' '.join(unknown[:5])}")

    keys = attribute(instances, cells, ports, unit_of)

    # Standard cells by unit
    tally = defaultdict(lambda: defaultdict(float))
    macros = defaultdict(lambda: defaultdict(float))
    for number, (master, name, _) in enumerate(instances):
        cell = cells[master]
        if cell.kind == "macro":
            macros[(keys[number], master)]["count"] += 1
            macros[(keys[number], master)]["area"] += cell.area
            continue
        for label in (keys[number], "total"):
            t = tally[label]
            t["cells"] += 1
            t["area"] += cell.area
            if cell.kind in ("register", "buffer", "inverter"):
                t[cell.kind] += 1
    for t in tally.values():
        for field in ("cells", "register", "buffer", "inverter"):
            t[field] = int(t[field])

    order = list(dict.fromkeys(label for _, label in UNITS)) + [BETWEEN]
    cell_area = tally["total"]["area"]
    rows = count_rows(order, tally, cell_area) + [None] + count_rows(["total"], tally, cell_area)
    header = ["Unit", "Cells", "Registers", "Buffers", "Inverters", "Area (um^2)", "Area (%)"]
    print(table(rows, header))
    print()
    print(TOP_NOTE)
    print()

    # Macros
    macro_rows = []
    macro_count = 0
    macro_area = 0.0
    for (label, master), m in sorted(macros.items(), key=lambda item: order.index(item[0][0])):
        macro_rows.append([label, master, f"{int(m['count'])}", f"{m['area']:,.1f}"])
        macro_count += int(m["count"])
        macro_area += m["area"]
    macro_rows += [None, ["total", "", f"{macro_count}", f"{macro_area:,.1f}"]]
    print(table(macro_rows, ["Unit", "Macro", "Count", "Area (um^2)"]))
    print()
    print(f"standard cells {tally['total']['cells']:,} in {cell_area:,.1f} um^2, "
          f"macros {macro_count} in {macro_area:,.1f} um^2, "
          f"instances {tally['total']['cells'] + macro_count:,} in {cell_area + macro_area:,.1f} um^2")

    # Register groups of one unit
    for prefix in args.detail:
        label = unit_of(prefix + ".x")
        if label is None:
            sys.exit(f"unit_table: FAIL {prefix} is not a unit")

        def key_of(name, prefix=prefix):
            if name.split(".", 1)[0] == prefix:
                return register_group(name, prefix)
            return "outside" if "." in name else None

        group_keys = attribute(instances, cells, ports, key_of)
        groups = defaultdict(lambda: defaultdict(float))
        for number, (master, name, _) in enumerate(instances):
            if keys[number] != label or cells[master].kind == "macro":
                continue
            key = group_keys[number]
            if key in ("outside", PORTS, BETWEEN):
                key = "between groups"
            g = groups[key]
            g["cells"] += 1
            g["area"] += cells[master].area
            if cells[master].kind in ("register", "buffer", "inverter"):
                g[cells[master].kind] += 1
        for g in groups.values():
            for field in ("cells", "register", "buffer", "inverter"):
                g[field] = int(g[field])
        unit_area = sum(g["area"] for g in groups.values())
        order_groups = sorted(groups, key=lambda key: -groups[key]["area"])
        print()
        print(f"{label} by register group")
        print()
        print(table(count_rows(order_groups, groups, unit_area), ["Group"] + header[1:]))


if __name__ == "__main__":
    main()
