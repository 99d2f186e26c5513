#!/usr/bin/env python3
# ===========================================================================
# connections.py: the connections between the units of a synthesized netlist
# ===========================================================================
"""Measure the buses between the units, macro groups and pin groups of a flat
titanite_vtx netlist, and the standard-cell area that each unit owns.

Synthesis keeps the unit's name only on registers, clock gates and macro
wrappers, so the script works from those anchors:

* An anchor is a register, latch, clock gate or macro, or a port. Its unit
  is the first part of its instance name (u_lane0, u_tstore, ...), mapped to
  the groups below; a port's group is its pin group.
* A connection from group A to group B is one output bit of an anchor in A
  (a register's Q or QN, a macro's read-data bit, an input port) that
  reaches, through logic alone, a data input of an anchor in B (a
  register's D, a macro's input, an output port). Clock pins and the clock
  network are left out. The width of A to B is the number of such bits.
* Logic is owned by the group of the anchors that it feeds, when it feeds
  one group only; else by the group that feeds it, when that is one group;
  else its area is shared evenly between the groups that it feeds.

The script exits 1 on anything that it cannot read or place in a group, and
on a netlist in which fewer anchors than --min-anchors are found.
"""

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

# Unit of an instance name's first part.
UNIT_OF = {
    "u_trk_rx": "trk_rx",
    "u_lin": "lin",
    "u_regs": "regs",
    "u_reg_rst_sync": "regs",
    "u_core_rst_sync": "regs",
    "u_core_rst_seen_sync": "regs",
    "u_lane0": "lane0",
    "u_lane0_gate": "lane0",
    "u_lane1": "lane1",
    "u_lane1_gate": "lane1",
    "u_norm": "norm",
    "u_solver": "solver",
    "u_sched": "sched",
    "u_res_tx": "res_tx",
    "u_tstore": "tstore",
    "u_wstore0": "wstore0",
    "u_wstore1": "wstore1",
    "u_vstate": "vstate",
}

# Pin groups of the ports, by name pattern, first match wins.
PIN_GROUPS = [
    (r"trk_", "pins_trk"),
    (r"res_", "pins_res"),
    (r"reg_", "pins_reg"),
    (r"(test_mode|scan_)", "pins_test"),
    (r"(rst_n)$", "pins_rst"),
    (r"clk$", "pins_clk"),
]

ORDER = ["pins_trk", "trk_rx", "lin", "tstore", "sched", "lane0", "wstore0", "lane1", "wstore1",
         "norm", "solver", "vstate", "res_tx", "pins_res", "regs", "pins_reg", "pins_rst", "pins_test",
         "pins_clk"]

CLOCK_PINS = {"CLK", "clk"}


def read_lefs(paths):
    """Pin directions and sizes of every cell and macro in the LEF files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = ((direction.group(1) if direction else "INPUT"),
                                      (use.group(1) if use else "SIGNAL"))
            cells[name] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "class": klass.group(1).strip() if klass else "",
                "pins": pins,
            }
    return cells


def read_sequential(paths):
    """Names of the Liberty cells that hold state (ff, latch, clock gate)."""
    names = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\b", line):
                    names.add(cell)
    return names


def read_netlist(path, top):
    """Ports and instances of the top module of a flat structural netlist."""
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                       body, re.M):
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if rng:
                high, low = map(int, re.findall(r"\d+", rng))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins, re.S):
            if net.startswith("{"):
                parts = [part.strip() for part in net.strip("{} \n").split(",")]
                for number, part in enumerate(reversed(parts)):
                    connections[f"{pin}[{number}]"] = part
            elif net:
                connections[pin] = net
        instances.append((master, name.lstrip("\\"), connections))
    return ports, assigns, instances


def canonical(net):
    """One spelling per net: escaped names lose their backslash, bit selects
    lose spaces."""
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"\s+", "", net)


def unit_of_instance(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return UNIT_OF.get(first)


def pin_group(port):
    for pattern, group in PIN_GROUPS:
        if re.match(pattern, port):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--min-anchors", type=int, default=1000)
    parser.add_argument("--output", required=True, help="table to write (reStructuredText)")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    sequential = read_sequential(args.lib)
    if not sequential:
        sys.exit("connections: no sequential cell found in the Liberty files")
    ports, assigns, instances = read_netlist(args.netlist, args.top)
    if not instances:
        sys.exit("connections: the netlist has no instances")

    # Nets: driver and loads. A driver is (kind, key): an instance output or
    # an input port. Loads are (instance index, pin) or an output port.
    driver = {}
    loads = collections.defaultdict(list)
    alias = {}
    for left, right in assigns:
        alias[canonical(left)] = canonical(right)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    for port, kind in ports.items():
        if kind == "input":
            driver[port] = ("port", port)
        elif kind == "output":
            loads[resolve(port)].append(("port", port))
        else:
            sys.exit(f"connections: inout port {port} is not handled")

    anchor_unit = {}
    comb = []
    unknown = set()
    for index, (master, name, connections) in enumerate(instances):
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        is_macro = cell["class"].startswith("BLOCK")
        is_anchor = is_macro or master in sequential
        if is_anchor:
            unit = unit_of_instance(name)
            if unit is None:
                sys.exit(f"connections: anchor {name} ({master}) belongs to no unit")
            anchor_unit[index] = unit
        else:
            comb.append(index)
        for pin, net in connections.items():
            if pin not in cell["pins"]:
                sys.exit(f"connections: {master} has no pin {pin} ({name})")
            direction, use = cell["pins"][pin]
            if use in ("POWER", "GROUND"):
                continue
            net = resolve(canonical(net))
            if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                continue
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit(f"connections: net {net} has two drivers")
                driver[net] = ("inst", index, pin)
            else:
                loads[net].append(("inst", index, pin))
    if unknown:
        sys.exit(f"connections: no LEF for {', '.join(sorted(unknown))}")
    if len(anchor_unit) < args.min_anchors:
        sys.exit(f"connections: only {len(anchor_unit)} anchors found, fewer than {args.min_anchors}")

    groups = list(ORDER)
    bit = {group: 1 << number for number, group in enumerate(groups)}

    def group_of_driver(entry):
        if entry[0] == "port":
            return pin_group(entry[1])
        return anchor_unit.get(entry[1])

    # Clock network: every net that reaches a clock pin through buffers,
    # inverters or clock gates is left out of the data connections.
    clock_nets = set()
    for net, entries in loads.items():
        for entry in entries:
            if entry[0] == "inst" and entry[2] in CLOCK_PINS:
                clock_nets.add(net)
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        entry = driver.get(net)
        if not entry or entry[0] != "inst":
            continue
        index = entry[1]
        master, _, connections = instances[index]
        cell = cells[master]
        if index in anchor_unit and not master.startswith("ICG"):
            continue
        for pin, other in connections.items():
            if cell["pins"][pin][0] == "INPUT" and pin not in ("ENA", "SE"):
                other = resolve(canonical(other))
                if other not in clock_nets:
                    clock_nets.add(other)
                    frontier.append(other)

    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for index, (master, _, connections) in enumerate(instances):
        cell = cells.get(master)
        for pin, net in connections.items():
            direction, use = cell["pins"][pin]
            if use in ("POWER", "GROUND"):
                continue
            net = resolve(canonical(net))
            if direction == "OUTPUT":
                outputs_of[index].append(net)
            elif pin not in CLOCK_PINS:
                inputs_of[index].append(net)

    # Forward: the groups that each net reaches through logic (sinks), by a
    # reverse topological walk over the combinational cells.
    sink_mask = {}

    def sinks(net, stack_guard):
        if net in sink_mask:
            return sink_mask[net]
        if net in clock_nets:
            sink_mask[net] = 0
            return 0
        mask = 0
        pending = [(net, False)]
        order = []
        while pending:
            current, done = pending.pop()
            if done:
                order.append(current)
                continue
            if current in sink_mask or current in stack_guard:
                continue
            stack_guard.add(current)
            pending.append((current, True))
            for entry in loads.get(current, ()):
                if entry[0] == "inst" and entry[1] not in anchor_unit:
                    for out in outputs_of[entry[1]]:
                        if out not in sink_mask:
                            pending.append((out, False))
        for current in order:
            mask = 0
            for entry in loads.get(current, ()):
                if entry[0] == "port":
                    mask |= bit[pin_group(entry[1])]
                elif entry[1] in anchor_unit:
                    mask |= bit[anchor_unit[entry[1]]]
                else:
                    for out in outputs_of[entry[1]]:
                        mask |= sink_mask.get(out, 0)
            sink_mask[current] = mask
        return sink_mask[net]

    sys.setrecursionlimit(10000)
    guard = set()
    for net in list(driver):
        sinks(net, guard)

    # Connections: each anchor output bit and input port, with its sinks.
    width = collections.Counter()
    for net, entry in driver.items():
        if net in clock_nets:
            continue
        source = group_of_driver(entry)
        if entry[0] == "inst" and entry[1] not in anchor_unit:
            continue
        if source is None:
            sys.exit(f"connections: driver of {net} belongs to no group")
        mask = sink_mask.get(net, 0)
        for group in groups:
            if mask & bit[group] and group != source:
                width[(source, group)] += 1

    # Backward: the groups that feed each combinational cell.
    source_mask = {}
    for net, entry in driver.items():
        if entry[0] == "port" or entry[1] in anchor_unit:
            group = group_of_driver(entry)
            source_mask[net] = bit[group] if group else 0
    remaining = [i for i in comb]
    progress = True
    cell_source = {}
    while remaining and progress:
        progress = False
        later = []
        for index in remaining:
            nets = inputs_of[index]
            if all(n in source_mask or n not in driver for n in nets):
                mask = 0
                for n in nets:
                    mask |= source_mask.get(n, 0)
                cell_source[index] = mask
                for out in outputs_of[index]:
                    source_mask[out] = mask
                progress = True
            else:
                later.append(index)
        remaining = later
    if remaining:
        sys.exit(f"connections: {len(remaining)} cells lie on a combinational loop")

    # Area owned by each group.
    area = collections.Counter()
    count = collections.Counter()
    inner = collections.Counter()
    held = collections.Counter()
    for index, unit in anchor_unit.items():
        master = instances[index][0]
        if not cells[master]["class"].startswith("BLOCK"):
            area[unit] += cells[master]["area"]
            count[unit] += 1
            held[unit] += cells[master]["area"]
    shared = 0.0
    for index in comb:
        master = instances[index][0]
        cell_area = cells[master]["area"]
        forward = 0
        for out in outputs_of[index]:
            forward |= sink_mask.get(out, 0)
        owners = [g for g in groups if forward & bit[g] and not g.startswith("pins_")]
        if len(owners) != 1:
            backward = [g for g in groups if cell_source.get(index, 0) & bit[g] and not g.startswith("pins_")]
            if len(backward) == 1:
                owners = backward
        if not owners:
            owners = [g for g in groups if forward & bit[g]] or ["unowned"]
        if len(owners) > 1:
            shared += cell_area
        both = forward | cell_source.get(index, 0)
        within = [g for g in groups if both & bit[g] and not g.startswith("pins_")]
        if len(within) == 1:
            inner[within[0]] += cell_area
        for owner in owners:
            area[owner] += cell_area / len(owners)
            count[owner] += 1 / len(owners)

    total_area = sum(area.values())
    lines = []
    lines.append(".. Generated by scripts/connections.py from the synthesized netlist; do not edit.")
    lines.append("")
    lines.append("Standard-cell area owned by each group (um2; logic fed by several groups")
    lines.append(f"shared evenly, {shared:.1f} um2 in all):")
    lines.append("")
    lines.append("==========  ========  ============  ============  ============")
    lines.append("Group       Cells     Area (um2)    Registers     Inner logic")
    lines.append("==========  ========  ============  ============  ============")
    for group in groups + ["unowned"]:
        if count[group]:
            lines.append(f"{group:<10}  {count[group]:>8.0f}  {area[group]:>12.1f}  {held[group]:>12.1f}  {inner[group]:>12.1f}")
    lines.append(f"{'all':<10}  {sum(count.values()):>8.0f}  {total_area:>12.1f}  {sum(held.values()):>12.1f}  {sum(inner.values()):>12.1f}")
    lines.append("==========  ========  ============  ============  ============")
    lines.append("")
    lines.append("Connections between groups (bits from a register, macro or input pin of")
    lines.append("the source that reach a register, macro or output pin of the sink through")
    lines.append("logic alone):")
    lines.append("")
    lines.append("==========  ==========  ======")
    lines.append("From        To          Bits")
    lines.append("==========  ==========  ======")
    for (source, sink), bits in sorted(width.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{source:<10}  {sink:<10}  {bits:>6}")
    lines.append("==========  ==========  ======")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
