#!/usr/bin/env python3
"""Supply current in time of the routed netlist from SDF-timed simulation, pin event by pin event."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy as np

import ir_simulated
import pin_activity

MACROS = ("RM_IHPSG13_",)
CLOCK_PINS = ir_simulated.CLOCK_PINS


# Liberty
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)

# Attributes and groups that the power model reads or may pass over
INTERNAL_ATTRIBUTES = {"related_pin", "when", "related_pg_pin"}
INTERNAL_GROUPS = {"rise_power", "fall_power"}
TABLE_ATTRIBUTES = {"index_1", "index_2", "values"}


class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups", "line")

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []
        self.line = line

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The library group of a Liberty file, or an error naming the line that could not be read."""
    with open(path) as handle:
        text = handle.read()
    # A simple attribute ends at its semicolon or at the end of its line, so tokens keep the line that they
    # start on and their logical line, which a backslash continues.
    tokens = []
    line = 1
    logical = 1
    for found in TOKEN.finditer(text):
        word = found.group(0)
        if word[0] in " \t\n\r\\" or word.startswith(("/*", "//")):
            breaks = word.count("\n")
            line += breaks
            if not word.startswith("\\"):
                logical += breaks
            continue
        tokens.append((word, line, logical))
    position = 0
    covered = sum(len(found.group(0)) for found in TOKEN.finditer(text))
    if covered != len(text):
        raise SystemExit(f"error: {path} holds characters that are no Liberty token")

    def take():
        nonlocal position
        if position >= len(tokens):
            raise SystemExit(f"error: {path} ends inside a group")
        word = tokens[position]
        position += 1
        return word[:2]

    def logical_line(offset=0):
        return tokens[position + offset][2] if position + offset < len(tokens) else None

    def arguments():
        # A bus range such as A_ADDR[7:0] arrives as three tokens.
        values = [""]
        while True:
            word, where = take()
            if word == ")":
                return [value for value in values if value]
            if word == ",":
                values.append("")
            else:
                values[-1] += word.strip('"')

    def body(group):
        while True:
            word, where = take()
            if word == "}":
                return
            if word == ";":
                continue
            following, _ = take()
            if following == ":":
                value = []
                start = logical_line(-1)
                while True:
                    if logical_line() != start:
                        break
                    item, _ = take()
                    if item == ";":
                        break
                    value.append(item)
                if not value:
                    raise SystemExit(f"error: {path}:{where}: attribute {word} without a value")
                group.attributes[word] = " ".join(value).strip('"')
            elif following == "(":
                values = arguments()
                next_word, next_line = take()
                if next_word == "{":
                    child = Group(word, values, where)
                    body(child)
                    group.groups.append(child)
                elif next_word == ";":
                    group.attributes.setdefault(word, []) if word not in group.attributes else None
                    group.attributes[word] = values
                else:
                    raise SystemExit(f"error: {path}:{next_line}: cannot read {word} ({', '.join(values)}) {next_word}")
            else:
                raise SystemExit(f"error: {path}:{where}: cannot read '{word} {following}'")

    word, where = take()
    if word != "library":
        raise SystemExit(f"error: {path}:{where}: no library group")
    if take()[0] != "(":
        raise SystemExit(f"error: {path}:{where}: no library name")
    library = Group("library", arguments(), where)
    if take()[0] != "{":
        raise SystemExit(f"error: {path}:{where}: no library body")
    body(library)
    return library


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


# Boolean expressions of when and function attributes
def expression(text, pins, where):
    """A Python function of a dictionary of pin values (numpy arrays of 0 and 1) for a Liberty expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'&*|+^()]|[01]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word = peek()
        if word is None:
            raise SystemExit(f"error: {where}: expression '{text}' ends early")
        if word == "!":
            take()
            return ("not", primary())
        if word == "(":
            take()
            node = alternative()
            if take() != ")":
                raise SystemExit(f"error: {where}: unbalanced expression '{text}'")
        elif word in ("0", "1"):
            take()
            node = ("constant", int(word))
        elif re.match(r"[A-Za-z_]", word):
            take()
            if word not in pins:
                raise SystemExit(f"error: {where}: expression '{text}' names {word}, which is no pin of the cell")
            node = ("pin", word)
        else:
            raise SystemExit(f"error: {where}: cannot read '{word}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            word = peek()
            if word in ("&", "*"):
                take()
                node = ("and", node, primary())
            elif word is not None and (word in ("!", "(") or re.match(r"[A-Za-z_01]", word)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def alternative():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternative()
    if position != len(tokens):
        raise SystemExit(f"error: {where}: cannot read the end of '{text}'")

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return 1 - evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def kleene(node, values):
        """Three-valued evaluation: 0, 1, or 2 where the unknown pins decide the result."""
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            value = kleene(node[1], values)
            return np.where(value == 2, 2, 1 - value)
        left = kleene(node[1], values)
        right = kleene(node[2], values)
        if kind == "and":
            return np.where((left == 0) | (right == 0), 0, np.where((left == 1) & (right == 1), 1, 2))
        if kind == "or":
            return np.where((left == 1) | (right == 1), 1, np.where((left == 0) & (right == 0), 0, 2))
        return np.where((left == 2) | (right == 2), 2, left ^ right)

    def probability(node, duties):
        """Chance that the expression holds with every pin independent at its duty, as the timer takes it."""
        kind = node[0]
        if kind == "pin":
            return duties[node[1]]
        if kind == "constant":
            return float(node[1])
        if kind == "not":
            return 1.0 - probability(node[1], duties)
        left = probability(node[1], duties)
        right = probability(node[2], duties)
        if kind == "and":
            return left * right
        if kind == "or":
            return left + right - left * right
        return left + right - 2 * left * right

    names = set()

    def collect(node):
        if node[0] == "pin":
            names.add(node[1])
        for child in node[1:]:
            if isinstance(child, tuple):
                collect(child)

    collect(tree)
    function = lambda values: evaluate(tree, values)
    function.pins = names
    function.text = text
    function.kleene = lambda values: kleene(tree, values)
    function.probability = lambda duties: probability(tree, duties)
    return function


class Table:
    """A power table on input slew (ns) and output load (pF), with the timer's linear interpolation and
    extrapolation."""

    def __init__(self, group, templates, where):
        for name in group.attributes:
            if name not in TABLE_ATTRIBUTES:
                raise SystemExit(f"error: {where}: table attribute {name} is not read")
        if group.groups:
            raise SystemExit(f"error: {where}: table holds a group {group.groups[0].kind}")
        values = numbers(group.attributes["values"])
        template = group.arguments[0] if group.arguments else "scalar"
        variables = templates.get(template, [])
        indexes = []
        for number, variable in enumerate(variables, start=1):
            key = f"index_{number}"
            indexes.append((variable, numbers(group.attributes[key]) if key in group.attributes
                            else templates[template + "/" + key]))
        self.slew = None
        self.load = None
        self.swap = False
        if not indexes:
            if len(values) != 1:
                raise SystemExit(f"error: {where}: scalar table with {len(values)} values")
            self.values = np.array(values).reshape(1, 1)
            return
        for variable, index in indexes:
            if variable in ("input_transition_time", "related_pin_transition"):
                self.slew = np.array(index)
            elif variable in ("total_output_net_capacitance",):
                self.load = np.array(index)
            else:
                raise SystemExit(f"error: {where}: table variable {variable} is not read")
        shape = [len(index) for _, index in indexes]
        if int(np.prod(shape)) != len(values):
            raise SystemExit(f"error: {where}: table of {len(values)} values for indexes {shape}")
        self.values = np.array(values).reshape(shape)
        if len(indexes) == 2 and indexes[0][0] == "total_output_net_capacitance":
            self.values = self.values.T
        if self.slew is None:
            self.values = self.values.reshape(1, -1)
        elif self.load is None:
            self.values = self.values.reshape(-1, 1)

    def __call__(self, slew, load):
        slew = np.asarray(slew, dtype=float)
        load = np.asarray(load, dtype=float)
        rows = interpolation(self.slew, slew)
        columns = interpolation(self.load, load)
        total = 0.0
        for row, row_weight in rows:
            for column, column_weight in columns:
                total = total + row_weight * column_weight * self.values[row, column]
        return total * np.ones(np.broadcast(slew, load).shape)


def interpolation(index, value):
    """Pairs of (position, weight) for linear interpolation that extrapolates past either end."""
    if index is None or len(index) == 1:
        return [(0, 1.0)]
    low = np.clip(np.searchsorted(index, value, side="right") - 1, 0, len(index) - 2)
    fraction = (value - index[low]) / (index[low + 1] - index[low])
    return [(low, 1.0 - fraction), (low + 1, fraction)]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.capacitance = {}
        self.input_power = {}
        self.output_power = {}
        self.functions = {}
        self.sequential = False


def pin_names(group):
    """Bit names of a pin group such as pin(A_ADDR[7:0]) or pin(A_DLY)."""
    names = []
    for argument in group.arguments:
        found = re.match(r"(.+)\[(\d+):(\d+)\]$", argument)
        if found:
            base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
            names += [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names.append(argument)
    return names


def read_liberty(path):
    """Cells of a Liberty file by name, with energies in joules, capacitances in farads, times in seconds."""
    library = parse_liberty(path)
    units = library.attributes
    time_scale = {"1ns": 1e-9, "1ps": 1e-12}[units.get("time_unit", "1ns")]
    capacitive = units.get("capacitive_load_unit")
    if capacitive is None:
        raise SystemExit(f"error: {path} has no capacitive_load_unit")
    capacitance_scale = float(capacitive[0]) * {"pf": 1e-12, "ff": 1e-15}[capacitive[1].lower()]
    voltage = float(library.find("operating_conditions")[0].attributes["voltage"])
    # Internal energy is capacitance unit times voltage unit squared a transition, as the timer takes it.
    energy_scale = capacitance_scale
    templates = {}
    for kind in ("power_lut_template", "lu_table_template"):
        for template in library.find(kind):
            variables = []
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable:
                    variables.append(variable)
                    if f"index_{number}" in template.attributes:
                        templates[template.arguments[0] + f"/index_{number}"] = numbers(
                            template.attributes[f"index_{number}"])
            templates[template.arguments[0]] = variables

    cells = {}
    for group in library.find("cell"):
        cell = Cell(group.arguments[0])
        cells[cell.name] = cell
        cell.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable")
                               or "clock_gating_integrated_cell" in group.attributes)
        pins = []
        for child in group.groups:
            if child.kind == "pin":
                pins.append(child)
            elif child.kind == "bus":
                direction = child.attributes.get("direction")
                capacitance = child.attributes.get("capacitance")
                for member in child.find("pin"):
                    member.attributes.setdefault("direction", direction)
                    if capacitance is not None:
                        member.attributes.setdefault("capacitance", capacitance)
                    pins.append(member)
        known = set()
        for pin in pins:
            known.update(pin_names(pin))
        for ff in group.find("ff") + group.find("latch"):
            known.update(ff.arguments)
        for pin in pins:
            direction = pin.attributes.get("direction")
            for name in pin_names(pin):
                if direction:
                    cell.directions[name] = direction
                rise = pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance"))
                fall = pin.attributes.get("fall_capacitance", pin.attributes.get("capacitance"))
                if rise is not None:
                    cell.capacitance[name] = max(float(rise), float(fall)) * capacitance_scale
                if "function" in pin.attributes:
                    cell.functions[name] = pin.attributes["function"]
        for pin in pins:
            for power in pin.find("internal_power"):
                where = f"{path}:{power.line}"
                for name in power.attributes:
                    if name not in INTERNAL_ATTRIBUTES:
                        raise SystemExit(f"error: {where}: internal_power attribute {name} is not read")
                for table in power.groups:
                    if table.kind not in INTERNAL_GROUPS:
                        raise SystemExit(f"error: {where}: internal_power group {table.kind} is not read")
                when = power.attributes.get("when")
                related = power.attributes.get("related_pin")
                entry = {
                    "when": expression(when, known, where) if when else None,
                    "related": related.split() if related else None,
                    "rise": Table(power.find("rise_power")[0], templates, where) if power.find("rise_power") else None,
                    "fall": Table(power.find("fall_power")[0], templates, where) if power.find("fall_power") else None,
                    "scale": energy_scale,
                    "where": where,
                }
                for name in pin_names(pin):
                    direction = cell.directions.get(name)
                    if direction in ("output", "inout") and related:
                        for source in entry["related"]:
                            if source not in known:
                                raise SystemExit(f"error: {where}: related pin {source} is no pin of {cell.name}")
                            cell.output_power.setdefault(name, []).append(dict(entry, related=source))
                    elif direction in ("input", "inout") and not related:
                        cell.input_power.setdefault(name, []).append(entry)
                    elif direction == "output" and not any(np.any(entry[edge].values) for edge in ("rise", "fall")
                                                           if entry[edge] is not None):
                        # The timer charges no output group without a related pin, and these hold zeros.
                        continue
                    else:
                        raise SystemExit(f"error: {where}: internal power on pin {name} of direction {direction}")
    return cells, voltage


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def elapsed(start):
    return f"{time.time() - start:.0f} s"


class Design:
    """The routed netlist with the Liberty data of one corner: instances, nets, pins and their directions."""

    def __init__(self, netlist, liberty_files):
        self.cells = {}
        self.voltage = None
        for path in liberty_files:
            cells, voltage = read_liberty(need(path))
            if self.voltage is not None and abs(voltage - self.voltage) > 1e-6 and not os.path.basename(path).startswith(MACROS):
                fail(f"{path} is characterized at {voltage} V, not {self.voltage} V")
            self.voltage = voltage if self.voltage is None else self.voltage
            self.cells.update(cells)
        instances, self.ports, self.aliases = pin_activity.read_netlist(need(netlist))
        # Fill and decoupling cells have no pins, and the reader above leaves them out.
        with open(netlist) as handle:
            instances += [(name.lstrip("\\"), cell, {}) for cell, name in
                          re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*\)\s*;", handle.read(), re.M)]
        self.names = [name for name, _, _ in instances]
        self.cell_of = [cell for _, cell, _ in instances]
        self.pins_of = [pins for _, _, pins in instances]
        self.index = {name: number for number, name in enumerate(self.names)}
        missing = sorted({cell for cell in self.cell_of if cell not in self.cells})
        if missing:
            fail(f"no Liberty data for the cells {', '.join(missing[:5])}")
        with open(netlist) as handle:
            declared = re.findall(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)\s*;", handle.read(), re.M)
        nets = set(self.ports)
        for high, low, name in declared:
            name = name.lstrip("\\")
            if high:
                nets.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                nets.add(name)
        for pins in self.pins_of:
            nets.update(pins.values())
        self.net_names = sorted(nets)
        self.net_number = {name: number for number, name in enumerate(self.net_names)}
        self.driver = {}
        self.sinks = defaultdict(list)
        for number, (cell, pins) in enumerate(zip(self.cell_of, self.pins_of)):
            directions = self.cells[cell].directions
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{self.names[number]}: pin {pin} is not in the Liberty of {cell}")
                if direction == "output":
                    self.driver[net] = (number, pin)
                else:
                    self.sinks[net].append((number, pin))

    def directions(self):
        return {f"{name}/{pin}": self.cells[cell].directions[pin]
                for name, cell, pins in zip(self.names, self.cell_of, self.pins_of) for pin in pins}

    def instances(self):
        return list(zip(self.names, self.cell_of, self.pins_of))


class Stretch:
    """Value changes of one dumped stretch: times in ps, net indices and values (0, 1, or 2 for unknown).
    The first count entries are the values at the stretch's start."""

    def __init__(self, start, times, nets, values, count):
        self.start = start
        self.end = None
        self.times = np.asarray(times, dtype=np.int64)
        self.nets = np.asarray(nets, dtype=np.int64)
        self.values = np.asarray(values, dtype=np.int8)
        self.count = count


def read_vcd(path, scope, net_number):
    """Stretches of a VCD between each $dumpon and the next $dumpoff, on the nets of scope.

    Every variable must be a net of the netlist (net_number maps names to indices) and every line must be read."""
    from array import array
    codes = {}
    stack = []
    unknown = []
    values_of = {"0": 0, "1": 1, "x": 2, "X": 2, "z": 2, "Z": 2}
    stretches = []
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if ".".join(stack) != scope:
                    continue
                width = int(words[2])
                name = words[4].lstrip("\\")
                if width == 1 and len(words) == 6:
                    bits = [name]
                else:
                    bounds = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not bounds:
                        fail(f"{path}: cannot read the variable {' '.join(words)}")
                    high, low = int(bounds.group(1)), int(bounds.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                numbers = []
                for bit in bits:
                    if bit not in net_number:
                        unknown.append(bit)
                        numbers.append(-1)
                    else:
                        numbers.append(net_number[bit])
                codes[words[3]] = numbers
            elif words[0] == "$enddefinitions":
                break
        if unknown:
            fail(f"{path}: {len(unknown)} dumped nets are not in the netlist, such as {', '.join(unknown[:3])}")
        if not codes:
            fail(f"{path} dumps no net under {scope}")

        # Value changes
        time_now = 0
        active = False
        baseline = False
        times = nets = values = None
        count = 0
        for line in handle:
            first = line[0]
            if first == "#":
                time_now = int(line[1:])
                continue
            if first in "01xXzZ":
                if active:
                    code = line[1:].rstrip("\n")
                    numbers = codes.get(code)
                    if numbers is None:
                        fail(f"{path}: unknown code in '{line.strip()}'")
                    times.append(time_now)
                    nets.append(numbers[0])
                    values.append(values_of[first])
                    if baseline:
                        count += 1
                continue
            if first == "b":
                if active:
                    bits, code = line[1:].split()
                    numbers = codes.get(code)
                    if numbers is None:
                        fail(f"{path}: unknown code in '{line.strip()}'")
                    bits = bits.rjust(len(numbers), "0" if bits[0] in "01" else bits[0])
                    for bit, number in zip(bits, numbers):
                        times.append(time_now)
                        nets.append(number)
                        values.append(values_of[bit])
                        if baseline:
                            count += 1
                continue
            word = line.strip()
            if word in ("$dumpon", "$dumpvars"):
                active = True
                baseline = True
                times, nets, values = array("q"), array("q"), array("b")
                count = 0
                stretches.append([time_now])
            elif word == "$dumpoff":
                if active:
                    stretches[-1] += [times, nets, values, count, time_now]
                active = False
                baseline = False
            elif word == "$end":
                baseline = False
            elif word in ("$dumpall", "$dumpflush") or word.startswith("$comment"):
                continue
            elif word:
                fail(f"{path}: cannot read the line '{word[:60]}'")
    result = []
    for entry in stretches:
        if len(entry) != 6:
            fail(f"{path}: the stretch from {entry[0]} ps has no $dumpoff")
        if entry[5] == entry[0]:
            continue
        stretch = Stretch(entry[0], entry[1], entry[2], entry[3], entry[4])
        stretch.end = entry[5]
        result.append(stretch)
    if not result:
        fail(f"{path} holds no dumped stretch")
    return result


def escaped(net):
    return f"\\{net} " if re.search(r"[^A-Za-z0-9_]", net) else net


# Measure of the selection run
def command_measure(arguments):
    """Statements of tb/dynamic_measure.sv: each source net's toggles add its weight, and each macro clock edge
    its access energy in the state that the macro's pins hold at the edge."""
    start_time = time.time()
    design = Design(arguments.netlist, arguments.liberty)
    instance_power = read_timer_instances(arguments.instance_power)
    densities = {}
    with open(need(arguments.pin_activity)) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) >= 5 and words[-1] == "output":
                name, pin = words[0].rsplit("/", 1)
                number = design.index.get(name.replace("\\", ""))
                if number is not None and pin in design.pins_of[number]:
                    densities[design.pins_of[number][pin]] = float(words[1])
    if not densities:
        fail(f"{arguments.pin_activity} holds no output pin activity")
    weight = source_weights(design, instance_power, densities)
    lines = []
    for net, value in sorted(weight.items()):
        name = design.net_names[net]
        # Port bits are parts of vectors, which the statements cannot name alone.
        if value > 0 and not re.match(r"\w+\[\d+\]$", name):
            lines.append(f"always @({arguments.scope}.{escaped(name)}) measure = measure + {value:.6e};")
    sources = len(lines)
    for number, (cell, pins) in enumerate(zip(design.cell_of, design.pins_of)):
        if not cell.startswith(MACROS):
            continue
        for clock in CLOCK_PINS:
            terms = []
            for group in design.cells[cell].input_power.get(clock, []):
                if group["rise"] is None:
                    continue
                value = float(group["rise"](0.0, 0.0)) * group["scale"]
                if value == 0:
                    continue
                if group["when"] is None:
                    terms.append(f"{value:.6e}")
                    continue
                condition = group["when"].text
                for pin in sorted(group["when"].pins, key=len, reverse=True):
                    reference = f"{arguments.scope}.{escaped(pins[pin])}"
                    condition = re.sub(rf"\b{re.escape(pin)}\b", lambda found: reference, condition)
                condition = condition.replace("*", "&").replace("+", "|")
                terms.append(f"(({condition}) ? {value:.6e} : 0.0)")
            if terms and clock in pins:
                lines.append(f"always @(posedge {arguments.scope}.{escaped(pins[clock])}) measure = measure + "
                             + " + ".join(terms) + ";")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{sources} weighted source nets and {len(lines) - sources} macro clock pins ({elapsed(start_time)})")


def transitions(stretch):
    """Indices of the stretch's changes between known values, and their rising flags, in time order."""
    order = np.lexsort((np.arange(len(stretch.times)), stretch.nets))
    nets = stretch.nets[order]
    values = stretch.values[order]
    same = np.zeros(len(order), dtype=bool)
    same[1:] = nets[1:] == nets[:-1]
    previous = np.full(len(order), 2, dtype=np.int8)
    previous[1:] = values[:-1]
    previous[~same] = 2
    change = same & (previous != 2) & (values != 2) & (previous != values)
    change[order < stretch.count] = False
    chosen = np.sort(order[change])
    return chosen, stretch.values[chosen] == 1


def read_timer_instances(path):
    """Internal, switching and leakage power in W of every instance of the timer's report."""
    power = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and re.match(r"-?\d", words[3]):
                power[words[4].replace("\\", "")] = tuple(float(word) for word in words[:3])
    if not power:
        fail(f"{path} holds no instance power")
    return power


# Selection
def source_weights(design, instance_power, densities):
    """Energy a toggle of each register, clock gate and macro net, from the logic that it drives.

    Each logic cell's power is shared out over the register, clock gate, macro and input nets in its fan-in,
    by their toggle rates, so that a source's weight is the energy that its toggles cause downstream."""
    sys.setrecursionlimit(100000)
    sources = set(design.net_number[port] for port, direction in design.ports.items() if direction == "input")
    for number, (cell, pins) in enumerate(zip(design.cell_of, design.pins_of)):
        library = design.cells[cell]
        if cell.startswith(MACROS) or library.sequential:
            sources.update(design.net_number[net] for pin, net in pins.items() if library.directions[pin] == "output")
    fan_in = {}

    def cone(net):
        if net in sources:
            return frozenset((net,))
        if net in fan_in:
            return fan_in[net]
        fan_in[net] = frozenset()
        found = design.driver.get(design.net_names[net])
        result = frozenset()
        if found:
            number, _ = found
            library = design.cells[design.cell_of[number]]
            for pin, input_net in design.pins_of[number].items():
                if library.directions[pin] != "output":
                    result = result | cone(design.net_number[input_net])
        fan_in[net] = result
        return result

    weight = defaultdict(float)
    for number, (name, cell, pins) in enumerate(zip(design.names, design.cell_of, design.pins_of)):
        if name not in instance_power or cell.startswith(MACROS):
            continue
        internal, switching, _ = instance_power[name]
        library = design.cells[cell]
        if library.sequential:
            for pin, net in pins.items():
                if library.directions[pin] == "output" and densities.get(net, 0) > 0:
                    weight[design.net_number[net]] += switching / densities[net]
            clock = [net for pin, net in pins.items() if pin in CLOCK_PINS or pin == "GATE"]
            targets = cone(design.net_number[clock[0]]) if clock else frozenset()
            power = internal
        else:
            targets = frozenset()
            for pin, net in pins.items():
                if library.directions[pin] != "output":
                    targets = targets | cone(design.net_number[net])
            power = internal + switching
        total = sum(densities.get(design.net_names[net], 0.0) for net in targets)
        if total > 0:
            for net in targets:
                weight[net] += power / total
    return weight


def command_select(arguments):
    measure = []
    with open(need(arguments.measure)) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or not words[0].isdigit():
                fail(f"{arguments.measure}: cannot read '{line.strip()}'")
            if int(words[0]) != len(measure):
                fail(f"{arguments.measure}: cycle {words[0]} out of order")
            measure.append(float(words[1]))
    if len(measure) != arguments.cycles:
        fail(f"{arguments.measure} holds {len(measure)} cycles, not {arguments.cycles}")
    measure = np.array(measure)

    # Candidates: the heaviest cycles, then random others
    # Candidates lie at least three cycles apart, so that every one keeps a warm-up cycle of its own in the dump.
    order = np.argsort(-measure[1:-1], kind="stable") + 1
    taken = set()
    top = []
    for cycle_number in order:
        if len(top) == arguments.candidates:
            break
        if not taken & set(range(cycle_number - 2, cycle_number + 3)):
            top.append(int(cycle_number))
            taken.add(int(cycle_number))
    # The random cycles are drawn from the span of the heaviest ones, which the dump must cover anyway, so
    # that the timed run dumps over as short a stretch of the window as it can.
    generator = np.random.default_rng(arguments.seed)
    random_cycles = []
    for cycle_number in generator.permutation(np.arange(min(top), max(top) + 1)):
        if len(random_cycles) == arguments.random:
            break
        if not taken & set(range(cycle_number - 2, cycle_number + 3)):
            random_cycles.append(int(cycle_number))
            taken.add(int(cycle_number))
    random_cycles.sort()
    margin = 20
    starts = [arguments.start_ps + (cycle_number - 1) * arguments.period_ps - margin for cycle_number in sorted(taken)]
    result = {
        "dump_starts_ps": ",".join(str(start) for start in starts),
        "dump_length_ps": 2 * arguments.period_ps + 2 * margin,
        "dump_end_ps": starts[-1] + 2 * arguments.period_ps + 2 * margin + 1000,
        "start_ps": arguments.start_ps, "period_ps": arguments.period_ps, "cycles": arguments.cycles,
        "top": top, "random": random_cycles,
        "measure_j": {str(number): float(measure[number]) for number in top + random_cycles},
        "measure_mean_j": float(measure.mean()), "measure_max_j": float(measure.max()),
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"measure over {arguments.cycles} cycles: mean {1e12 * measure.mean():.1f} pJ, highest "
          f"{1e12 * measure.max():.1f} pJ in cycle {int(np.argmax(measure))}")
    print(f"candidates {top} and random {random_cycles}")


# Events
SLEW_SPAN = 0.6  # the Liberty's slews run from 20% to 80% of the swing


def read_spef_caps(path):
    """Total wire capacitance in F of every net of a SPEF."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                caps[names.get(words[1], words[1].replace("\\", ""))] = float(words[2])
    if scale is None or not caps:
        fail(f"{path} has no *C_UNIT or no *D_NET")
    return {name: value * scale for name, value in caps.items()}


def read_pin_timing(path):
    """Slews in ns of every pin by name, register clock arrivals and output arrivals in ns."""
    slews = {}
    clock_arrivals = {}
    output_arrivals = {}

    def number(text):
        return float(text) if re.match(r"-?[\d.]+(e[-+]?\d+)?$", text) else None

    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "slew_rise", "slew_fall", "arrival_early", "arrival_late", "fall_early", "fall_late"]:
            fail(f"{path} has the columns {header}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                fail(f"{path}: cannot read '{line.strip()}'")
            name = words[0].replace("\\", "")
            rise, fall = number(words[1]), number(words[2])
            if rise is None or fall is None:
                fail(f"{path}: {name} has no slew")
            slews[name] = (rise, fall)
            if words[3]:
                arrivals = [number(word) for word in words[3:7]]
                if None not in arrivals:
                    clock_arrivals[name] = tuple(arrivals)
            elif words[4]:
                values = [number(word) for word in words[4].split()]
                values = [value for value in values if value is not None]
                if values:
                    output_arrivals[name] = max(values)
    return slews, clock_arrivals, output_arrivals


class Timeline:
    """Lookups on one segment's value changes: the value of a net just before a time, and its last change."""

    def __init__(self, stretch):
        self.stretch = stretch
        relative = stretch.times - stretch.start
        later = (np.arange(len(stretch.times)) >= stretch.count).astype(np.int64)
        self.key = stretch.nets * (1 << 42) + relative * 2 + later
        self.order = np.argsort(self.key, kind="stable")
        self.sorted_key = self.key[self.order]

    def before(self, nets, times):
        """Index of the last entry of each net strictly before each time, or -1."""
        nets = np.asarray(nets, dtype=np.int64)
        query = nets * (1 << 42) + (np.asarray(times, dtype=np.int64) - self.stretch.start) * 2
        found = np.searchsorted(self.sorted_key, query, side="left") - 1
        index = np.full(len(query), -1, dtype=np.int64)
        valid = found >= 0
        candidate = self.order[found[valid]]
        match = self.stretch.nets[candidate] == nets[valid]
        positions = np.flatnonzero(valid)[match]
        index[positions] = candidate[match]
        return index

    def value_before(self, nets, times):
        index = self.before(nets, times)
        values = np.full(len(index), 2, dtype=np.int8)
        values[index >= 0] = self.stretch.values[index[index >= 0]]
        return values

    def last_change(self, nets, times):
        """Time of the last change of each net at or before each time that is not the segment's start value."""
        index = self.before(nets, np.asarray(times, dtype=np.int64) + 1)
        result = np.full(len(index), np.iinfo(np.int64).min // 4, dtype=np.int64)
        real = (index >= 0) & (index >= self.stretch.count)
        result[real] = self.stretch.times[index[real]]
        return result, index


def segment_of(stretch, start, end):
    """The part of a dumped stretch from start to end, with every net's value at start as its first entries."""
    before = stretch.times < start
    before[:stretch.count] = True
    inside = (stretch.times >= start) & (stretch.times < end)
    inside[:stretch.count] = False
    head = np.flatnonzero(before)
    order = np.lexsort((np.arange(len(head)), stretch.nets[head]))
    head = head[order]
    last = np.ones(len(head), dtype=bool)
    last[:-1] = stretch.nets[head][1:] != stretch.nets[head][:-1]
    head = head[last]
    body = np.flatnonzero(inside)
    chosen = np.concatenate([head, body])
    times = stretch.times[chosen].copy()
    times[:len(head)] = start
    result = Stretch(start, times, stretch.nets[chosen], stretch.values[chosen], len(head))
    result.end = end
    return result


class Model:
    """Per-instance and per-net data of the power model at one corner."""

    def __init__(self, design, spef, pin_timing):
        self.design = design
        voltage = design.voltage
        caps = read_spef_caps(spef)
        slews, self.clock_arrivals, self.output_arrivals = read_pin_timing(pin_timing)
        count = len(design.net_names)
        self.load = np.zeros(count)
        self.driver = np.full(count, -1, dtype=np.int64)
        self.driver_pin = [None] * count
        missing_caps = 0
        for net, (number, pin) in design.driver.items():
            index = design.net_number[net]
            self.driver[index] = number
            self.driver_pin[index] = pin
            if net not in caps and design.aliases.get(net, net) not in caps:
                missing_caps += 1
            wire = caps.get(net, caps.get(design.aliases.get(net, ""), 0.0))
            pins = sum(design.cells[design.cell_of[sink]].capacitance.get(sink_pin, 0.0)
                       for sink, sink_pin in design.sinks.get(net, []))
            self.load[index] = wire + pins
        if missing_caps > 0.001 * len(design.driver):
            fail(f"{missing_caps} driven nets have no parasitics in {spef}")
        self.missing_caps = missing_caps
        self.slew = {}
        missing = 0
        for number, (name, pins) in enumerate(zip(design.names, design.pins_of)):
            for pin in pins:
                found = slews.get(f"{name}/{pin}")
                if found is None:
                    missing += 1
                    continue
                self.slew[(number, pin)] = found
        if missing:
            fail(f"{missing} pins of the netlist have no slew in {pin_timing}")
        self.voltage = voltage
        self.sinks_with_power = defaultdict(list)
        for net, sinks in design.sinks.items():
            for number, pin in sinks:
                if pin in design.cells[design.cell_of[number]].input_power:
                    self.sinks_with_power[design.net_number[net]].append((number, pin))

        self.pin_arrays = {}
        self.macro_driven = np.zeros(count, dtype=bool)
        for net, (number, pin) in design.driver.items():
            if design.cell_of[number].startswith(MACROS):
                self.macro_driven[design.net_number[net]] = True

        # Access time of each macro port, from its clock pin to the latest of its data outputs
        self.access = {}
        for number, (name, cell, pins) in enumerate(zip(design.names, design.cell_of, design.pins_of)):
            if not cell.startswith(MACROS):
                continue
            for clock in CLOCK_PINS:
                if clock not in pins:
                    continue
                port = clock.split("_")[0]
                arrival = self.clock_arrivals.get(f"{name}/{clock}")
                outputs = [self.output_arrivals.get(f"{name}/{pin}") for pin in pins
                           if pin.startswith(f"{port}_DOUT")]
                outputs = [value for value in outputs if value is not None]
                if arrival is None or not outputs:
                    fail(f"{pin_timing} gives no access time of {name} from {clock}")
                self.access[(number, clock)] = 1000 * (max(outputs) - arrival[1])


def pin_arrays(model, pin):
    """Net, rising slew and falling slew of one pin name on every instance (-1 and nan where it has none)."""
    if pin not in model.pin_arrays:
        design = model.design
        nets = np.full(len(design.names), -1, dtype=np.int64)
        slews = np.full((2, len(design.names)), np.nan)
        for number, pins in enumerate(design.pins_of):
            net = pins.get(pin)
            if net is not None:
                nets[number] = design.net_number[net]
                slews[:, number] = model.slew[(number, pin)]
        model.pin_arrays[pin] = (nets, slews)
    return model.pin_arrays[pin]


def charge_segment(model, stretch, report_from, counters, duties=None):
    """Events of one segment: instance, time in ps, energy in J, pulse width and centre in ps, and whether the
    event falls in the reported part. With duties (of every net), each when-state takes the timer's weight
    instead of its value at the event."""
    design = model.design
    cells = design.cells
    timeline = Timeline(stretch)
    chosen, rising = transitions(stretch)
    if duties is not None:
        # The timer takes no activity on the macros' read-data nets, nor on the register pins behind them, so
        # this weighting leaves their events out as the timer does.
        from_macro = model.macro_driven[stretch.nets[chosen]]
        chosen = chosen[~from_macro]
        rising = rising[~from_macro]
    times = stretch.times[chosen]
    nets = stretch.nets[chosen]
    records = []

    def pin_values(instances, pins, when_times):
        values = {}
        for pin in pins:
            pin_nets = pin_arrays(model, pin)[0][instances]
            if np.any(pin_nets < 0):
                fail(f"{design.cell_of[instances[0]]}: a when-state reads pin {pin}, which is not connected")
            values[pin] = timeline.value_before(pin_nets, when_times).astype(np.int64)
        return values

    def evaluate(when, instances, when_times):
        if duties is not None:
            # The timer's weight: the chance of the state from each pin's duty, the pins taken as independent.
            pin_duty = {}
            for pin in when.pins:
                pin_duty[pin] = duties[pin_arrays(model, pin)[0][instances]]
            return np.broadcast_to(when.probability(pin_duty), (len(instances),)).astype(float)
        values = pin_values(instances, when.pins, when_times)
        result = np.broadcast_to(when.kleene(values), (len(instances),))
        unknown = result == 2
        counters["unknown when-states"] += int(unknown.sum())
        counters["when-states"] += len(instances)
        return np.where(unknown, 0.5, result).astype(float)

    def table_energy(group, edge, slew_ns, load_pf):
        table = group[edge]
        if table is None:
            return np.zeros(len(slew_ns))
        return table(slew_ns, load_pf) * group["scale"]

    # Output transitions: switching of the load and the output pin's internal power
    driven = model.driver[nets] >= 0
    out_index = np.flatnonzero(driven)
    by_pin = defaultdict(list)
    for position in out_index:
        number = model.driver[nets[position]]
        by_pin[(design.cell_of[number], model.driver_pin[nets[position]])].append(position)
    for (cell, pin), positions in by_pin.items():
        positions = np.array(positions)
        library = cells[cell]
        instances = model.driver[nets[positions]]
        event_times = times[positions]
        rise = rising[positions]
        load_f = model.load[nets[positions]]
        energy = 0.5 * load_f * model.voltage ** 2
        counters["switching"] += float(energy.sum())
        slew_out = np.where(rise, pin_arrays(model, pin)[1][0][instances], pin_arrays(model, pin)[1][1][instances])
        groups = library.output_power.get(pin, [])
        related = sorted({group["related"] for group in groups})
        if related:
            last = []
            for source in related:
                source_nets = pin_arrays(model, source)[0][instances]
                when_changed, index = timeline.last_change(np.where(source_nets < 0, 0, source_nets), event_times)
                when_changed[source_nets < 0] = np.iinfo(np.int64).min // 4
                last.append((when_changed, index))
            changed = np.array([entry[0] for entry in last])
            cause = np.argmax(changed, axis=0)
            no_cause = changed.max(axis=0) == np.iinfo(np.int64).min // 4
            counters["output events without an input change"] += int(no_cause.sum())
            internal = np.zeros(len(positions))
            function = library.functions.get(pin, "")
            for slot, source in enumerate(related):
                # Without an input change in the segment, every related pin's groups share the event.
                mine = (cause == slot) | no_cause
                if not np.any(mine):
                    continue
                index = last[slot][1][mine]
                source_rise = np.where(index >= 0, stretch.values[np.maximum(index, 0)] == 1, rise[mine])
                source_slews = pin_arrays(model, source)[1]
                slew_in = np.where(source_rise, source_slews[0][instances[mine]], source_slews[1][instances[mine]])
                total = np.zeros(int(mine.sum()))
                weights = np.zeros(int(mine.sum()))
                in_function = re.search(rf"\b{re.escape(source)}\b", function) is not None
                for group in groups:
                    if group["related"] != source:
                        continue
                    if group["when"] is not None:
                        weight = evaluate(group["when"], instances[mine], event_times[mine])
                    else:
                        weight = np.full(int(mine.sum()), 1.0 if in_function else 0.5)
                    edge_energy = np.where(rise[mine], table_energy(group, "rise", slew_in, load_f[mine] * 1e12),
                                           table_energy(group, "fall", slew_in, load_f[mine] * 1e12))
                    total += weight * edge_energy
                    weights += weight
                share = np.where(no_cause[mine], 1.0 / len(related), 1.0)
                empty = weights == 0
                counters["output events with no group in force"] += int(empty.sum())
                internal[mine] += share * np.where(empty, 0.0, total / np.where(empty, 1.0, weights))
            counters["output internal"] += float(internal.sum())
            energy = energy + internal
        records.append((instances, event_times, energy, slew_out * 1000 / SLEW_SPAN, event_times))

    # Input pin internal power, clock and macro access energy included
    sink_lists = defaultdict(list)
    for position in range(len(chosen)):
        for number, pin in model.sinks_with_power.get(nets[position], ()):
            sink_lists[(design.cell_of[number], pin)].append((position, number))
    for (cell, pin), entries in sink_lists.items():
        entries = np.array(entries)
        positions = entries[:, 0]
        instances = entries[:, 1]
        event_times = times[positions]
        rise = rising[positions]
        slews = pin_arrays(model, pin)[1]
        slew_in = np.where(rise, slews[0][instances], slews[1][instances])
        energy = np.zeros(len(positions))
        for group in cells[cell].input_power[pin]:
            weight = evaluate(group["when"], instances, event_times) if group["when"] is not None else 1.0
            energy += weight * np.where(rise, table_energy(group, "rise", slew_in, np.zeros(len(slew_in))),
                                        table_energy(group, "fall", slew_in, np.zeros(len(slew_in))))
        counters["input internal"] += float(energy.sum())
        width = slew_in * 1000 / SLEW_SPAN
        centre = event_times.astype(float)
        if cell.startswith(MACROS) and pin in CLOCK_PINS:
            # A macro draws its access energy while the access runs, so it is spread from the clock's edge to
            # the data output's arrival instead of over the clock pin's slew.
            width = np.array([model.access[(number, pin)] for number in instances])
            centre = event_times + width / 2
            counters["macro access"] += float(energy.sum())
        records.append((instances, event_times, energy, width, centre))

    counters["unknown transitions"] += int(np.sum(stretch.values[stretch.count:] == 2))
    instances = np.concatenate([record[0] for record in records]) if records else np.zeros(0, dtype=np.int64)
    event_times = np.concatenate([record[1] for record in records]) if records else np.zeros(0, dtype=np.int64)
    energy = np.concatenate([record[2] for record in records]) if records else np.zeros(0)
    width = np.concatenate([record[3] for record in records]) if records else np.zeros(0)
    centre = np.concatenate([record[4] for record in records]) if records else np.zeros(0)
    reported = event_times >= report_from
    return instances, event_times, energy, width, centre, reported


def spread(instances, times, charge, width, start, bins, bin_ps):
    """Charge of rectangular pulses centred on each event time, by instance and bin of the segment."""
    width = np.maximum(width, 1.0)
    begin = (times - start) - width / 2
    end = begin + width
    first = np.floor(begin / bin_ps).astype(np.int64)
    last = np.floor((end - 1e-9) / bin_ps).astype(np.int64)
    count = last - first + 1
    owner = np.repeat(np.arange(len(times)), count)
    offset = np.arange(owner.size) - np.repeat(np.cumsum(count) - count, count)
    bin_index = first[owner] + offset
    overlap = np.minimum(end[owner], (bin_index + 1) * bin_ps) - np.maximum(begin[owner], bin_index * bin_ps)
    part = charge[owner] * overlap / width[owner]
    # The parts of pulses that reach past either end of the segment lie outside the simulated time and are left
    # out. Kept in the first or last bin, as up to release 2.4, they raised that 10 ps bin to several times the
    # pulse's own current: a clock buffer in mid-transition at a segment's end drew 9.8 to 11.1 mA there against
    # 1.9 mA in its other bins, and took the block's worst peak at the last step of the solve.
    inside = (bin_index >= 0) & (bin_index < bins)
    return instances[owner][inside], bin_index[inside], part[inside]


def spread_check(spread_function=None):
    """Pulses at and across the ends of a 10-bin segment against their exact share of each bin.

    Returns (passed, line). The same pulses through a version that keeps the outside parts in the end bins must
    fail, or the check itself is taken as broken."""
    bin_ps, bins = 10.0, 10
    instances = np.array([0, 1, 2, 3])
    centre = np.array([95.0, 0.0, 50.0, 104.0])
    width = np.array([100.0, 60.0, 20.0, 30.0])
    charge = np.array([1e-12, 2e-12, 3e-12, 4e-12])

    def expected():
        table = np.zeros((len(instances), bins))
        for number in range(len(instances)):
            begin, end = centre[number] - width[number] / 2, centre[number] + width[number] / 2
            for index in range(bins):
                overlap = max(0.0, min(end, (index + 1) * bin_ps) - max(begin, index * bin_ps))
                table[number, index] = charge[number] * overlap / width[number]
        return table

    def measured(function):
        owner, index, part = function(instances, centre, charge, width, 0.0, bins, bin_ps)
        table = np.zeros((len(instances), bins))
        np.add.at(table, (owner, index), part)
        return table

    def clipped(*args):
        owner, index, part = spread(*args)
        whole = np.bincount(owner, weights=part, minlength=len(args[0]))
        # The release 2.4 rule: what lies outside goes to the first or last bin.
        lost = args[2][: len(whole)] - whole
        late = args[1] > args[5] * args[6] / 2
        extra_index = np.where(late, args[5] - 1, 0)
        return (np.concatenate([owner, np.arange(len(whole))]), np.concatenate([index, extra_index]),
                np.concatenate([part, lost]))

    reference = expected()
    error = np.abs(measured(spread_function or spread) - reference).max() / charge.max()
    control = np.abs(measured(clipped) - reference).max() / charge.max()
    passed = error < 1e-9 and control > 1e-3
    line = (f"segment ends: {len(instances)} pulses across and inside a {bins}-bin segment, largest bin error "
            f"{100 * error:.2e}% of a pulse's charge; the version that keeps outside parts in the end bins is "
            f"{100 * control:.1f}% off and fails as it must")
    if control <= 1e-3:
        line = f"segment ends: the check does not tell a clipping version apart ({100 * control:.2e}% off)"
    return passed, line


def net_activity(stretch, report_from, design):
    """Toggles, time high and time unknown in ps of every net from report_from to the segment's end."""
    chosen, _ = transitions(stretch)
    counted = chosen[stretch.times[chosen] >= report_from]
    toggles = np.bincount(stretch.nets[counted], minlength=len(design.net_names))
    order = np.lexsort((stretch.times, stretch.nets))
    nets = stretch.nets[order]
    times = np.maximum(stretch.times[order], report_from)
    following = np.empty(len(order), dtype=np.int64)
    following[:-1] = np.where(nets[1:] == nets[:-1], np.maximum(stretch.times[order][1:], report_from), stretch.end)
    following[-1:] = stretch.end
    duration = np.maximum(following - times, 0)
    values = stretch.values[order]
    high = np.bincount(nets, weights=duration * (values == 1), minlength=len(design.net_names))
    unknown = np.bincount(nets, weights=duration * (values == 2), minlength=len(design.net_names))
    seen = np.zeros(len(design.net_names), dtype=bool)
    seen[nets] = True
    return toggles, high, unknown, seen


def run_timer(arguments, out, activity):
    environment = dict(os.environ, DYNAMIC_MODE="power", DYNAMIC_CORNER=arguments.corner, DYNAMIC_OUT=out,
                       DYNAMIC_DEF=arguments.def_file, DYNAMIC_SPEF=arguments.spef, DYNAMIC_SDC=arguments.sdc,
                       DYNAMIC_ACTIVITY=activity)
    here = os.path.dirname(os.path.abspath(__file__))
    log_path = os.path.join(out, "power.log")
    with open(log_path, "w") as log:
        status = subprocess.call(arguments.openroad.split() + [os.path.join(here, "dynamic_current.tcl")],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    with open(log_path) as handle:
        text = handle.read()
    problems = re.findall(r"^\[(?:WARNING|ERROR) (?:STA|ORD)-\d+\].*$|^Error:.*$", text, re.M)
    if status != 0 or problems or "DYNAMIC SESSION DONE" not in text:
        fail(f"the timer's power session ended with {status}, see {log_path}: {' '.join(problems[:3])}")


def kept_activity(design, segments, kept):
    """Toggles, time high and time unknown of every net over the reported cycles, which nets were dumped, and the
    reported time in ps."""
    toggles = np.zeros(len(design.net_names))
    high = np.zeros(len(design.net_names))
    unknown = np.zeros(len(design.net_names))
    seen = np.zeros(len(design.net_names), dtype=bool)
    window_ps = 0
    for cycle in kept:
        entry = segments[cycle]
        found = net_activity(entry["stretch"], entry["report"], design)
        toggles += found[0]
        high += found[1]
        unknown += found[2]
        seen |= found[3]
        window_ps += entry["end"] - entry["report"]
    return toggles, high, unknown, seen, window_ps


def timer_power(arguments, design, activity_of_kept):
    """The timer's internal, switching and leakage power in W of every instance on the reported cycles' activity,
    and their energy in J without leakage."""
    toggles, high, unknown, seen, window_ps = activity_of_kept
    nets = {design.net_names[number]: (int(toggles[number]), float(high[number]), float(unknown[number]))
            for number in np.flatnonzero(seen)}
    # A net that is unknown for a while takes the toggles and duty of its known time, as in make glitch-power.
    lines, annotated, partly_unknown, total = pin_activity.activity_lines(
        nets, window_ps, design.instances(), design.ports, design.aliases, max_unknown=1.0)
    activity = os.path.join(arguments.out, "activity.tcl")
    with open(activity, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if annotated < 0.99 * total:
        fail(f"only {annotated} of {total} pins have simulated activity")
    if not arguments.reuse_session:
        run_timer(arguments, arguments.out, activity)
    timer = read_timer_instances(os.path.join(arguments.out, "instances.rpt"))
    missing = [name for name in design.names if name not in timer]
    if missing:
        fail(f"the timer reports no power for {len(missing)} instances, such as {missing[0]}")
    window_s = window_ps * 1e-12
    internal = np.array([timer[name][0] for name in design.names])
    switching = np.array([timer[name][1] for name in design.names])
    leakage = np.array([timer[name][2] for name in design.names])
    timer_energy = (internal + switching) * window_s
    return internal, switching, leakage, timer_energy, window_ps


def command_events(arguments):
    start_time = time.time()
    design = Design(arguments.netlist, arguments.liberty)
    model = Model(design, arguments.spef, arguments.pin_timing)
    voltage = model.voltage
    print(f"{len(design.names)} instances, {len(design.net_names)} nets at {voltage} V ({elapsed(start_time)})")
    with open(need(arguments.candidates)) as handle:
        selection = json.load(handle)
    window_start = selection["start_ps"]
    period = selection["period_ps"]
    if arguments.cycles_from:
        with open(need(arguments.cycles_from)) as handle:
            cycles = json.load(handle)["kept"]
    else:
        cycles = sorted(set(selection["top"]) | set(selection["random"]))
    bin_ps = arguments.bin_ps

    stretches = read_vcd(arguments.vcd, arguments.scope, design.net_number)
    print(f"{len(stretches)} stretches, {sum(len(stretch.times) for stretch in stretches)} value changes "
          f"({elapsed(start_time)})")

    # Segments: a warm-up cycle and the cycle itself, on the bin grid
    counters = defaultdict(float)
    segments = {}
    # The warm-up is the end of the cycle before, long enough for the grid's time constants (under 0.2 ns) and
    # after the last glitches of that cycle, so that the solve can start from the static solution there.
    for cycle in cycles:
        end = (window_start + (cycle + 1) * period) // bin_ps * bin_ps
        report = (window_start + cycle * period) // bin_ps * bin_ps
        start = report - arguments.warm_up_ps // bin_ps * bin_ps
        holder = [stretch for stretch in stretches if stretch.start <= start and end <= stretch.end]
        if not holder:
            fail(f"{arguments.vcd} does not cover cycle {cycle} ({start} to {end} ps)")
        segment = segment_of(holder[0], start, end)
        instances, times, energy, width, centre, reported = charge_segment(model, segment, report, counters)
        segments[cycle] = dict(start=start, end=end, report=report, stretch=segment, instances=instances,
                               times=times, energy=energy, width=width, centre=centre, reported=reported,
                               charge=float(energy[reported].sum() / voltage))
        print(f"cycle {cycle}: {len(times)} pin events, {1e12 * segments[cycle]['charge']:.1f} pC "
              f"({elapsed(start_time)})")
    if counters["unknown when-states"] > arguments.unknown_limit * max(counters["when-states"], 1.0):
        fail(f"{counters['unknown when-states']:.0f} of {counters['when-states']:.0f} when-states are unknown at their events")
    if counters["output events with no group in force"] > 0.001 * sum(len(entry["times"]) for entry in segments.values()):
        fail(f"{counters['output events with no group in force']:.0f} output events found no internal power group")

    # Cycles kept
    ranked = sorted(cycles, key=lambda cycle: -segments[cycle]["charge"])
    if arguments.cycles_from:
        kept = cycles
    else:
        highest = segments[ranked[0]]["charge"]
        kept = [cycle for cycle in ranked if segments[cycle]["charge"] >= (1 - arguments.keep_within) * highest]
        kept = ranked[:max(arguments.keep_least, min(arguments.keep_most, len(kept)))]
    kept = sorted(kept)
    with open(os.path.join(arguments.out, "cycles.json"), "w") as handle:
        margin = 20
        starts = [window_start + (cycle - 1) * period - margin for cycle in kept]
        json.dump({"kept": kept, "ranked": ranked, "dump_starts_ps": ",".join(str(start) for start in starts),
                   "dump_length_ps": 2 * period + 2 * margin, "dump_end_ps": starts[-1] + 2 * period + 2 * margin + 1000,
                   "charge_c": {str(cycle): segments[cycle]["charge"] for cycle in cycles}}, handle, indent=1)

    activity_of_kept = kept_activity(design, segments, kept)
    window_ps = activity_of_kept[4]
    if arguments.peak_only:
        timer_energy = energy_duty = None
        internal = switching = leakage = np.zeros(len(design.names))
    else:
        # The same events weighted as the timer weighs them: each when-state by its chance from the pins' duties,
        # and nothing on the macros' read-data nets. This shows which part of the difference to the timer comes
        # from the states at the events and from those nets.
        toggles, high, unknown, seen, _ = activity_of_kept
        duties = np.where(seen, high / np.maximum(window_ps - unknown, 1.0), 0.5)
        duties[model.macro_driven] = 0.0
        energy_duty = np.zeros(len(design.names))
        for cycle in kept:
            entry = segments[cycle]
            instances, times, energy, width, centre, reported = charge_segment(
                model, entry["stretch"], entry["report"], defaultdict(float), duties)
            entry["timer"] = dict(instances=instances, energy=energy, width=width, centre=centre, reported=reported)
            energy_duty += np.bincount(instances[reported], weights=energy[reported], minlength=len(design.names))
        print(f"energy with the timer's weighting ({elapsed(start_time)})")
        internal, switching, leakage, timer_energy, window_ps = timer_power(arguments, design, activity_of_kept)

    # Charge by instance and bin
    # The current charges every event as the power analysis charges it: the same events and tables, with each
    # when-state weighted by the timer's chance from the pins' duties and nothing on the macros' read-data nets.
    # The events' own states (--weighting events) charge a little more, and the report gives both.
    # A macro's access energy depends on its enables together, which the timer weighs as independent pins. Its
    # accesses therefore keep their times and shares but are scaled to the timer's energy for the macro.
    scale = np.ones(len(design.names))
    is_macro = np.array([cell.startswith(MACROS) for cell in design.cell_of])
    if arguments.weighting == "timer" and energy_duty is not timer_energy:
        chosen = is_macro & (energy_duty > 0)
        scale[chosen] = timer_energy[chosen] / energy_duty[chosen]
        unscaled = is_macro & (energy_duty == 0) & (timer_energy > 0)
        if unscaled.any():
            fail(f"{int(unscaled.sum())} macros have timer energy but no access in the reported cycles")
    offsets = []
    rows = []
    bins_total = 0
    energy_event = np.zeros(len(design.names))
    for cycle in kept:
        entry = segments[cycle]
        charged = entry["timer"] if arguments.weighting == "timer" and "timer" in entry else entry
        energy = charged["energy"] * scale[charged["instances"]]
        bins = (entry["end"] - entry["start"]) // bin_ps
        owner, bin_index, part = spread(charged["instances"], charged["centre"], energy / voltage,
                                        charged["width"], entry["start"], bins, bin_ps)
        rows.append((owner, bin_index + bins_total, part))
        offsets.append((entry["start"], bins, (entry["report"] - entry["start"]) // bin_ps))
        energy_event += np.bincount(charged["instances"][charged["reported"]],
                                    weights=energy[charged["reported"]], minlength=len(design.names))
        bins_total += bins
    macro_scale = scale[is_macro & (energy_duty > 0)] if energy_duty is not None else scale[:0]
    energy_state = sum(np.bincount(segments[cycle]["instances"][segments[cycle]["reported"]],
                                   weights=segments[cycle]["energy"][segments[cycle]["reported"]],
                                   minlength=len(design.names)) for cycle in kept)
    owner = np.concatenate([row[0] for row in rows])
    global_bin = np.concatenate([row[1] for row in rows])
    part = np.concatenate([row[2] for row in rows])
    key = owner * bins_total + global_bin
    unique, inverse = np.unique(key, return_inverse=True)
    charge = np.bincount(inverse, weights=part)
    row_instance = unique // bins_total
    row_ptr = np.zeros(len(design.names) + 1, dtype=np.int64)
    np.add.at(row_ptr, row_instance + 1, 1)
    row_ptr = np.cumsum(row_ptr)
    print(f"{len(unique)} charges in {bins_total} bins ({elapsed(start_time)})")
    if timer_energy is None:
        timer_energy = energy_duty = energy_event


    # Units
    unit_of, _ = ir_simulated.classify(design.instances(), design.directions())
    units = [unit for unit, _ in ir_simulated.UNITS] + ["clock network", "macros", "other"]
    unit_index = np.array([units.index("macros") if cell.startswith(MACROS) else units.index(unit_of[name])
                           for name, cell in zip(design.names, design.cell_of)])
    mine_by_unit = np.bincount(unit_index, weights=energy_state, minlength=len(units))
    duty_by_unit = np.bincount(unit_index, weights=energy_event, minlength=len(units))
    timer_by_unit = np.bincount(unit_index, weights=timer_energy, minlength=len(units))

    # Clock arrivals and the current's peak in each kept cycle
    registers = [(name, pin) for name, cell, pins in zip(design.names, design.cell_of, design.pins_of)
                 for pin in pins if f"{name}/{pin}" in model.clock_arrivals]
    if not registers:
        fail(f"{arguments.pin_timing} gives no register clock arrival")
    early = min(model.clock_arrivals[f"{name}/{pin}"][0] for name, pin in registers) * 1000
    late = max(model.clock_arrivals[f"{name}/{pin}"][1] for name, pin in registers) * 1000
    # The falling edge's arrivals hold the half period of the constraints' waveform. The AXI4-Lite clock falls at
    # a rising edge of the core clock, so its registers take no part here.
    falls = [model.clock_arrivals[f"{name}/{pin}"] for name, pin in registers]
    falls = [(arrival[2] * 1000 - period / 2, arrival[3] * 1000 - period / 2) for arrival in falls
             if abs(arrival[3] - arrival[1] - period / 2000) < 1.0]
    fall_early = min(arrival[0] for arrival in falls)
    fall_late = max(arrival[1] for arrival in falls)
    clock_to_output = 0.0
    for name, cell, pins in zip(design.names, design.cell_of, design.pins_of):
        if design.cells[cell].sequential and not cell.startswith(MACROS) and "CLK" in pins:
            arrival = model.clock_arrivals.get(f"{name}/CLK")
            for pin in pins:
                output = model.output_arrivals.get(f"{name}/{pin}")
                if arrival and output is not None:
                    clock_to_output = max(clock_to_output, 1000 * (output - arrival[1]))
    current = np.bincount(global_bin, weights=part, minlength=bins_total) / (bin_ps * 1e-12)
    clock_arrival = []
    peaks = []
    first = 0
    for cycle, (start, bins, report_bin) in zip(kept, offsets):
        edge = window_start + cycle * period + arguments.edge_ps
        clock_arrival.append((edge + early, edge + late))
        window = current[first + report_bin:first + bins]
        peak_bin = int(np.argmax(window)) + report_bin
        peak_ps = start + (peak_bin + 0.5) * bin_ps
        # A cycle's window holds the falling edge after its rising edge, and may reach back to the one before.
        fallings = (edge - period + period // 2, edge + period // 2)
        if edge + early - bin_ps <= peak_ps <= edge + late + clock_to_output + bin_ps:
            inside = "rising edge"
        elif any(falling + fall_early - bin_ps <= peak_ps <= falling + fall_late + bin_ps for falling in fallings):
            inside = "falling edge"
        else:
            inside = ""
        peaks.append((cycle, peak_ps - edge, float(window.max()), float(window.mean()), inside))
        first += bins

    # Output
    case = f"{arguments.workload}_{arguments.corner}"
    arrays = dict(
        corner=np.array(arguments.corner), workload=np.array(arguments.workload), supply_v=np.float64(voltage),
        period_ps=np.float64(period), bin_ps=np.float64(bin_ps),
        segment_start_ps=np.array([entry[0] for entry in offsets], dtype=np.int64),
        segment_bins=np.array([entry[1] for entry in offsets], dtype=np.int64),
        segment_cycle=np.array(kept, dtype=np.int64),
        segment_report_from_bin=np.array([entry[2] for entry in offsets], dtype=np.int64),
        instance=np.array(design.names), static_a=leakage / voltage,
        row_ptr=row_ptr, bin=(unique % bins_total).astype(np.int64), charge_c=charge,
        power_analysis_w=internal + switching + leakage, energy_event_j=energy_event, energy_duty_j=energy_duty,
        energy_state_j=energy_state, weighting=np.array(arguments.weighting),
        clock_arrival_ps=np.array(clock_arrival, dtype=np.float64),
        cell=np.array(design.cell_of), unit=np.array([units[index] for index in unit_index]),
        window_ps=np.float64(window_ps),
    )
    np.savez(os.path.join(arguments.out, "events.npz"), **arrays)

    lines = [f"Dynamic current, {case}: {len(kept)} cycles of the glitch window from {window_start} ps", ""]
    if arguments.cycles_from:
        lines.append(f"The cycles are those that the typical corner kept ({arguments.cycles_from}).")
    else:
        lines.append(f"The selection run's measure (weighted register toggles and macro accesses, mean "
                     f"{1e12 * selection['measure_mean_j']:.1f} pJ a cycle) gave {len(selection['top'])} candidates, "
                     f"and {len(selection['random'])} random cycles were added. The cycles kept are those whose charge "
                     f"lies within {100 * arguments.keep_within:.0f}% of the highest, at least {arguments.keep_least} "
                     f"and at most {arguments.keep_most}.")
    lines += ["", "cycle  kind    measure pJ  charge pC  kept"]
    for cycle in ranked:
        kind = "top" if cycle in selection["top"] else "random"
        measure = selection["measure_j"].get(str(cycle), float("nan"))
        lines.append(f"{cycle:5d}  {kind:6s}  {1e12 * measure:10.1f}  {1e12 * segments[cycle]['charge']:9.1f}  "
                     f"{'yes' if cycle in kept else ''}")
    lines += ["", f"Energy of the reported cycles ({window_ps} ps) against the timer's report_power", "",
              "unit                      events nJ  difference %             charged nJ  difference %   timer nJ"]
    failed = []
    for number, unit in enumerate(units):
        if timer_by_unit[number] == 0 and mine_by_unit[number] == 0:
            continue
        reference = timer_by_unit[number] if timer_by_unit[number] else float("nan")
        difference = 100 * (mine_by_unit[number] - reference) / reference
        duty_difference = 100 * (duty_by_unit[number] - reference) / reference
        lines.append(f"{unit:24s}  {1e9 * mine_by_unit[number]:9.4f}  {difference:+12.2f}   {1e9 * duty_by_unit[number]:20.4f}  "
                     f"{duty_difference:+12.2f}  {1e9 * timer_by_unit[number]:9.4f}")
    total_difference = 100 * (energy_state.sum() - timer_energy.sum()) / timer_energy.sum()
    duty_total = 100 * (energy_event.sum() - timer_energy.sum()) / timer_energy.sum()
    lines.append(f"{'total':24s}  {1e9 * energy_state.sum():9.4f}  {total_difference:+12.2f}   {1e9 * energy_event.sum():20.4f}  "
                 f"{duty_total:+12.2f}  {1e9 * timer_energy.sum():9.4f}")
    # The current must charge what the timer charges: every unit that holds at
    # least a hundredth of the energy, and the total, must match its report within the limit.
    if not arguments.peak_only:
        for number, unit in enumerate(units):
            if timer_by_unit[number] >= 0.01 * timer_energy.sum():
                difference = 100 * (duty_by_unit[number] - timer_by_unit[number]) / timer_by_unit[number]
                if abs(difference) > arguments.limit_pct:
                    failed.append(f"{unit}: {difference:+.2f}% against the timer with its own weighting")
        if abs(duty_total) > arguments.limit_pct:
            failed.append(f"the total differs from the timer's by {duty_total:+.2f}% with its own weighting")
    lines += ["", "Events are the pin events with their when-states at the event; charged is what the current carries: "
              "the same events with the timer's weighting of when-states, nothing on the macros' read-data nets, "
              f"and each macro's accesses scaled to the timer's energy (factors {macro_scale.min() if len(macro_scale) else 1:.3f} "
              f"to {macro_scale.max() if len(macro_scale) else 1:.3f})."]
    lines += ["", f"switching {1e9 * counters['switching']:.3f} nJ, output internal {1e9 * counters['output internal']:.3f} nJ, "
              f"input internal {1e9 * counters['input internal']:.3f} nJ over all segments",
              f"when-states read as unknown: {counters['unknown when-states']:.0f}, output events without an input change "
              f"in their segment: {counters['output events without an input change']:.0f}, unknown values: "
              f"{counters['unknown transitions']:.0f}", ""]
    spread_passed, spread_line = spread_check()
    lines += [spread_line, ""]
    if not spread_passed:
        failed.append(spread_line)
    lines.append(f"Peaks: the rising clock arrives {early:.0f} to {late:.0f} ps after the port's rising edge, clock "
                 f"to output up to {clock_to_output:.0f} ps, the falling clock {fall_early:.0f} to {fall_late:.0f} ps "
                 f"after the port's falling edge")
    lines.append("cycle  peak ps  peak mA  mean mA  window")
    for cycle, offset, peak, mean, inside in peaks:
        lines.append(f"{cycle:5d}  {offset:7.0f}  {1000 * peak:7.1f}  {1000 * mean:7.1f}  {inside or 'NONE'}")
        if not inside:
            failed.append(f"the peak of cycle {cycle} lies {offset:.0f} ps after the port's edge, outside the clock arrivals")
    lines.append("")
    lines += [f"FAIL: {message}" for message in failed] or [f"PASS {case}"]
    with open(os.path.join(arguments.out, "events.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"({elapsed(start_time)})")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    measure = commands.add_parser("measure", help="the weighted toggle measure of the selection run")
    measure.add_argument("--netlist", required=True)
    measure.add_argument("--liberty", action="append", required=True)
    measure.add_argument("--scope", required=True)
    measure.add_argument("--instance-power", required=True, help="the timer's instance report of the workload")
    measure.add_argument("--pin-activity", required=True, help="the pin activity that gave that report")
    measure.add_argument("--out", required=True)

    select = commands.add_parser("select", help="candidate cycles from the selection run's measure")
    select.add_argument("--measure", required=True, help="the selection run's measure of each cycle in J")
    select.add_argument("--start-ps", type=int, required=True)
    select.add_argument("--period-ps", type=int, required=True)
    select.add_argument("--cycles", type=int, required=True)
    select.add_argument("--candidates", type=int, default=12)
    select.add_argument("--random", type=int, default=4)
    select.add_argument("--seed", type=int, default=1)
    select.add_argument("--out", required=True)

    events = commands.add_parser("events", help="charge of every pin event in the chosen cycles")
    events.add_argument("--netlist", required=True)
    events.add_argument("--liberty", action="append", required=True)
    events.add_argument("--def", dest="def_file", required=True)
    events.add_argument("--spef", required=True)
    events.add_argument("--sdc", required=True)
    events.add_argument("--pin-timing", required=True, help="pins.tsv of the timer's timing session")
    events.add_argument("--scope", required=True)
    events.add_argument("--vcd", required=True)
    events.add_argument("--candidates", required=True, help="the selection's candidates.json")
    events.add_argument("--cycles-from", help="cycles.json of another corner, whose kept cycles are taken")
    events.add_argument("--corner", required=True)
    events.add_argument("--workload", required=True)
    events.add_argument("--edge-ps", type=int, required=True, help="the rising clock edge at the port in a cycle")
    events.add_argument("--bin-ps", type=int, default=10)
    events.add_argument("--keep-within", type=float, default=0.03)
    events.add_argument("--keep-least", type=int, default=4)
    events.add_argument("--keep-most", type=int, default=4)
    events.add_argument("--limit-pct", type=float, default=2.0)
    events.add_argument("--warm-up-ps", type=int, default=2000)
    events.add_argument("--weighting", choices=("timer", "events"), default="timer",
                        help="when-state weights of the charge put in the bins")
    events.add_argument("--unknown-limit", type=float, default=0.01,
                        help="share of the when-states that may be unknown at their events, and then count half")
    events.add_argument("--openroad", default="openroad -threads 2 -no_init -exit")
    events.add_argument("--reuse-session", action="store_true")
    events.add_argument("--peak-only", action="store_true", help="check the peaks alone, without the timer")
    events.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"measure": command_measure, "select": command_select, "events": command_events}[arguments.command](arguments)


if __name__ == "__main__":
    main()
