#!/usr/bin/env python3
"""Cell area by unit of a synthesized flat netlist, combinational logic included.

Registers, clock gates and macros keep their hierarchical names, so their unit is the first level of the
name. Gates have no name: each takes the unit that most of its readers belong to, traced forward through
other gates to registers and macros. A gate that only output ports read takes the unit of its inputs.
Flip-flops are counted at the area of their scan twins, which the layout swaps in before the die is sized.

usage: area_by_unit.py NETLIST [--csv FILE]
"""

import argparse
import collections
import os
import re
import sys

UNIT_NAMES = {
    "u_ingress": "ingress",
    "u_ring_buffer": "ring_buffer",
    "u_batch_sequencer": "batch_sequencer",
    "u_crossbar": "crossbar",
    "u_sum_collector": "sum_collector",
    "u_vis_store": "vis_store",
    "u_fringe_tracker": "fringe_tracker",
    "u_correction": "correction",
    "u_csr": "csr",
    "u_mbist": "mbist",
}


def read_lef(path):
    sizes = {}
    outputs = collections.defaultdict(set)
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin and words[1].startswith("OUTPUT"):
                outputs[name].add(pin)
    return sizes, outputs


def unit_of(instance):
    top = re.split(r"[.]", instance.lstrip("\\"), maxsplit=1)[0]
    match = re.match(r"g_group\[(\d+)\]", top)
    if match:
        return "lane_group " + match.group(1)
    if top in UNIT_NAMES:
        return UNIT_NAMES[top]
    return "top"


def read_netlist(path):
    cells = []
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S):
            nets = re.findall(r"\\\S+|[\w\[\]']+", pin.group(2).strip("{} \n"))
            pins[pin.group(1)] = [net for net in nets if not re.match(r"\d+'", net)]
        cells.append((match.group(1), match.group(2), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--csv")
    args = parser.parse_args()

    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    sizes, outputs = read_lef(platform)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("area_by_unit: no cells read from " + args.netlist)

    # named cells fix the units; gates are resolved from their readers
    readers = collections.defaultdict(list)
    drivers = {}
    fixed = {}
    for index, (master, name, pins) in enumerate(cells):
        named = not re.match(r"_\d+_$", name)
        if named:
            fixed[index] = unit_of(name)
        for pin, nets in pins.items():
            for net in nets:
                if master.startswith("sg13g2_") and pin in outputs.get(master, ()):
                    drivers[net] = index
                else:
                    readers[net].append(index)

    for master, _, _ in cells:
        if master.startswith("sg13g2_") and master not in sizes:
            sys.exit("area_by_unit: no LEF size for " + master)

    sys.setrecursionlimit(1000000)
    resolved = dict(fixed)

    def forward(index, active):
        if index in resolved:
            return resolved[index]
        active.add(index)
        master, _, pins = cells[index]
        votes = collections.Counter()
        for pin, nets in pins.items():
            if pin not in outputs.get(master, ()):
                continue
            for net in nets:
                for reader in readers.get(net, ()):
                    if reader in active:
                        continue
                    unit = forward(reader, active)
                    if unit:
                        votes[unit] += 1
        active.discard(index)
        unit = votes.most_common(1)[0][0] if votes else None
        if unit:
            resolved[index] = unit
        return unit

    def backward(index, active):
        if index in resolved:
            return resolved[index]
        active.add(index)
        master, _, pins = cells[index]
        votes = collections.Counter()
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in active:
                    continue
                unit = backward(driver, active)
                if unit:
                    votes[unit] += 1
        active.discard(index)
        unit = votes.most_common(1)[0][0] if votes else "top"
        resolved[index] = unit
        return unit

    for index in range(len(cells)):
        forward(index, set())
    for index in range(len(cells)):
        backward(index, set())

    # sums by unit
    rows = collections.defaultdict(lambda: collections.Counter())
    for index, (master, name, _) in enumerate(cells):
        if master.startswith("RM_"):
            continue
        row = rows[resolved[index]]
        area = sizes[master]
        row["cells"] += 1
        if re.match(r"sg13g2_dfrbpq?_\d+$", master):
            twin = master.replace("sg13g2_", "sg13g2_s", 1)
            row["flops"] += 1
            row["flop_area"] += sizes[twin]
        elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
            row["buffers"] += 1
            row["buffer_area"] += area
            row["logic_area"] += area
        else:
            row["logic_area"] += area

    order = sorted(rows, key=lambda unit: -(rows[unit]["flop_area"] + rows[unit]["logic_area"]))
    total = collections.Counter()
    lines = []
    header = f"{'unit':<16} {'cells':>8} {'flops':>7} {'buffers':>8} {'flops um2':>10} {'gates um2':>10} {'buffers um2':>11} {'total um2':>10}"
    print(header)
    for unit in order:
        row = rows[unit]
        total.update(row)
        area = row["flop_area"] + row["logic_area"]
        lines.append((unit, row["cells"], row["flops"], row["buffers"], row["flop_area"], row["logic_area"], row["buffer_area"], area))
        print(f"{unit:<16} {row['cells']:>8} {row['flops']:>7} {row['buffers']:>8} {row['flop_area']:>10.0f} "
              f"{row['logic_area']:>10.0f} {row['buffer_area']:>11.0f} {area:>10.0f}")
    area = total["flop_area"] + total["logic_area"]
    print(f"{'total':<16} {total['cells']:>8} {total['flops']:>7} {total['buffers']:>8} {total['flop_area']:>10.0f} "
          f"{total['logic_area']:>10.0f} {total['buffer_area']:>11.0f} {area:>10.0f}")
    print("gates include buffers and inverters; flip-flops at the area of their scan twins")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,cells,flops,buffers,flop_um2,gate_um2,buffer_um2,total_um2\n")
            for line in lines:
                out.write("%s,%d,%d,%d,%.0f,%.0f,%.0f,%.0f\n" % line)


if __name__ == "__main__":
    main()
