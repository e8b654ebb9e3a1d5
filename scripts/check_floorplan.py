#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets of the specification."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
OUTLINE_LIMIT_MM2 = 7.0
# Outline fixed at RTL freeze
FROZEN_OUTLINE = (3175.20, 2116.80)
LEAST_HALO = 20.0
LEAST_RING_CHANNEL = 130.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.10
# Mean distance between neighbours on a scan chain; a chain stitched by location stays well under it.
CHAIN_MEAN_HOP = 40.0
RING_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
STORE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
WEST_PORTS = r"s_axis_.*"
EAST_PORTS = r"m_axis_.*"
SOUTH_PORTS = r"s_axil_.*|tc_integ|tc_cal|irq|clk|lite_clk|rst_n|lite_rst_n|test_mode|scan_en|scan_in.*|scan_out.*|bist_.*"
EDGE_SLACK = 1.0
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def settings(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip().strip("{}")
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()
        with open(path) as text:
            content = text.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
        self.die = [int(value) / self.units for value in box.groups()]
        section = self.section(content, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
        self.unplaced = 0
        for match in re.finditer(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? ;", section, re.M):
            self.components[match.group(1)] = (match.group(2), "UNPLACED", 0.0, 0.0, "N")
            self.unplaced += 1
        section = self.section(content, "PINS")
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            places = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
            special = "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block
            self.pins.setdefault(name, {"special": special, "shapes": []})
            for (layer, x1, y1, x2, y2), (x, y, _) in zip(layers, places):
                px, py = int(x) / self.units, int(y) / self.units
                self.pins[name]["shapes"].append((layer, px + int(x1) / self.units, py + int(y1) / self.units,
                                                  px + int(x2) / self.units, py + int(y2) / self.units))
        section = self.section(content, "SPECIALNETS")
        self.topmetal2 = []
        for width, x1, y1, x2, y2 in re.findall(r"TopMetal2 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", section):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            self.topmetal2.append(tuple(value / self.units for value in box))
        section = self.section(content, "NETS")
        for block in section.split(";\n"):
            match = re.match(r"\s*- (\S+)", block)
            if not match:
                continue
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))

    @staticmethod
    def section(content, name):
        start = content.find(f"\n{name} ")
        if start < 0:
            return ""
        return content[start:content.find(f"\nEND {name}", start)]


def index_key(name):
    return [int(number) for number in re.findall(r"\d+", name)]


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 0.001 and min(a[3], b[3]) - max(a[1], b[1]) > 0.001


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("settings", help="the layout settings (flow/settings.tcl)")
    parser.add_argument("--start", help="DEF of the floorplan, for the starting utilization")
    arguments = parser.parse_args()

    flow = settings(arguments.settings)
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    sizes = lef_sizes([f"{platform}/sg13g2_stdcell.lef", f"{sram}/{RING_MASTER}.lef", f"{platform}/{STORE_MASTER}.lef"])
    design = Def(arguments.placed)

    # Settings
    frozen = (float(flow["frozen_die_width"]), float(flow["frozen_die_height"]))
    report("settings outline", frozen == FROZEN_OUTLINE, f"frozen_die_width {frozen[0]}, frozen_die_height {frozen[1]}")
    report("settings halo", float(flow["macro_halo"]) >= LEAST_HALO, f"macro_halo {flow['macro_halo']} um")
    for key in ("signal_layers", "clock_layers"):
        low, high = flow[key].split("-")
        layers = {f"Metal{k}" for k in range(int(low[5:]), int(high[5:]) + 1)} if low.startswith("Metal") and high.startswith("Metal") else {low, high}
        report(f"settings {key}", layers <= SIGNAL_LAYERS, flow[key])

    # Outline
    die_x1, die_y1, die_x2, die_y2 = design.die
    width, height = die_x2 - die_x1, die_y2 - die_y1
    report("die aspect", abs(width / height - TARGET_ASPECT) <= ASPECT_TOLERANCE,
           f"{width:.2f} x {height:.2f} um, {width / height:.4f}:1")
    report("die area", width * height / 1e6 <= OUTLINE_LIMIT_MM2, f"{width * height / 1e6:.3f} mm2, limit {OUTLINE_LIMIT_MM2}")
    report("frozen outline", abs(width - FROZEN_OUTLINE[0]) < 0.005 and abs(height - FROZEN_OUTLINE[1]) < 0.005,
           f"{width:.2f} x {height:.2f} um, frozen {FROZEN_OUTLINE[0]} x {FROZEN_OUTLINE[1]} um")
    margin_x, margin_y = float(flow["core_margin_x"]), float(flow["core_margin_y"])
    core = (die_x1 + margin_x, die_y1 + margin_y, die_x2 - margin_x, die_y2 - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(of):
        area = 0.0
        for master, *_ in of.components.values():
            if master in sizes and not re.match(r"sg13g2_(fill|decap)", master):
                area += sizes[master][0] * sizes[master][1]
        return area / core_area

    if arguments.start:
        start = utilization(Def(arguments.start))
        report("starting utilization", abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{100 * start:.2f}% at the floorplan, target {100 * TARGET_UTILIZATION:.0f}%")
    else:
        report("starting utilization", False, "no floorplan DEF given (--start)")
    print(f"      placed utilization {100 * utilization(design):.2f}%")
    report("placement", design.unplaced == 0, f"{design.unplaced} components without a place")

    # Macros
    ring = sorted((name for name, c in design.components.items() if c[0] == RING_MASTER), key=index_key)
    store = sorted((name for name, c in design.components.items() if c[0] == STORE_MASTER), key=index_key)
    report("macro count", len(ring) == 8 and len(store) == 16, f"{len(ring)} ring, {len(store)} store")
    macros = ring + store
    boxes = {name: box_of(design.components[name], sizes) for name in macros}
    fixed = [name for name in macros if design.components[name][1] not in ("FIXED", "FIRM")]
    report("macros fixed", not fixed, f"{len(fixed)} not fixed" + (f", such as {fixed[0]}" if fixed else ""))
    inside = [name for name in macros if not (core[0] - 0.01 <= boxes[name][0] and boxes[name][2] <= core[2] + 0.01
                                              and core[1] - 0.01 <= boxes[name][1] and boxes[name][3] <= core[3] + 0.01)]
    report("macros in core", not inside, f"{len(inside)} outside" + (f", such as {inside[0]}" if inside else ""))
    overlapping = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:] if overlap(boxes[a], boxes[b])]
    report("macro overlap", not overlapping, f"{len(overlapping)} overlapping pairs")

    # Pin edges: R0 (N) has its pins on the south edge, MX (FS) on the north edge.
    orientation = {name: design.components[name][4] for name in macros}
    bad_orient = [name for name in macros if orientation[name] not in ("N", "FS")]
    report("macro orientation", not bad_orient, "R0 or MX only" + (f", {bad_orient[0]} is {orientation[bad_orient[0]]}" if bad_orient else ""))

    channel = {"ring": float(flow["ring_channel"]), "store": float(flow["store_channel"])}
    report("settings ring channel", channel["ring"] >= LEAST_RING_CHANNEL, f"ring_channel {channel['ring']} um")
    facing = []
    for name in macros:
        box = boxes[name]
        kind = "ring" if name in ring else "store"
        facing_up = orientation[name] == "FS"
        edge = box[3] if facing_up else box[1]
        if (facing_up and edge >= core[3] - 0.01) or (not facing_up and edge <= core[1] + 0.01):
            facing.append(f"{name} faces the die edge")
            continue
        ahead = [other for other in macros if other != name and min(box[2], boxes[other][2]) - max(box[0], boxes[other][0]) > 1
                 and ((boxes[other][1] >= edge - 0.01) if facing_up else (boxes[other][3] <= edge + 0.01))]
        if not ahead:
            continue
        nearest = min(ahead, key=lambda other: abs((boxes[other][1] if facing_up else boxes[other][3]) - edge))
        gap = abs((boxes[nearest][1] if facing_up else boxes[nearest][3]) - edge)
        if gap < channel[kind] - 0.01:
            facing.append(f"{name} has {gap:.2f} um in front of its pins")
        elif orientation[nearest] == orientation[name] and gap < 2 * channel[kind]:
            facing.append(f"{name} faces the back of {nearest}")
    report("pins face channels", not facing, f"{len(facing)} macros misfaced" + (f", {facing[0]}" if facing else ""))

    # Ring column
    ring_boxes = [boxes[name] for name in ring]
    west = all(abs(b[0] - core[0]) < 0.01 for b in ring_boxes)
    column = len({round(b[0], 2) for b in ring_boxes}) == 1
    low, high = min(b[1] for b in ring_boxes), max(b[3] for b in ring_boxes)
    centred = abs((low - core[1]) - (core[3] - high)) <= 2 * ROW_HEIGHT + 0.01
    report("ring column", west and column and centred,
           f"west edge {west}, one column {column}, {low - core[1]:.2f} um below and {core[3] - high:.2f} um above")
    pairs = []
    for index in range(0, len(ring), 2):
        lower, upper = sorted(ring[index:index + 2], key=lambda name: boxes[name][1])
        pairs.append((orientation[lower], orientation[upper], boxes[upper][1] - boxes[lower][3]))
    names = {"N": "R0", "FS": "MX"}
    good_pairs = all(o1 == "FS" and o2 == "N" and gap >= channel["ring"] - 0.01 for o1, o2, gap in pairs)
    report("ring pairs", good_pairs and len(pairs) == 4,
           "; ".join(f"{names.get(o1, o1)}/{names.get(o2, o2)} {gap:.2f} um" for o1, o2, gap in pairs))

    # Store blocks
    middle = (die_y1 + die_y2) / 2
    for bank, names, north in ((0, store[:8], True), (1, store[8:], False)):
        bank_boxes = [boxes[name] for name in names]
        side = all((b[1] > middle) if north else (b[3] < middle) for b in bank_boxes)
        east = core[2] - max(b[2] for b in bank_boxes) < SITE_WIDTH
        corner = (core[3] - max(b[3] for b in bank_boxes) < ROW_HEIGHT) if north else (min(b[1] for b in bank_boxes) - core[1] < ROW_HEIGHT)
        shape = len({round(b[0], 2) for b in bank_boxes}) == 2 and len({round(b[1], 2) for b in bank_boxes}) == 4
        report(f"store bank {bank}", side and east and corner and shape,
               f"{'north' if north else 'south'} half {side}, east edge {east}, corner {corner}, two wide and four high {shape}")

    # Halos on every edge but the pin edge
    halo = float(flow["macro_halo"])
    keep_outs = []
    for name in macros:
        x1, y1, x2, y2 = boxes[name]
        sides = [(x1 - halo, y1, x1, y2), (x2, y1, x2 + halo, y2)]
        if orientation[name] == "N":
            sides.append((x1 - halo, y2, x2 + halo, y2 + halo))
        else:
            sides.append((x1 - halo, y1 - halo, x2 + halo, y1))
        for side in sides:
            clipped = (max(side[0], core[0]), max(side[1], core[1]), min(side[2], core[2]), min(side[3], core[3]))
            if clipped[2] - clipped[0] > 0.01 and clipped[3] - clipped[1] > 0.01:
                keep_outs.append(clipped)
    bins = defaultdict(list)
    for keep_out in keep_outs:
        for bx in range(int(keep_out[0] // 100), int(keep_out[2] // 100) + 1):
            for by in range(int(keep_out[1] // 100), int(keep_out[3] // 100) + 1):
                bins[bx, by].append(keep_out)
    intruders = []
    for name, component in design.components.items():
        if component[0] not in sizes or component[0] in (RING_MASTER, STORE_MASTER):
            continue
        box = box_of(component, sizes)
        for keep_out in bins.get((int(box[0] // 100), int(box[1] // 100)), []):
            if overlap(box, keep_out):
                intruders.append(name)
                break
    report("halos", not intruders and halo >= LEAST_HALO,
           f"{len(keep_outs)} keep-outs of {halo} um, {len(intruders)} cells inside" + (f", such as {intruders[0]}" if intruders else ""))

    # Port sides
    def side_of(shape):
        layer, x1, y1, x2, y2 = shape
        if x1 <= die_x1 + EDGE_SLACK:
            return "west"
        if x2 >= die_x2 - EDGE_SLACK:
            return "east"
        if y1 <= die_y1 + EDGE_SLACK:
            return "south"
        if y2 >= die_y2 - EDGE_SLACK:
            return "north"
        return "inside"

    mouths = [(boxes[lower][3], boxes[upper][1]) for lower, upper in
              (sorted(ring[k:k + 2], key=lambda name: boxes[name][1]) for k in range(0, len(ring), 2))]
    wrong = []
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            wrong.append(f"{name} has no place")
            continue
        shape = pin["shapes"][0]
        side = side_of(shape)
        centre = (shape[2] + shape[4]) / 2
        if re.fullmatch(WEST_PORTS, name):
            if side != "west" or not any(low <= centre <= high for low, high in mouths):
                wrong.append(f"{name} is not at a ring channel mouth on the west edge")
        elif re.fullmatch(EAST_PORTS, name):
            if side != "east" or abs(centre - middle) > 0.1 * height:
                wrong.append(f"{name} is not at mid-height on the east edge")
        elif re.fullmatch(SOUTH_PORTS, name):
            if side != "south":
                wrong.append(f"{name} is not on the south edge")
        else:
            wrong.append(f"{name} has no edge in the plan")
    report("port sides", not wrong and len(signal_pins) > 0,
           f"{len(signal_pins)} ports, {len(wrong)} misplaced" + (f", {wrong[0]}" if wrong else ""))

    # Supply taps
    taps = []
    for net, offset in (("VDD", 0.0), ("VSS", 60.0)):
        expected = [("north", width * k / 6 + offset) for k in (1, 3, 5)] + [("south", width * k / 6 + offset) for k in (2, 4)]
        shapes = design.pins.get(net, {"shapes": []})["shapes"]
        for edge, x in expected:
            hit = [s for s in shapes if s[0] == "TopMetal2" and side_of(s) == edge and abs((s[1] + s[3]) / 2 - x) < 1.0
                   and abs(s[3] - s[1] - 30.0) < 0.1]
            if not hit:
                taps.append(f"{net} at {edge} x = {x:.1f}")
        if len(shapes) != 5:
            taps.append(f"{net} has {len(shapes)} pins")
    report("supply taps", not taps, "five TopMetal2 taps 30 um wide each rail" + (f", missing {taps[0]}" if taps else ""))

    # TopMetal2 spacing (TM2.bR): shapes wider than 5 um keep 5 um apart where they run side by side over 50 um
    close = []
    shapes = design.topmetal2
    for i, a in enumerate(shapes):
        for b in shapes[i + 1:]:
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= 5.0:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if (run_x > 50.0 and 0 < gap_y < 5.0) or (run_y > 50.0 and 0 < gap_x < 5.0):
                close.append((a, b))
    report("TopMetal2 spacing", not close and len(shapes) > 0,
           f"{len(shapes)} supply shapes, {len(close)} wide pairs closer than 5 um over 50 um"
           + (f", such as {close[0]}" if close else ""))

    # Routing layers
    pin_layers = {shape[0] for pin in signal_pins.values() for shape in pin["shapes"]}
    report("signal layers", design.wire_layers <= SIGNAL_LAYERS and pin_layers <= SIGNAL_LAYERS,
           f"wires on {sorted(design.wire_layers) or 'none yet'}, ports on {sorted(pin_layers)}")

    # Scan
    flops = {name for name, c in design.components.items() if re.match(r"sg13g2_s?dfrbp", c[0])}
    plain = [name for name in flops if not design.components[name][0].startswith("sg13g2_sdf")]
    report("scan flip-flops", not plain and flops, f"{len(flops)} flip-flops, {len(plain)} without scan")
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[inst, pin] = net
            loads[net].append((inst, pin))

    def next_hops(net, seen):
        hops = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                hops.append(("PORT", pin))
            elif pin == "SCD" and inst in flops:
                hops.append(("FLOP", inst))
            elif inst in design.components and pin == "A" and inst not in seen:
                master = design.components[inst][0]
                output = "X" if re.match(r"sg13g2_buf_", master) else "Y" if re.match(r"sg13g2_inv_", master) else None
                if output:
                    seen.add(inst)
                    hops.extend(next_hops(pin_net.get((inst, output), ""), seen))
        return hops

    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN" or pin in outputs:
                drivers[net] = (inst, pin)

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net not in drivers:
                return None
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
            net = pin_net.get((inst, "CLK" if pin == "GCLK" else "A"))
        return None

    chains = {}
    domains = {}
    problems = []
    on_chain = set()
    hop_lengths = []
    for k in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        length = 0
        end = None
        seen = set()
        while net:
            hops = [hop for hop in next_hops(net, seen) if not (hop[0] == "PORT" and hop[1].startswith("scan_in"))]
            flop_hops = [hop for hop in hops if hop[0] == "FLOP"]
            port_hops = [hop for hop in hops if hop[0] == "PORT" and hop[1].startswith("scan_out")]
            if len(flop_hops) == 1 and not port_hops:
                flop = flop_hops[0][1]
                if flop in on_chain:
                    problems.append(f"chain {k} loops at {flop}")
                    break
                on_chain.add(flop)
                if end:
                    here, there = design.components[flop], design.components[end]
                    hop_lengths.append(abs(here[2] - there[2]) + abs(here[3] - there[3]))
                length += 1
                domains.setdefault(k, set()).add(clock_of(flop))
                net = pin_net.get((flop, "Q"))
                end = flop
            elif port_hops and not flop_hops:
                if port_hops[0][1] != f"scan_out[{k}]":
                    problems.append(f"chain {k} ends at {port_hops[0][1]}")
                break
            else:
                problems.append(f"chain {k} branches or stops after {length} flip-flops")
                break
        if end and re.search(r"meta", end):
            problems.append(f"chain {k} ends on the synchroniser stage {end}")
        chains[k] = length
    stitched = sum(1 for length in chains.values() if length > 0)
    if stitched == 0:
        report("scan chains", False, "not stitched")
    else:
        missing = len(flops - on_chain)
        lengths = sorted(chains.values())
        report("scan chains", not problems and missing == 0 and stitched == SCAN_CHAINS,
               f"{stitched} chains, lengths {lengths[0]} to {lengths[-1]}, {missing} flip-flops off every chain"
               + (f", {problems[0]}" if problems else ""))
        mixed = [k for k, clocks in domains.items() if len(clocks) != 1 or None in clocks]
        report("scan chain domains", not mixed,
               f"{sum(1 for c in domains.values() if c == {'clk'})} chains on clk, "
               f"{sum(1 for c in domains.values() if c == {'lite_clk'})} on lite_clk"
               + (f", chain {mixed[0]} mixes or loses its clock" if mixed else ""))
        core_chains = sorted(chains[k] for k, clocks in domains.items() if clocks == {"clk"})
        spread = (core_chains[-1] - core_chains[0]) / core_chains[-1] if core_chains else 1
        report("scan chain balance", spread <= CHAIN_SPREAD,
               f"the {len(core_chains)} clk chains within {100 * spread:.1f}% of each other, limit {100 * CHAIN_SPREAD:.0f}%")
        mean_hop = sum(hop_lengths) / len(hop_lengths) if hop_lengths else float("inf")
        report("scan chain locality", mean_hop <= CHAIN_MEAN_HOP,
               f"mean {mean_hop:.1f} um and longest {max(hop_lengths, default=0):.0f} um between neighbours, "
               f"limit {CHAIN_MEAN_HOP:.0f} um on the mean")

    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
