#!/usr/bin/env python3
"""Power tables of a layout from the sign-off power check's per-instance table.

Reads the per-instance table that the sign-off command's power check writes
(instance, cell, internal, switching, leakage and total power in watts) and
the layout's flat netlist, and prints the power by cell class, by unit and by
cell size, and the nets with the most switching power, which the table counts
at each net's driver.

Cells that synthesis named (registers, macros, clock gates) belong to the
unit of their name. Every other cell on a data net (synthesized logic, repair
buffers, hold delays) is given the unit of the nearest named cell that it
drives, found by a breadth-first search backward from all named cells at
once; cells that drive only ports go to 'ports'. This is an attribution, not
a measurement of the units apart.

Usage: power_table.py --instances instances.tsv --netlist final.v [--top N]
       [--compare other_instances.tsv --compare-netlist other.v]
"""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "A_DOUT", "L_HI", "L_LO"}
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_pad|clk_root|clk_input|clk_branch|cts_)")
REPAIR = re.compile(r"^(load_slew|fanout|rebuffer|max_cap|split|wire|max_length|repair)\d")
PORT_BUFFER = re.compile(r"^(input|output)\d")


def cell_class(name, cell):
    """Cell class of one instance."""
    if cell.startswith("RM_"):
        return "macro (SRAM)"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill"
    if "antenna" in cell:
        return "antenna diodes"
    if name.startswith("spare"):
        return "spares"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if "lgcp" in cell:
        return "clock gates"
    if name.startswith("hold"):
        return "hold delays"
    m = REPAIR.match(name)
    if m:
        return "repair buffers (" + m.group(1) + ")"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if re.search(r"dfrbp|dllrq|dlhq|sdfrbp", cell):
        return "registers"
    return "synthesized logic"


def read_table(path):
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table.py: {path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"power_table.py: {path}: a row without six fields: {row}")
            rows[row[0]] = (row[1], *map(float, row[2:6]))
    if not rows:
        sys.exit(f"power_table.py: {path}: no rows")
    return rows


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [n.strip().lstrip("\\").strip() for n in text[1:-1].split(",") if n.strip()]
    return [text.lstrip("\\").strip()] if text else []


def read_netlist(path):
    """Outputs and inputs of each instance, by net name."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    outputs, inputs = {}, {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\").strip()
        outs, ins = [], []
        for pin, net in PIN.findall(pins):
            (outs if pin in OUTPUT_PINS else ins).extend(net_names(net))
        outputs[name] = outs
        inputs[name] = ins
    if not outputs:
        sys.exit(f"power_table.py: {path}: no instances read")
    return outputs, inputs


def unit_of_name(name):
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if parts[0] in ("g_cg_lane", "g_cg_bank") or parts[0].startswith("u_cg_") or parts[0].startswith("clockgate"):
        return "clock gates"
    if parts[0] == "g_lane":
        sub = parts[2] if len(parts) > 3 and parts[2].startswith("u_") else "control"
        return "lanes/" + sub.removeprefix("u_")
    if parts[0] == "u_arbiter":
        if len(parts) > 1 and parts[1] == "g_bank":
            return "arbiter/bank ports and SRAMs"
        return "arbiter/crossbar"
    return parts[0].removeprefix("u_")


def named(name):
    return "." in name or name.startswith("clockgate")


def units(table, outputs, inputs):
    """Unit of every instance: by name, else by the nearest named load."""
    drivers = collections.defaultdict(list)
    for inst, nets in outputs.items():
        for net in nets:
            drivers[net].append(inst)
    unit = {}
    queue = collections.deque()
    for inst in outputs:
        if named(inst):
            unit[inst] = unit_of_name(inst)
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for net in inputs.get(inst, []):
            for driver in drivers.get(net, []):
                if driver not in unit:
                    unit[driver] = unit[inst]
                    queue.append(driver)
    result = {}
    for inst, row in table.items():
        cls = cell_class(inst, row[0])
        if cls in ("clock tree", "fill", "spares", "ties", "antenna diodes"):
            result[inst] = "(" + cls + ")"
        else:
            result[inst] = unit.get(inst, "ports")
    return result


def summed(table, key):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage, total) in table.items():
        entry = sums[key(inst, cell)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    return sums


def print_sums(title, sums, compare=None):
    print(title)
    head = f"  {'':38s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}"
    if compare is not None:
        head += f" {'other':>9s} {'change':>8s}"
    print(head)
    grand = 0.0
    for key, (count, internal, switching, leakage, total) in sorted(sums.items(), key=lambda kv: -kv[1][4]):
        line = f"  {key:38s} {count:7d} {internal*1e3:9.3f} {switching*1e3:9.3f} {leakage*1e3:8.4f} {total*1e3:9.3f}"
        if compare is not None:
            other = compare.get(key, [0, 0, 0, 0, 0.0])[4]
            line += f" {other*1e3:9.3f} {(total-other)*1e3:+8.3f}"
        print(line)
        grand += total
    print(f"  {'total':38s} {'':7s} {'':9s} {'':9s} {'':8s} {grand*1e3:9.3f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    table = read_table(args.instances)
    outputs, inputs = read_netlist(args.netlist)
    missing = [inst for inst in table if inst not in outputs and cell_class(inst, table[inst][0]) not in ("fill", "antenna diodes")]
    if missing:
        sys.exit(f"power_table.py: {len(missing)} instances of the table are not in the netlist, such as {missing[:3]}")
    unit = units(table, outputs, inputs)

    print_sums("Power by cell class (mW)", summed(table, lambda inst, cell: cell_class(inst, cell)))
    print_sums("Power by unit (mW; unnamed cells by the nearest named cell that they drive)",
               summed(table, lambda inst, cell: unit[inst]))
    clock_cells = {inst: row for inst, row in table.items() if cell_class(inst, row[0]) == "clock tree"}
    leaf = lambda inst, cell: ("leaf drivers " if "leaf" in inst else "above the leaves ") + cell
    print_sums("Clock tree by level and cell (mW)", summed(clock_cells, leaf))

    # Nets by switching power, counted at their driver
    nets = []
    for inst, (cell, internal, switching, leakage, total) in table.items():
        outs = outputs.get(inst, [])
        if outs and switching > 0:
            label = outs[0] if len(outs) == 1 else f"{len(outs)} outputs of {inst}"
            nets.append((switching, label, inst, cell))
    nets.sort(reverse=True)
    print(f"Nets with the most switching power (mW, at the driver), top {args.top}")
    for switching, label, inst, cell in nets[:args.top]:
        print(f"  {switching*1e3:7.4f}  {label:50s} {cell}")
    print()
    data = [entry for entry in nets if cell_class(entry[2], entry[3]) not in ("clock tree", "clock gates")]
    print(f"Data nets with the most switching power (mW, at the driver), top {args.top}")
    for switching, label, inst, cell in data[:args.top]:
        print(f"  {switching*1e3:7.4f}  {label:50s} {cell}")
    print()
    buses = collections.defaultdict(lambda: [0, 0.0])
    for switching, label, inst, cell in nets:
        if cell_class(inst, cell) in ("clock tree", "clock gates"):
            key = "clock network (tree and gates)"
        elif "[" in label and not label.startswith("net") and not label.startswith("_"):
            key = re.sub(r"\[\d+\]", "[]", label)
        else:
            continue
        buses[key][0] += 1
        buses[key][1] += switching
    print(f"Switching power of named buses and the clock network (mW), top {args.top}")
    for key, (count, switching) in sorted(buses.items(), key=lambda kv: -kv[1][1])[:args.top]:
        print(f"  {switching*1e3:8.3f}  {count:5d} nets  {key}")


if __name__ == "__main__":
    main()
