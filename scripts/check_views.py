#!/usr/bin/env python3
"""Holds the hand-off views to each other and to the final layout."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# A model figure may differ from the timer's by 3%, or by 10 ps where the figure is small. The timer's setup
# figures are taken with the other inputs as the model writer holds them, at the end of their transition axis.
# The same figures with quiet inputs ("alone") must not lie above the model by more than that.
TOLERANCE = 0.03
FLOOR_NS = 0.010
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLIES = {"VDD": "power", "VSS": "ground"}
TAPS = {"north": 3, "south": 2}
SHOWN = 8
EDGES = {"setup_rising": "rise", "setup_falling": "fall", "rising_edge": "rise", "falling_edge": "fall"}


class Checks:
    def __init__(self):
        self.failed = []
        self.count = 0

    def verdict(self, name, problems, summary):
        self.count += 1
        if problems:
            self.failed.append(name)
            print(f"FAIL  {name}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, {summary}")
            for line in problems[:SHOWN]:
                print(f"        {line}")
            if len(problems) > SHOWN:
                print(f"        and {len(problems) - SHOWN} more")
        else:
            print(f"PASS  {name}: {summary}")


def microns(value):
    return round(float(value), 3)


# Final layout
def transform(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise ValueError(f"orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(x + origin[0] for x, _ in corners)
    ys = sorted(y + origin[1] for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statements.append(line)
    if units is None or die is None or not inside:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    for statement in " ".join(statements).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"{path}: unread pin statement '{statement.strip()[:80]}'")
        name = tokens[1]
        pin = {"direction": None, "use": "signal", "shapes": set()}
        ports = []
        current = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "+" or word in ("NET", "SPECIAL"):
                index += 2 if word == "NET" else 1
                continue
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1].lower()
                index += 2
            elif word == "USE":
                pin["use"] = tokens[index + 1].lower()
                index += 2
            elif word == "PORT":
                current = {"rects": [], "origin": None}
                ports.append(current)
                index += 1
            elif word == "LAYER":
                if current is None:
                    current = {"rects": [], "origin": None}
                    ports.append(current)
                numbers = tokens[index + 2:index + 12]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    raise ValueError(f"{path}: pin {name}: unread LAYER statement")
                rect = tuple(int(numbers[position]) for position in (1, 2, 5, 6))
                current["rects"].append((tokens[index + 1], rect))
                index += 10
            elif word in ("FIXED", "PLACED", "COVER"):
                current["origin"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
            else:
                raise ValueError(f"{path}: pin {name}: unread word {word}")
        for port in ports:
            if port["origin"] is None:
                raise ValueError(f"{path}: pin {name} has a port with no place")
            x, y, orientation = port["origin"]
            for layer, rect in port["rects"]:
                x1, y1, x2, y2 = transform(rect, (x, y), orientation)
                pin["shapes"].add((layer, microns((x1 - die[0]) / units), microns((y1 - die[1]) / units),
                                   microns((x2 - die[0]) / units), microns((y2 - die[1]) / units)))
        pins[name] = pin
    size = (microns((die[2] - die[0]) / units), microns((die[3] - die[1]) / units))
    return size, pins


# Abstract
def read_lef(path, design):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif key == "SIZE":
                size = (microns(words[1]), microns(words[3]))
            elif key == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise ValueError(f"{path}: ORIGIN {words[1]} {words[2]} is not read")
            elif key == "PIN":
                pin = {"direction": None, "use": "signal", "shapes": set()}
                pins[words[1]] = pin
            elif key == "OBS":
                in_obstructions = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif key == "USE" and pin is not None:
                pin["use"] = words[1].lower()
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK" or len(values) != 4:
                    raise ValueError(f"{path}: unread RECT '{line.strip()}'")
                rect = tuple(microns(value) for value in values)
                if in_obstructions:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].add((layer,) + rect)
            elif key in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: unread {key} '{line.strip()}'")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif key == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
    if size is None:
        raise ValueError(f"{path}: no MACRO {design} with a SIZE")
    return size, pins, obstructions


# Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_group(tokens, position):
    """Reads the statements of one group body; returns them and the position after its closing brace."""
    statements = []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return statements, position + 1
        if name == ";":
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            statements.append(("attribute", name, value))
            position = end
        elif following == "(":
            end = position + 2
            arguments = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                body, position = parse_group(tokens, end + 2)
                statements.append(("group", name, arguments, body))
            else:
                statements.append(("complex", name, arguments))
                position = end + 1
        else:
            raise ValueError(f"unread Liberty statement at '{' '.join(tokens[position:position + 6])}'")
    raise ValueError("a Liberty group is not closed")


def attributes(body):
    return {statement[1]: statement[2] for statement in body if statement[0] == "attribute"}


def groups(body, kind):
    return [statement for statement in body if statement[0] == "group" and statement[1] == kind]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def read_table(group, templates):
    _, _, arguments, body = group
    template = templates.get(arguments[0], {}) if arguments else {}
    table = {"variables": template.get("variables", []), "indices": dict(template.get("indices", {}))}
    for statement in body:
        if statement[0] == "complex" and statement[1].startswith("index_"):
            table["indices"][int(statement[1][6:])] = numbers(statement[2][0])
        elif statement[0] == "complex" and statement[1] == "values":
            table["values"] = [numbers(row) for row in statement[2]]
    if "values" not in table:
        raise ValueError(f"table {group[1]} has no values")
    return table


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    x1, x2 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x1) / (x2 - x1)


def table_value(table, point):
    """The table at a point given by variable name, linear within and beyond the index as the timer reads it."""
    values = table["values"]
    variables = table["variables"]
    if not variables:
        return values[0][0]
    first = table["indices"][1]
    if len(variables) == 1:
        return interpolate(first, values[0] if len(values) == 1 else [row[0] for row in values], point[variables[0]])
    second = table["indices"][2]
    rows = [interpolate(second, row, point[variables[1]]) for row in values]
    return interpolate(first, rows, point[variables[0]])


def read_liberty(path, design):
    tokens = liberty_tokens(Path(path).read_text())
    if tokens[0] != "library":
        raise ValueError(f"{path}: no library group")
    name = tokens[2].strip('"')
    body, _ = parse_group(tokens, tokens.index("{") + 1)
    templates = {}
    for template in groups(body, "lu_table_template"):
        variables = [value for key, value in sorted(attributes(template[3]).items()) if key.startswith("variable_")]
        indices = {int(statement[1][6:]): numbers(statement[2][0]) for statement in template[3]
                   if statement[0] == "complex" and statement[1].startswith("index_")}
        templates[template[2][0]] = {"variables": variables, "indices": indices}
    cells = [cell for cell in groups(body, "cell") if cell[2][0] == design]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {design}")
    cell_body = cells[0][3]

    pins = {}
    for pg_pin in groups(cell_body, "pg_pin"):
        pins[pg_pin[2][0]] = {"direction": attributes(pg_pin[3]).get("pg_type", "").replace("primary_", ""),
                              "timing": [], "capacitance": 0.0, "clock": False}
    members = list(groups(cell_body, "pin"))
    for bus in groups(cell_body, "bus"):
        bus_direction = attributes(bus[3]).get("direction")
        for pin in groups(bus[3], "pin"):
            members.append(("group", "pin", pin[2], [("attribute", "direction", bus_direction)] + pin[3]))
    for pin in members:
        values = attributes(pin[3])
        timing = []
        for arc in groups(pin[3], "timing"):
            arc_values = attributes(arc[3])
            tables = {table[1]: read_table(table, templates) for table in arc[3] if table[0] == "group"}
            timing.append({"related": arc_values.get("related_pin"), "type": arc_values.get("timing_type", "combinational"),
                           "early": "sdf_cond" in arc_values, "tables": tables})
        pins[pin[2][0]] = {"direction": values.get("direction"), "timing": timing,
                           "capacitance": float(values.get("capacitance", 0)), "clock": values.get("clock") == "true"}
    return name, pins


# Netlist
def read_verilog_ports(path):
    ports = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*);", line)
            if not match:
                continue
            direction = match.group(1)
            for name in match.group(5).split(","):
                name = name.strip().lstrip("\\")
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
    return ports


# Constraints
INPUT_COMMANDS = {"create_clock", "set_input_delay", "set_driving_cell", "set_input_transition", "set_case_analysis"}
OUTPUT_COMMANDS = {"set_output_delay", "set_load"}
PATH_COMMANDS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}


def read_sdc_ports(path):
    """Each port the constraints name, with the side that the naming commands imply."""
    text = Path(path).read_text().replace("\\\n", " ")
    sides = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or "get_ports" not in line:
            continue
        command = line.split()[0]
        side = "input" if command in INPUT_COMMANDS else "output" if command in OUTPUT_COMMANDS else None
        option = None
        for match in re.finditer(r"(-from|-to|-through|-rise_from|-fall_from|-rise_to|-fall_to)\b|get_ports\s+(\{[^}]*\}|\S+?\])",
                                 line):
            if match.group(1):
                option = match.group(1)
                continue
            names = match.group(2).rstrip("]").strip("{}").split()
            if command in PATH_COMMANDS:
                side = "input" if option and option.endswith("from") else "output" if option and option.endswith("to") else None
            for name in names:
                sides.setdefault(name, set()).add(side)
    return sides


# Port timing of the timer
def read_port_report(path):
    figures = []
    other = {}
    clocks = {}
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise ValueError(f"{path}:{number}: a line after 'end'")
            kind = words[0]
            if kind == "end":
                ended = True
            elif kind in ("setup", "alone", "clock_to_output", "through", "unclocked") and len(words) == 7:
                figures.append({"kind": kind, "port": words[1], "clock": words[2], "clock_edge": words[3],
                                "data_edge": words[4], "ns": float(words[5]), "pin": words[6]})
            elif kind == "none" and len(words) == 2:
                other[words[1]] = kind
            elif kind == "clock" and len(words) == 3:
                other[words[1]] = kind
                clocks[words[2]] = words[1]
            else:
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
    if not ended:
        raise ValueError(f"{path}: the report has no 'end' line, so it was cut short")
    return figures, other, clocks


# Checks
def compare_ports(reference, view):
    problems = []
    for port in sorted(reference):
        if port not in view:
            problems.append(f"{port} is missing")
        elif view[port] != reference[port]:
            problems.append(f"{port} is {view[port]}, the layout has {reference[port]}")
    for port in sorted(set(view) - set(reference)):
        problems.append(f"{port} is not a port of the layout")
    return problems


def taps(shapes, size):
    edges = {}
    for layer, x1, y1, x2, y2 in shapes:
        edge = "north" if y2 == size[1] else "south" if y1 == 0 else "inside"
        edges.setdefault(edge, []).append(layer)
    return edges


def check_timing(liberty, figures, other, signal_ports, clock_ports):
    problems = []
    worst = (0.0, "")
    compared = 0
    notes = []
    arcs = {}
    for port, pin in liberty.items():
        for arc in pin["timing"]:
            if arc["type"] in ("setup_rising", "setup_falling"):
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in arc["tables"]:
                        key = ("setup", port, arc["related"], EDGES[arc["type"]], edge)
                        if key in arcs:
                            problems.append(f"{port}: two {arc['type']} arcs from {arc['related']}")
                        arcs[key] = ("check", arc["tables"][table], pin)
            elif arc["type"] in ("rising_edge", "falling_edge") and not arc["early"]:
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in arc["tables"]:
                        key = ("clock_to_output", port, arc["related"], EDGES[arc["type"]], edge)
                        if key in arcs:
                            problems.append(f"{port}: two late {arc['type']} arcs from {arc['related']}")
                        arcs[key] = ("delay", arc["tables"][table], pin)
            elif arc["type"] == "combinational":
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in arc["tables"] and not arc["early"]:
                        arcs[("through", arc["related"], port, "-", edge)] = ("delay", arc["tables"][table], pin)

    seen = set()
    alone = [figure for figure in figures if figure["kind"] == "alone"]
    figures = [figure for figure in figures if figure["kind"] != "alone"]
    pessimism = (0.0, "")
    for figure in alone:
        clock_port = clock_ports.get(figure["clock"], figure["clock"])
        key = ("setup", figure["port"], clock_port, figure["clock_edge"], figure["data_edge"])
        if key not in arcs:
            problems.append(f"{' '.join(key)}: the timer has {figure['ns']:.3f} ns with quiet inputs, "
                            f"the model has no arc")
            continue
        model = table_value(arcs[key][1], {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
        difference = model - figure["ns"]
        if difference > pessimism[0]:
            pessimism = (difference, " ".join(key))
        if difference < -max(TOLERANCE * abs(figure["ns"]), FLOOR_NS):
            problems.append(f"{' '.join(key)}: model {model:.3f} ns, under the timer's {figure['ns']:.3f} ns "
                            f"with quiet inputs")
    for figure in figures:
        if figure["kind"] == "unclocked":
            notes.append(f"{figure['port']} {figure['data_edge']} ends at {figure['pin']}, a path delay end with no "
                         f"capture clock, for which the model has no arc")
            seen.add(figure["port"])
            continue
        clock_port = clock_ports.get(figure["clock"], figure["clock"])
        key = (figure["kind"], figure["port"], clock_port, figure["clock_edge"], figure["data_edge"])
        seen.add(figure["port"])
        if key not in arcs:
            problems.append(f"{' '.join(key)}: the timer has {figure['ns']:.3f} ns, the model has no arc")
            continue
        role, table, pin = arcs.pop(key)
        if role == "check":
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        else:
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": pin["capacitance"]}
        model = table_value(table, point)
        difference = model - figure["ns"]
        compared += 1
        if abs(difference) > worst[0]:
            worst = (abs(difference), f"{' '.join(key)}")
        if abs(difference) > max(TOLERANCE * abs(figure["ns"]), FLOOR_NS):
            problems.append(f"{' '.join(key)}: model {model:.3f} ns, timer {figure['ns']:.3f} ns")
    for key in sorted(arcs):
        problems.append(f"{' '.join(key)}: the model has an arc that the timer does not find")
    for port in sorted(signal_ports):
        if port not in seen and port not in other:
            problems.append(f"{port} is not in the port timing report")
    summary = (f"{compared} setup and clock-to-output figures compared, the largest difference "
               f"{worst[0] * 1000:.1f} ps ({worst[1]}) against {TOLERANCE:.0%} or {FLOOR_NS * 1000:.0f} ps; "
               f"{len(alone)} setup figures with quiet inputs, the model at most {pessimism[0] * 1000:.1f} ps "
               f"above ({pessimism[1] or 'none'}); "
               f"{sum(1 for kind in other.values() if kind == 'none')} ports untimed in the functional mode")
    return problems, summary, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the final layout")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    design = args.design
    views = args.views
    checks = Checks()

    size, layout = read_def(args.def_file)
    signals = {name: pin["direction"] for name, pin in layout.items() if pin["use"] not in SUPPLIES.values()}
    supplies = {name: pin["use"] for name, pin in layout.items() if pin["use"] in SUPPLIES.values()}
    print(f"views of {design} in {views}")
    print(f"layout {args.def_file}: {size[0]} x {size[1]} um, {len(signals)} signal ports, supplies {sorted(supplies)}")
    if supplies != SUPPLIES:
        checks.verdict("layout supplies", [f"supply pins {supplies}, expected {SUPPLIES}"], "")

    # Abstract
    lef_size, lef_pins, obstructions = read_lef(views / f"{design}.lef", design)
    lef_signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in SUPPLIES.values()}
    lef_supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in SUPPLIES.values()}
    problems = compare_ports(signals, lef_signals) + compare_ports(supplies, lef_supplies)
    if lef_size != size:
        problems.append(f"SIZE {lef_size[0]} BY {lef_size[1]}, the die is {size[0]} x {size[1]}")
    for name in sorted(set(layout) & set(lef_pins)):
        if layout[name]["shapes"] != lef_pins[name]["shapes"]:
            problems.append(f"{name}: LEF {sorted(lef_pins[name]['shapes'])}, DEF {sorted(layout[name]['shapes'])}")
    checks.verdict("LEF pins", problems, f"{len(lef_signals)} signal pins and {len(lef_supplies)} supply pins, "
                   f"names, directions and shapes as in the DEF")

    problems = []
    for net in SUPPLIES:
        edges = taps(lef_pins.get(net, {"shapes": set()})["shapes"], size)
        for edge, count in TAPS.items():
            if len(edges.get(edge, [])) != count or set(edges.get(edge, [])) != {"TopMetal2"}:
                problems.append(f"{net}: {edge} edge has {edges.get(edge, [])}, expected {count} on TopMetal2")
        if "inside" in edges:
            problems.append(f"{net}: {len(edges['inside'])} shapes away from the north and south edges")
    checks.verdict("LEF supply taps", problems, "VDD and VSS each three TopMetal2 taps north and two south")

    problems = []
    whole = (0.0, 0.0) + size
    for layer in BLOCKED_LAYERS:
        if whole not in obstructions.get(layer, []):
            problems.append(f"{layer} is not blocked over the whole block: {obstructions.get(layer, [])[:3]}")
    for layer in sorted(set(obstructions) - set(BLOCKED_LAYERS)):
        problems.append(f"obstruction on {layer}, which is no routing layer of the kit")
    checks.verdict("LEF obstructions", problems, f"{', '.join(BLOCKED_LAYERS)} blocked over the whole block")

    # Timing models
    for corner in args.corners:
        library, liberty = read_liberty(views / f"{design}_{corner}.lib", design)
        lib_signals = {name: pin["direction"] for name, pin in liberty.items() if name not in SUPPLIES}
        lib_supplies = {name: pin["direction"] for name, pin in liberty.items() if name in SUPPLIES}
        problems = compare_ports(signals, lib_signals) + compare_ports(supplies, lib_supplies)
        if library != f"{design}_{corner}":
            problems.append(f"the library is {library}, not {design}_{corner}")

        figures, other, clock_ports = read_port_report(views / f"ports_{corner}.rpt")
        clocks = set(clock_ports.values())
        for name in sorted(clocks):
            if not liberty.get(name, {}).get("clock"):
                problems.append(f"{name} is a clock in the constraints but not in the model")
        checks.verdict(f"Liberty {corner} pins", problems,
                       f"{len(lib_signals)} pins and pg_pins {sorted(lib_supplies)}, clocks {sorted(clocks)}")

        problems, summary, notes = check_timing(liberty, figures, other, signals, clock_ports)
        checks.verdict(f"Liberty {corner} timing", problems, summary)
        for note in notes:
            print(f"note  {corner}: {note}")

    # Netlists
    problems = compare_ports(signals, read_verilog_ports(views / f"{design}.v"))
    checks.verdict(f"netlist {design}.v", problems, f"{len(signals)} ports, no supply ports")
    pg_ports = read_verilog_ports(views / f"{design}_pg.v")
    problems = compare_ports({**signals, **{name: "inout" for name in supplies}}, pg_ports)
    checks.verdict(f"netlist {design}_pg.v", problems, f"{len(signals)} ports and supplies {sorted(supplies)}")

    # Constraints
    for mode in args.modes:
        sides = read_sdc_ports(views / f"{design}_{mode}.sdc")
        problems = []
        for port, direction in sorted(signals.items()):
            named = sides.get(port, set()) - {None}
            if not named:
                problems.append(f"{port} is not constrained as an input or an output")
            elif named != {direction}:
                problems.append(f"{port} is a {direction} constrained as {' and '.join(sorted(named))}")
        for port in sorted(set(sides) - set(signals)):
            problems.append(f"{port} is not a port of the layout")
        checks.verdict(f"SDC {mode}", problems, f"{len(signals)} ports, each named on its own side")

    if checks.failed:
        print(f"check-views: FAIL, {len(checks.failed)} of {checks.count} checks: {', '.join(checks.failed)}")
        return 1
    print(f"check-views: PASS, {checks.count} checks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check-views: FAIL, the check could not run: {error}")
        sys.exit(1)
