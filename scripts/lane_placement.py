#!/usr/bin/env python3
"""Where the placer put the lane groups, against the ring and store macros and the data paths between them."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict, deque

GROUP_UNIT = r"g_group\[(\d+)\]"
CROSSBAR_UNIT = "u_crossbar"
RING_UNIT = "u_ring_buffer"
COLLECTOR_UNIT = "u_sum_collector"
STORE_UNIT = "u_vis_store"
RING_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
STORE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# Pins that carry no data from one register to the next
CONTROL_PINS = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}
BIN_UM = 50.0
LOW_QUANTILE = 0.10
HIGH_QUANTILE = 0.90

SKIPPED_SECTIONS = {"VIAS", "PINS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS",
                    "PINPROPERTIES", "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


class InputError(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = pin = site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words or properties:
                    properties = properties and words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["inputs"].discard(pin)
                    masters[name]["outputs"].discard(pin)
    return masters, sites


def statements(path):
    """Yields (line number, words) for every DEF statement, a statement ending at its semicolon."""
    words = []
    start = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if not words:
                    start = number
                words.append(word)
                if word == ";":
                    yield start, words
                    words = []
            if words and words[0] == "END" and len(words) == 2:
                yield start, words
                words = []
    if words:
        raise InputError(f"line {start}: file ends inside a statement")


def parse_component(number, words):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"line {number}: unparsed component: {' '.join(words[:8])}")
    name, master = words[1], words[2]
    place = None
    k = 3
    while words[k] != ";":
        if words[k] != "+":
            raise InputError(f"line {number}: unparsed component: {' '.join(words[:8])}")
        keyword = words[k + 1]
        if keyword in ("PLACED", "FIXED", "FIRM", "COVER") and words[k + 2] == "(" and words[k + 5] == ")":
            place = (int(words[k + 3]), int(words[k + 4]), words[k + 6], keyword)
            k += 7
        elif keyword == "UNPLACED":
            raise InputError(f"line {number}: {name} has no place, so this is not a placed DEF")
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            k += 3
        elif keyword == "HALO":
            k += 7 if words[k + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            k += 5
        else:
            raise InputError(f"line {number}: unparsed component option {keyword} of {name}")
    if place is None:
        raise InputError(f"line {number}: {name} has no place")
    return name, master, place


def wire_length(number, words, units):
    """Length in um of the wiring that follows ROUTED, FIXED or COVER, up to the next net option."""
    length = 0.0
    last = None
    k = 1
    expect_layer = True
    while k < len(words):
        word = words[k]
        if expect_layer:
            k += 1
            expect_layer = False
            last = None
            if k < len(words) and words[k] == "TAPER":
                k += 1
            elif k < len(words) and words[k] in ("TAPERRULE", "STYLE"):
                k += 2
            continue
        if word == "NEW":
            expect_layer = True
            k += 1
        elif word == "(":
            end = words.index(")", k)
            values = words[k + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"line {number}: unparsed wire point {' '.join(words[k:end + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                length += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            k = end + 1
        elif word == "RECT" and words[k + 1] == "(" and words[k + 6] == ")":
            k += 7
        elif word == "VIRTUAL" and words[k + 1] == "(" and words[k + 4] == ")":
            last = (int(words[k + 2]), int(words[k + 3]))
            k += 5
        elif word == "MASK":
            k += 2
        elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
            k += 1
        else:
            raise InputError(f"line {number}: unparsed wiring at {word}")
    return length


def parse_net(number, words, units):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"line {number}: unparsed net: {' '.join(words[:8])}")
    name = words[1]
    pins = []
    k = 2
    while words[k] == "(":
        end = words.index(")", k)
        if end - k not in (3, 5):
            raise InputError(f"line {number}: unparsed connection in net {name}")
        pins.append((words[k + 1], words[k + 2]))
        k = end + 1
    routed = None
    while words[k] != ";":
        if words[k] != "+":
            raise InputError(f"line {number}: unparsed net {name} at {words[k]}")
        keyword = words[k + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            end = k + 2
            while words[end] not in ("+", ";"):
                end += 1
            routed = (routed or 0.0) + wire_length(number, words[k + 1:end], units)
            k = end
        elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "FIXEDBUMP",
                         "FREQUENCY"):
            k += 3
        elif keyword == "PROPERTY":
            k += 4
        else:
            raise InputError(f"line {number}: unparsed net option {keyword} of {name}")
    return name, pins, routed


def read_statement(design, declared, section, number, words):
    """Reads one statement and returns the section that follows it."""
    head = words[0]
    if section in SKIPPED_SECTIONS:
        return None if head == "END" and words[1] == section else section
    if section in ("COMPONENTS", "NETS"):
        if head == "END":
            if words[1] != section:
                raise InputError(f"line {number}: END {words[1]} inside {section}")
            return None
        if section == "COMPONENTS":
            name, master, place = parse_component(number, words)
            design["components"][name] = (master, place)
        else:
            name, pins, routed = parse_net(number, words, design["units"])
            design["nets"][name] = (pins, routed)
        return section

    if head in ("COMPONENTS", "NETS") or head in SKIPPED_SECTIONS:
        if design["units"] is None:
            raise InputError(f"line {number}: {head} before UNITS")
        if head in ("COMPONENTS", "NETS"):
            declared[head] = (number, int(words[1]))
        return head
    if head == "UNITS":
        design["units"] = float(words[3])
    elif head == "ROW":
        if words[6] != "DO" or words[8] != "BY" or words[9] != "1":
            raise InputError(f"line {number}: unparsed ROW, or a row more than one site high")
        step = int(words[11]) if words[10] == "STEP" else 0
        design["rows"].append((words[2], int(words[3]) / design["units"], int(words[4]) / design["units"],
                               int(words[7]), step / design["units"]))
    elif head == "DIEAREA":
        values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(values) != 4:
            raise InputError(f"line {number}: unparsed DIEAREA")
        design["die"] = [value / design["units"] for value in values]
    elif not (head in SIMPLE_STATEMENTS or words[:2] == ["END", "DESIGN"]):
        raise InputError(f"line {number}: unparsed statement {head}")
    return None


def read_def(path):
    design = {"die": None, "units": None, "rows": [], "components": {}, "nets": {}}
    section = None
    declared = {}
    ended = False
    for number, words in statements(path):
        try:
            section = read_statement(design, declared, section, number, words)
        except (ValueError, IndexError):
            raise InputError(f"line {number}: unparsed: {' '.join(words[:10])}")
        ended = ended or words[:2] == ["END", "DESIGN"]
    if section:
        raise InputError(f"file ends inside {section}")
    if not ended:
        raise InputError("no END DESIGN, so the file is cut short")
    for name, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if name not in declared:
            raise InputError(f"no {name} section")
        number, count = declared[name]
        if count != len(design[key]):
            raise InputError(f"line {number}: {name} declares {count} and holds {len(design[key])}")
    if design["die"] is None:
        raise InputError("no DIEAREA")
    return design


def index_key(name):
    return [int(value) for value in re.findall(r"\d+", name)]


def unit_of(name, sequential):
    if "." in name:
        return name.replace("\\", "").split(".")[0]
    return "top" if sequential else None


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


class Layout:
    def __init__(self, design, masters, sites):
        self.units = design["units"]
        self.die = design["die"]
        self.rows = []
        for site, x, y, count, step in design["rows"]:
            if site not in sites:
                raise InputError(f"no LEF for site {site}")
            width, height = sites[site]
            self.rows.append((x, y, x + count * (step or width), y + height))
        self.cells = {}
        missing = {master for master, _ in design["components"].values() if master not in masters}
        if missing:
            raise InputError(f"no LEF for {', '.join(sorted(missing)[:3])}")
        for name, (master, (x, y, orient, _)) in design["components"].items():
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x1, y1 = x / self.units, y / self.units
            lef = masters[master]
            sequential = lef["block"] or "CLK" in lef["inputs"]
            self.cells[name] = {"master": master, "orient": orient, "box": (x1, y1, x1 + width, y1 + height),
                                "centre": (x1 + width / 2, y1 + height / 2), "area": width * height,
                                "sequential": sequential, "block": lef["block"], "unit": unit_of(name, sequential),
                                "outputs": [], "inputs": []}

        # Connectivity by pin direction
        self.nets = {}
        for net, (pins, routed) in design["nets"].items():
            driver = None
            loads = []
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if instance not in self.cells:
                    raise InputError(f"net {net} names {instance}, which is not a component")
                lef = masters[self.cells[instance]["master"]]
                if pin in lef["outputs"]:
                    driver = (instance, pin)
                    self.cells[instance]["outputs"].append(net)
                elif pin in lef["inputs"]:
                    loads.append((instance, pin))
                    self.cells[instance]["inputs"].append((net, pin))
            self.nets[net] = {"driver": driver, "loads": loads, "routed": routed,
                              "ports": [pin for instance, pin in pins if instance == "PIN"]}

    def data_load(self, instance, pin):
        cell = self.cells[instance]
        if not cell["sequential"]:
            return True
        return pin not in CONTROL_PINS

    def label_logic(self):
        """Gives every combinational cell the set of units whose registers its outputs reach."""
        labels = {}
        for start, cell in self.cells.items():
            if cell["sequential"] or start in labels:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if name in labels and not done:
                    continue
                if done:
                    found = set()
                    for net in self.cells[name]["outputs"]:
                        if self.nets[net]["ports"]:
                            found.add("port")
                        for load, pin in self.nets[net]["loads"]:
                            if self.cells[load]["sequential"]:
                                if self.data_load(load, pin):
                                    found.add(self.cells[load]["unit"])
                            else:
                                found |= labels.get(load, set())
                    labels[name] = found
                    continue
                labels[name] = set()
                stack.append((name, True))
                for net in self.cells[name]["outputs"]:
                    for load, _ in self.nets[net]["loads"]:
                        if not self.cells[load]["sequential"] and load not in labels:
                            stack.append((load, False))
        for name, found in labels.items():
            found.discard(None)
            self.cells[name]["unit"] = next(iter(found)) if len(found) == 1 else None
        self.logic = {name for name, cell in self.cells.items()
                      if not cell["block"] and (cell["outputs"] or cell["inputs"])}

    def reach(self, source):
        """Registers and macros that take data from one register, and the logic between them."""
        ends = set()
        through = set()
        queue = deque(self.cells[source]["outputs"])
        while queue:
            net = queue.popleft()
            for load, pin in self.nets[net]["loads"]:
                if self.cells[load]["sequential"]:
                    if self.data_load(load, pin):
                        ends.add(load)
                elif load not in through:
                    through.add(load)
                    queue.extend(self.cells[load]["outputs"])
        return ends, through

    def net_length(self, net):
        if self.nets[net]["routed"] is not None:
            return self.nets[net]["routed"]
        points = [self.cells[name]["centre"] for name, pin in self.nets[net]["loads"] if self.data_load(name, pin)]
        if self.nets[net]["driver"]:
            points.append(self.cells[self.nets[net]["driver"][0]]["centre"])
        if len(points) < 2:
            return 0.0
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)


def spread(layout, names):
    xs = [layout.cells[name]["centre"][0] for name in names]
    ys = [layout.cells[name]["centre"][1] for name in names]
    box = (quantile(xs, LOW_QUANTILE), quantile(ys, LOW_QUANTILE), quantile(xs, HIGH_QUANTILE), quantile(ys, HIGH_QUANTILE))
    return {"count": len(names), "area": sum(layout.cells[name]["area"] for name in names),
            "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)), "box": box}


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def path_figures(layout, reached, sources, sinks):
    """Register pairs from sources to sinks, their distance, and the nets that carry them."""
    distances = []
    nets = set()
    for source in sources:
        ends, through = reached[source]
        targets = ends & sinks
        if not targets:
            continue
        here = layout.cells[source]["centre"]
        for target in targets:
            there = layout.cells[target]["centre"]
            distances.append(abs(here[0] - there[0]) + abs(here[1] - there[1]))

        # Keep only the logic that leads on to a sink.
        useful = set()
        frontier = list(targets)
        while frontier:
            name = frontier.pop()
            for net, pin in layout.cells[name]["inputs"]:
                if not layout.data_load(name, pin):
                    continue
                driver = layout.nets[net]["driver"]
                if driver and driver[0] in through and driver[0] not in useful:
                    useful.add(driver[0])
                    frontier.append(driver[0])
                if driver and (driver[0] in useful or driver[0] == source):
                    nets.add(net)
    if not distances:
        return None
    return {"pairs": len(distances), "mean": sum(distances) / len(distances), "max": max(distances),
            "nets": len(nets), "length": sum(layout.net_length(net) for net in nets)}


def write_png(path, width, height, rows, palette, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, layout, groups, crossbar, collector, macros, comment, width=640):
    palette = [(255, 255, 255), (215, 215, 215), (150, 150, 150), (60, 60, 60), (0, 0, 0), (200, 0, 160),
               (230, 60, 50), (40, 110, 220), (40, 170, 70), (240, 160, 20), (150, 70, 200), (0, 170, 190)]
    group_colours = [6, 7, 8, 9, 10, 11]
    die = layout.die
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = [[0] * width for _ in range(height)]

    def pixel(x, y):
        return (min(width - 1, max(0, int((x - die[0]) * scale))), min(height - 1, max(0, int((die[3] - y) * scale))))

    votes = defaultdict(lambda: defaultdict(float))
    colour_of = {}
    for index, names in enumerate(groups.values()):
        for name in names:
            colour_of[name] = group_colours[index % len(group_colours)]
    for name in crossbar:
        colour_of[name] = 4
    for name in collector:
        colour_of[name] = 5
    for name in layout.logic:
        cell = layout.cells[name]
        votes[pixel(*cell["centre"])][colour_of.get(name, 1)] += cell["area"]
    for (x, y), tally in votes.items():
        image[y][x] = max(tally, key=tally.get)
    for box in macros:
        (x1, y2), (x2, y1) = pixel(box[0], box[1]), pixel(box[2], box[3])
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                image[y][x] = 3 if y in (y1, y2) or x in (x1, x2) else 2
    for x in range(width):
        image[0][x] = image[height - 1][x] = 4
    for y in range(height):
        image[y][0] = image[y][width - 1] = 4
    write_png(path, width, height, image, palette, comment)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    parser.add_argument("--picture", help="PNG to draw the die, the macros and every group's cells in")
    arguments = parser.parse_args()

    try:
        layout = Layout(read_def(arguments.layout), *read_lef(arguments.lef))
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {arguments.layout}: {error}")
        return 1
    layout.label_logic()

    # Units and macros
    groups = defaultdict(set)
    for name in layout.logic:
        unit = layout.cells[name]["unit"]
        if unit and re.fullmatch(GROUP_UNIT, unit):
            groups[unit].add(name)
    groups = dict(sorted(groups.items(), key=lambda item: int(re.fullmatch(GROUP_UNIT, item[0]).group(1))))
    units = {unit: {n for n in layout.logic if layout.cells[n]["unit"] == unit}
             for unit in (CROSSBAR_UNIT, COLLECTOR_UNIT, RING_UNIT, STORE_UNIT)}
    ring = sorted((n for n, c in layout.cells.items() if c["master"] == RING_MASTER), key=index_key)
    store = sorted((n for n, c in layout.cells.items() if c["master"] == STORE_MASTER), key=index_key)
    problems = [f"no cells of {unit}" for unit, names in units.items() if not names]
    if not groups:
        problems.append(f"no lane-group cells (units named {GROUP_UNIT})")
    if not ring or not store:
        problems.append(f"{len(ring)} ring and {len(store)} store macros")
    if problems:
        for problem in problems:
            print(f"FAIL  {arguments.layout}: {problem}")
        return 1

    die = layout.die
    routed = any(net["routed"] is not None for net in layout.nets.values())
    print(f"{arguments.layout}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(layout.logic):,} logic cells, "
          f"net lengths {'as routed' if routed else 'as half-perimeter of cell centres'}")
    print()
    print(f"{'role':6} {'instance':44} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8}  orient")
    for role, names in (("ring", ring), ("store", store)):
        for name in names:
            box = layout.cells[name]["box"]
            print(f"{role:6} {name.replace(chr(92), ''):44} {box[0]:8.1f} {box[1]:8.1f} {box[2]:8.1f} {box[3]:8.1f}"
                  f"  {layout.cells[name]['orient']}")

    # Lane array
    # The strip between the ring column's east edge and the store blocks' west edge, over the whole core height
    west = max(layout.cells[n]["box"][2] for n in ring)
    east = min(layout.cells[n]["box"][0] for n in store)

    def in_strip(name):
        return west <= layout.cells[name]["centre"][0] <= east

    row_area = sum(max(0.0, min(x2, east) - max(x1, west)) * (y2 - y1) for x1, y1, x2, y2 in layout.rows)
    strip_area = sum(layout.cells[n]["area"] for n in layout.logic if in_strip(n))
    group_area = sum(layout.cells[n]["area"] for names in groups.values() for n in names)
    group_strip = sum(layout.cells[n]["area"] for names in groups.values() for n in names if in_strip(n))
    print()
    print(f"lane array, x {west:.1f} to {east:.1f} um: {row_area / 1e6:.3f} mm2 of rows hold {strip_area / 1e6:.3f} mm2 of cells "
          f"({100 * strip_area / row_area if row_area else 0:.1f}%), of which {group_strip / 1e6:.3f} mm2 are lane groups; "
          f"the groups come to {group_area / 1e6:.3f} mm2")

    # Registers between units
    sequential = [n for n, c in layout.cells.items() if c["sequential"] and not c["block"]]
    registers = {unit: {n for n in sequential if layout.cells[n]["unit"] == unit} for unit in
                 list(groups) + [CROSSBAR_UNIT, COLLECTOR_UNIT, RING_UNIT, STORE_UNIT]}
    reached = {name: layout.reach(name) for unit in registers for name in registers[unit]}
    delivery = {group: {n for n in registers[CROSSBAR_UNIT] if reached[n][0] & registers[group]} for group in groups}
    picks = {group: {n for n in registers[CROSSBAR_UNIT] if reached[n][0] & delivery[group]} for group in groups}

    # Placement of each unit
    def bin_of(name):
        x, y = layout.cells[name]["centre"]
        return int(x // BIN_UM), int(y // BIN_UM)

    all_area = defaultdict(float)
    owner_area = defaultdict(lambda: defaultdict(float))
    for name in layout.logic:
        all_area[bin_of(name)] += layout.cells[name]["area"]
        owner_area[bin_of(name)][layout.cells[name]["unit"]] += layout.cells[name]["area"]
    rows = list(groups.items())
    rows += [(f"{CROSSBAR_UNIT} to {group}", delivery[group]) for group in groups]
    rows += [(f"{CROSSBAR_UNIT} pick stage", set.union(*picks.values()) - set.union(*delivery.values())),
             (CROSSBAR_UNIT, units[CROSSBAR_UNIT]), (COLLECTOR_UNIT, units[COLLECTOR_UNIT])]
    print()
    print(f"{'unit':26} {'registers':>9} {'cells':>7} {'mm2':>6} {'centroid x, y':>14} {'box x':>11} {'box y':>11}"
          f" {'half perim.':>11} {'own share':>9} {'own bins':>8} {'in strip':>8}")
    spreads = {}
    for label, names in rows:
        if not names:
            print(f"{label:26} no cells")
            continue
        figures = spread(layout, names)
        spreads[label] = figures
        box = figures["box"]
        centroid = figures["centroid"]
        registers_here = sum(1 for n in names if layout.cells[n]["sequential"])
        in_box = sum(layout.cells[n]["area"] for n in names if inside(layout.cells[n]["centre"], box))
        box_total = sum(layout.cells[n]["area"] for n in layout.logic if inside(layout.cells[n]["centre"], box))
        line = (f"{label:26} {registers_here:9,} {figures['count']:7,} {figures['area'] / 1e6:6.3f}"
                f" {centroid[0]:6.0f}, {centroid[1]:6.0f} {box[0]:5.0f}-{box[2]:5.0f} {box[1]:5.0f}-{box[3]:5.0f}"
                f" {box[2] - box[0] + box[3] - box[1]:11.0f} {100 * in_box / box_total:8.1f}%")
        if label in groups:
            own = sum(1 for n in names if owner_area[bin_of(n)][label] > 0.5 * all_area[bin_of(n)])
            strip = sum(layout.cells[n]["area"] for n in names if in_strip(n))
            line += f" {100 * own / len(names):7.1f}% {100 * strip / figures['area']:7.1f}%"
        print(line)
    print()
    print("Cells are the unit's named registers and the logic whose every output reaches that unit's registers alone.")
    print(f"Boxes hold the {100 * LOW_QUANTILE:.0f}% to {100 * HIGH_QUANTILE:.0f}% range of the cells in x and in y, "
          "and own share is the unit's part of all cell area in its box.")
    print(f"Own bins counts the unit's cells in {BIN_UM:.0f} um bins where it has over half the cell area, "
          "in strip its cell area in the lane array.")

    # Overlap of the groups' boxes
    print()
    names = list(groups)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = spreads[first]["box"], spreads[second]["box"]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            common = overlap_x * overlap_y if overlap_x > 0 and overlap_y > 0 else 0.0
            smaller = min((a[2] - a[0]) * (a[3] - a[1]), (b[2] - b[0]) * (b[3] - b[1]))
            print(f"boxes of {first} and {second} overlap by {100 * common / smaller:.1f}% of the smaller")

    # Data paths
    paths = [(f"{RING_UNIT} to {CROSSBAR_UNIT}", registers[RING_UNIT], registers[CROSSBAR_UNIT])]
    for group in groups:
        paths.append((f"{CROSSBAR_UNIT} pick to delivery, {group}", picks[group] - delivery[group], delivery[group]))
        paths.append((f"{CROSSBAR_UNIT} delivery to {group}", delivery[group], registers[group]))
        paths.append((f"{group} to {COLLECTOR_UNIT}", registers[group], registers[COLLECTOR_UNIT]))
    paths.append((f"{COLLECTOR_UNIT} to {STORE_UNIT}", registers[COLLECTOR_UNIT], registers[STORE_UNIT]))
    print()
    print(f"{'path':44} {'pairs':>6} {'mean um':>8} {'max um':>8} {'nets':>6} {'net mm':>8}")
    missing = []
    for label, sources, sinks in paths:
        figures = path_figures(layout, reached, sources, sinks)
        if figures is None:
            print(f"{label:44} no register pairs")
            missing.append(label)
            continue
        print(f"{label:44} {figures['pairs']:6,} {figures['mean']:8.0f} {figures['max']:8.0f} {figures['nets']:6,}"
              f" {figures['length'] / 1000:8.2f}")
    print("Pairs are register to register through logic, distances between cell centres.")

    if arguments.picture:
        boxes = [layout.cells[n]["box"] for n in ring + store]
        draw(arguments.picture, layout, groups, units[CROSSBAR_UNIT], units[COLLECTOR_UNIT], boxes,
             f"Drawn by scripts/lane_placement.py from {arguments.layout}")
        print(f"\npicture {arguments.picture}")

    if missing:
        print(f"FAIL  {len(missing)} data paths without register pairs")
        return 1
    print(f"\n{len(groups)} lane groups, {sum(len(n) for n in groups.values()):,} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
