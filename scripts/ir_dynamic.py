#!/usr/bin/env python3
"""Dynamic supply drop: both rails of the block grid in one transient network, driven by each cell's current in time."""

import argparse
import csv
import ctypes
import hashlib
import json
import os
import re
import resource
import shutil
import struct
import subprocess
import sys
import tempfile
import time
import zlib
from collections import defaultdict

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

import ir_regions
import ir_sustained

RAILS = ("VDD", "VSS")
CASES = ("virus_typical", "virus_fast", "sustained_typical", "sustained_fast")
EVENT_ARRAYS = ("corner", "workload", "supply_v", "period_ps", "bin_ps", "segment_start_ps", "segment_bins",
                "segment_cycle", "segment_report_from_bin", "instance", "static_a", "row_ptr", "bin", "charge_c",
                "power_analysis_w", "energy_event_j", "clock_arrival_ps")
CAPACITANCE_COLUMNS = ("cell", "state", "corner", "supply_v", "temperature_c", "capacitance_ff")
DECAP_CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
MACROS = ("RM_IHPSG13_",)
DOT_LINES = (".OPTION", ".OP", ".SAVE", ".END")
RESISTOR = re.compile(r"^R\S+ (\S+) (\S+) R=(\S+)$")
SOURCE = re.compile(r"^([IV])\S+ (\S+) 0 DC (\S+)$")
SINK = re.compile(r"^\* Sink for (\S+)/(\S+)$")
NODE = re.compile(r"^(Node|ITermNode|BPinNode)_(\w+?)_(-?\d+)_(-?\d+)$")

# Nodes without load that join at most this many others are eliminated before the solve. Eliminating nodes
# of three or four links as well leaves a larger network, because of the links that each one adds.
ELIMINATED_DEGREE = 2


class InputError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Solver networks

class Rail:
    """One rail's network as the grid solver wrote it: conductances, tap nodes and the sinks it named."""

    def __init__(self, path, name):
        if not os.path.isfile(path):
            raise InputError(f"no {name} network at {path}")
        self.name = name
        self.path = path
        self.index = {}
        self.sinks = {}
        self.fixed = {}
        first, second, conductance = [], [], []
        node = self.index.setdefault
        ended = False
        pending_sink = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                kind = line[:1]
                if kind == "R":
                    match = RESISTOR.match(line)
                    if match is None:
                        raise InputError(f"{path}:{number}: unreadable line '{line}'")
                    a, b, value = match.groups()
                    ohms = float(value)
                    if not ohms > 0:
                        raise InputError(f"{path}:{number}: resistance {value}")
                    first.append(node(a, len(self.index)))
                    second.append(node(b, len(self.index)))
                    conductance.append(1.0 / ohms)
                elif kind and kind in "IV":
                    match = SOURCE.match(line)
                    if match is None:
                        raise InputError(f"{path}:{number}: unreadable line '{line}'")
                    source, node_name, value = match.groups()
                    if source == "V":
                        self.fixed[node(node_name, len(self.index))] = float(value)
                    else:
                        if pending_sink is None:
                            raise InputError(f"{path}:{number}: a sink without its comment")
                        self.sinks[pending_sink] = node_name
                        pending_sink = None
                elif kind == "*":
                    match = SINK.match(line)
                    if match:
                        pending_sink = (ir_regions.plain(match.group(1)), match.group(2))
                elif line.split()[:1] and line.split()[0] in DOT_LINES:
                    ended = ended or line.strip() == ".END"
                elif line.strip():
                    raise InputError(f"{path}:{number}: unreadable line '{line}'")
        if not ended or not conductance or not self.fixed:
            raise InputError(f"{path} holds no complete network (resistors, sources and .END)")
        # The decks must not be swapped, because the taps are held at the supply by rail.
        levels = set(self.fixed.values())
        if (name == "VSS") != (levels == {0.0}) or len(levels) != 1:
            raise InputError(f"{path}: the sources stand at {sorted(levels)} V, which is not a {name} network")
        self.names = list(self.index)
        for node_name in self.names:
            if NODE.match(node_name) is None:
                raise InputError(f"{path}: node name '{node_name}' is not the solver's")
        count = len(self.names)
        first, second, conductance = np.array(first), np.array(second), np.array(conductance)
        self.edges = (first, second, conductance)
        laplacian = sparse.coo_matrix(
            (np.concatenate([conductance, conductance, -conductance, -conductance]),
             (np.concatenate([first, second, first, second]), np.concatenate([first, second, second, first]))),
            shape=(count, count)).tocsr()
        self.is_fixed = np.zeros(count, dtype=bool)
        self.is_fixed[list(self.fixed)] = True
        self.free = np.flatnonzero(~self.is_fixed)
        self.position = -np.ones(count, dtype=np.int64)
        self.position[self.free] = np.arange(len(self.free))
        self.conductance = laplacian[self.free][:, self.free].tocsc()

    def tap_matrix(self, taps, units):
        """Conductance from each tap's nodes to each free node, so that the tap currents are this times the drop."""
        nodes = np.flatnonzero(self.is_fixed)
        tap_of = -np.ones(len(self.names), dtype=np.int64)
        for node in nodes:
            x, y = (int(value) / units for value in self.names[node].rsplit("_", 2)[1:])
            inside = [number for number, (x1, y1, x2, y2) in enumerate(taps) if x1 <= x <= x2 and y1 <= y <= y2]
            if len(inside) != 1:
                raise InputError(f"{self.path}: source node {self.names[node]} lies on {len(inside)} taps")
            tap_of[node] = inside[0]
        first, second, conductance = self.edges
        rows, columns, values = [], [], []
        for a, b in ((first, second), (second, first)):
            keep = self.is_fixed[a] & ~self.is_fixed[b]
            rows.append(tap_of[a[keep]])
            columns.append(self.position[b[keep]])
            values.append(conductance[keep])
        matrix = sparse.coo_matrix((np.concatenate(values), (np.concatenate(rows), np.concatenate(columns))),
                                   shape=(len(taps), len(self.free))).tocsr()
        unused = [number for number in range(len(taps)) if number not in set(tap_of[nodes])]
        if unused:
            raise InputError(f"{self.path}: taps {unused} have no source node")
        return matrix


# Library and layout

def read_lef(paths):
    """Size, class and supply pin boxes (dbu) of every cell."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF at {path}")
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"use": None, "boxes": []}
                elif pin and words[0] == "USE":
                    cells[macro]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    cells[macro]["pins"][pin]["boxes"].append(tuple(round(float(value) * 1000) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


def placed_box(box, orientation, width, height, x, y):
    x1, y1, x2, y2 = box
    if orientation == "N":
        points = (x1, y1, x2, y2)
    elif orientation == "FS":
        points = (x1, height - y2, x2, height - y1)
    elif orientation == "S":
        points = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        points = (width - x2, y1, width - x1, y2)
    else:
        raise InputError(f"orientation {orientation} is not handled")
    return (x + points[0], y + points[1], x + points[2], y + points[3])


def terminal_node(cell, pin, orientation, x, y):
    """The solver's node of a placed supply pin: the mean of its boxes' corners, rounded down, on Metal1."""
    width, height = cell["size"]
    boxes = [placed_box(box, orientation, width, height, x, y) for box in cell["pins"][pin]["boxes"]]
    if not boxes:
        raise InputError(f"supply pin {pin} has no shapes")
    count = 2 * len(boxes)
    return (f"ITermNode_Metal1_{sum(box[0] + box[2] for box in boxes) // count}_"
            f"{sum(box[1] + box[3] for box in boxes) // count}")


def map_terminals(components, cells, rails, loaded):
    """Node of each supply pin of every instance on each rail, checked against the network both ways.

    An instance in loaded (one that draws current or holds capacitance) must have a node of its own on every
    supply pin. Two instances without load may share a node: abutting fill cells in neighbouring rows put their
    rail pins on the same point, and the solver makes one node of them, and so may an instance without load
    and one with it."""
    terminals = {rail.name: defaultdict(list) for rail in rails}
    owners = {rail.name: defaultdict(list) for rail in rails}
    problems = []
    for name, cell_name, x, y, orientation in components:
        cell = cells.get(cell_name)
        if cell is None:
            raise InputError(f"instance {name} is a {cell_name}, which no LEF defines")
        for pin, shape in cell["pins"].items():
            rail = {"POWER": "VDD", "GROUND": "VSS"}.get(shape["use"])
            if rail is None:
                continue
            node = terminal_node(cell, pin, orientation, x, y)
            terminals[rail][name].append((pin, node))
            owners[rail][node].append(name)

    for rail in rails:
        network = set(name for name in rail.names if name.startswith("ITermNode_"))
        claimed = set(owners[rail.name])
        missing = claimed - network
        for node in sorted(missing)[:5]:
            problems.append(f"{rail.name}: {', '.join(owners[rail.name][node])} has no node {node} in the network")
        if len(missing) > 5:
            problems.append(f"{rail.name}: {len(missing) - 5} more pins have no node in the network")
        orphans = network - claimed
        for node in sorted(orphans)[:5]:
            problems.append(f"{rail.name}: network node {node} belongs to no instance")
        if len(orphans) > 5:
            problems.append(f"{rail.name}: {len(orphans) - 5} more network nodes belong to no instance")
        # A fill cell may share a node with an abutting cell that draws current (the release 2.3 layout has an
        # antenna cell on the same VSS point as a filler): the node then carries that one cell's load. Two
        # loaded instances on one node would merge their loads, and fail.
        shared = [(node, names) for node, names in owners[rail.name].items()
                  if sum(name in loaded for name in names) > 1]
        for node, names in shared[:5]:
            problems.append(f"{rail.name}: node {node} is mapped to {len(names)} instances ({', '.join(names[:3])})")
        if len(shared) > 5:
            problems.append(f"{rail.name}: {len(shared) - 5} more nodes are mapped to several loaded instances")
        for (name, pin), node in rail.sinks.items():
            mine = dict(terminals[rail.name].get(name, []))
            if mine.get(pin) != node:
                problems.append(f"{rail.name}: the network's sink of {name}/{pin} is {node}, the layout gives "
                                f"{mine.get(pin)}")
                break
    if problems:
        raise InputError("instance mapping failed:\n  " + "\n  ".join(problems))
    return terminals


# Inputs of the run

def read_capacitance(path, corner, scale=1.0):
    """Capacitance between the rails in farads by cell at one corner, the mean over its measured states."""
    if not os.path.isfile(path):
        raise InputError(f"no capacitance table at {path}")
    values = defaultdict(list)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != CAPACITANCE_COLUMNS:
            raise InputError(f"{path} has columns {reader.fieldnames}, not {', '.join(CAPACITANCE_COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                value = float(row["capacitance_ff"])
                float(row["supply_v"])
                float(row["temperature_c"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: unreadable row {row}") from None
            if not value >= 0 or not row["cell"]:
                raise InputError(f"{path}:{number}: unreadable row {row}")
            if row["corner"] == corner:
                values[(row["cell"], row["state"] == "mean")].append(value)
    # A row of state "mean" is the writer's own mean, used only where no state is listed.
    table = {}
    for (cell, summary), found in values.items():
        if not summary or (cell, False) not in values:
            table[cell] = scale * 1e-15 * sum(found) / len(found)
    return table


def load_events(path):
    if not os.path.isfile(path):
        raise InputError(f"no events file at {path}")
    with np.load(path, allow_pickle=False) as stored:
        missing = [name for name in EVENT_ARRAYS if name not in stored.files]
        if missing:
            raise InputError(f"{path} lacks the arrays {', '.join(missing)}")
        events = {name: stored[name] for name in EVENT_ARRAYS}
    count = len(events["instance"])
    segments = len(events["segment_bins"])
    shapes = {"static_a": (count,), "power_analysis_w": (count,), "energy_event_j": (count,), "row_ptr": (count + 1,),
              "segment_start_ps": (segments,), "segment_cycle": (segments,), "segment_report_from_bin": (segments,),
              "clock_arrival_ps": (segments, 2), "charge_c": events["bin"].shape}
    for name, shape in shapes.items():
        if events[name].shape != shape:
            raise InputError(f"{path}: {name} has shape {events[name].shape}, not {shape}")
    if events["row_ptr"][0] != 0 or events["row_ptr"][-1] != len(events["bin"]) or np.any(np.diff(events["row_ptr"]) < 0):
        raise InputError(f"{path}: row_ptr does not index bin and charge_c")
    total = int(events["segment_bins"].sum())
    if len(events["bin"]) and (events["bin"].min() < 0 or events["bin"].max() >= total):
        raise InputError(f"{path}: a bin lies outside the {total} bins of the segments")
    if not np.all(np.isfinite(events["charge_c"])) or not np.all(np.isfinite(events["static_a"])):
        raise InputError(f"{path}: a charge or leakage is not a number")
    if float(events["bin_ps"]) <= 0 or float(events["supply_v"]) <= 0:
        raise InputError(f"{path}: bin_ps and supply_v must be positive")
    events["instance"] = np.array([ir_regions.plain(str(name)).strip() for name in events["instance"]])
    if len(set(events["instance"])) != count:
        raise InputError(f"{path}: an instance is listed twice")
    return events


def segment_layout(events):
    """First global bin, bin count and first reported global bin of every segment."""
    offsets = np.concatenate([[0], np.cumsum(events["segment_bins"])[:-1]])
    layout = []
    for number, (offset, count, first) in enumerate(zip(offsets, events["segment_bins"],
                                                         events["segment_report_from_bin"])):
        offset, count, first = int(offset), int(count), int(first)
        # The writer may give the first reported bin within the segment or over all segments.
        reported = first if offset <= first < offset + count else offset + first
        if not offset < reported < offset + count:
            raise InputError(f"segment {number}: first reported bin {first} lies outside its {count} bins")
        layout.append((offset, count, reported))
    return layout


# The network of one case

class Network:
    """Both rails with the block's cells between them, in drops: VDD nodes below the supply, VSS nodes above 0.

    Nodes that neither carry a cell's current or capacitance nor are probed, and that join at most two other
    nodes, are eliminated exactly before any solve (fill pins, and rail segments between them). This halves
    the network, and every step's cost with it."""

    def __init__(self, rails, terminals, components, cells, region_of, loaded, taps=None):
        self.rails = rails
        vdd, vss = rails
        size = len(vdd.free) + len(vss.free)
        offset = {"VDD": 0, "VSS": len(vdd.free)}
        conductance = sparse.block_diag([vdd.conductance, vss.conductance], format="csr")
        self.components = components
        self.cells = cells
        self.region_of = region_of
        self._cells_by_name = {name: cell for name, cell, *_ in components}

        # Supply nodes of every instance
        pins_of = {}
        for name, cell_name, x, y, orientation in components:
            pins = {}
            for rail in rails:
                nodes = [rail.position[rail.index[node]] + offset[rail.name] for _, node in terminals[rail.name].get(name, [])]
                if any(node < offset[rail.name] for node in nodes):
                    raise InputError(f"{name} sits on a {rail.name} tap node")
                pins[rail.name] = nodes
            if pins["VDD"] or pins["VSS"]:
                if not pins["VDD"] or not pins["VSS"]:
                    raise InputError(f"{name} has a pin on one rail only")
                pins_of[name] = pins
        probed = [name for name in pins_of if cells[self.cell_of(name)]["class"] != "CORE SPACER"]
        kept = set(probed) | (set(loaded) & set(pins_of))
        keep = np.zeros(size, dtype=bool)
        for name in kept:
            for rail in RAILS:
                keep[pins_of[name][rail]] = True
        is_vdd = np.arange(size) < offset["VSS"]

        # Elimination in rounds of nodes that are not neighbours
        tap_matrix = sparse.csr_matrix((0, size)) if taps is None else taps
        alive = np.arange(size)
        started = size
        for _ in range(60):
            degree = np.diff(conductance.indptr) - 1
            candidate = ~keep & (degree <= ELIMINATED_DEGREE)
            coo = conductance.tocoo()
            clash = candidate[coo.row] & candidate[coo.col] & (coo.col < coo.row)
            chosen = candidate.copy()
            chosen[coo.row[clash]] = False
            if chosen.sum() < 0.002 * started:
                break
            gone = np.flatnonzero(chosen)
            stay = np.flatnonzero(~chosen)
            inverse = sparse.diags(1.0 / conductance.diagonal()[gone])
            link = conductance[stay][:, gone]
            conductance = (conductance[stay][:, stay] - link @ inverse @ link.T).tocsr()
            tap_matrix = (tap_matrix[:, stay] - tap_matrix[:, gone] @ inverse @ link.T).tocsr()
            keep, alive, is_vdd = keep[stay], alive[stay], is_vdd[stay]
        self.size = len(alive)
        self.full_size = size
        self.conductance = conductance.tocsc()
        self.taps = tap_matrix
        self.is_vdd = is_vdd
        where = -np.ones(size, dtype=np.int64)
        where[alive] = np.arange(len(alive))

        self.instance_index = {}
        self.pins = {}
        for name in pins_of:
            if name in kept:
                self.instance_index[name] = len(self.instance_index)
                self.pins[name] = {rail: [int(where[node]) for node in pins_of[name][rail]] for rail in RAILS}
        self.names = list(self.instance_index)

        # Probes: each VDD pin against the VSS pin, for every cell that is neither fill nor decap
        rows, columns, self.probe_instance = [], [], []
        for name in probed:
            vss_node = self.pins[name]["VSS"][0]
            for vdd_node in self.pins[name]["VDD"]:
                probe = len(self.probe_instance)
                rows += [probe, probe]
                columns += [vdd_node, vss_node]
                self.probe_instance.append(self.instance_index[name])
        self.probe_instance = np.array(self.probe_instance, dtype=np.int64)
        self.probes = sparse.csr_matrix((np.ones(len(rows)), (rows, columns)), shape=(len(self.probe_instance), self.size))

    def cell_of(self, name):
        return self._cells_by_name[name]

    def injection(self, names, skipped=()):
        """Node injection of a unit current drawn by each named instance from its VDD pins into its VSS pins.

        A macro's current is split evenly over its VDD pins, as the static analysis does. The columns of the
        skipped names stay empty."""
        rows, columns, values = [], [], []
        for column, name in enumerate(names):
            if column in skipped:
                continue
            pins = self.pins.get(name)
            if pins is None:
                raise InputError(f"instance {name} has no supply pins in the network")
            for rail in RAILS:
                share = 1.0 / len(pins[rail])
                for node in pins[rail]:
                    rows.append(node)
                    columns.append(column)
                    values.append(share)
        return sparse.csr_matrix((values, (rows, columns)), shape=(self.size, len(names)))

    def capacitance(self, farads):
        """Capacitance matrix of the drops from a capacitance per instance (names to farads)."""
        rows, columns, values = [], [], []
        for name, value in farads.items():
            vdd_node, vss_node = self.pins[name]["VDD"][0], self.pins[name]["VSS"][0]
            for a in (vdd_node, vss_node):
                for b in (vdd_node, vss_node):
                    rows.append(a)
                    columns.append(b)
                    values.append(value)
        return sparse.csc_matrix((values, (rows, columns)), shape=(self.size, self.size))



# Forward and back sweeps over a sparse LU factor in compressed columns, compiled once a run
SWEEPS = r"""
#include <stdint.h>

void solve_lower_unit(int64_t size, const int32_t *start, const int32_t *row, const double *value, double *x)
{
    for (int64_t column = 0; column < size; column++) {
        double known = x[column];
        if (known == 0.0)
            continue;
        for (int32_t entry = start[column]; entry < start[column + 1]; entry++)
            x[row[entry]] -= value[entry] * known;
    }
}

void solve_upper(int64_t size, const int32_t *start, const int32_t *row, const double *value,
                 const double *diagonal, double *x)
{
    for (int64_t column = size - 1; column >= 0; column--) {
        double known = x[column] / diagonal[column];
        x[column] = known;
        if (known == 0.0)
            continue;
        for (int32_t entry = start[column]; entry < start[column + 1]; entry++)
            x[row[entry]] -= value[entry] * known;
    }
}
"""


class Factor:
    """Sparse LU of a symmetric matrix, solved by the compiled column sweeps above where a C compiler is
    found. The library's own solve spends most of its time on tiny dense blocks, because the
    grid's factor has few wide supernodes, and the sweeps are several times faster on it."""

    library = None

    def __init__(self, matrix):
        self.lu = linalg.splu(matrix.tocsc(), permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                              options={"SymmetricMode": True})
        self.sweeps = self.load()
        if self.sweeps is None:
            return
        lower = sparse.tril(self.lu.L, k=-1, format="csc")
        upper = self.lu.U.tocsc()
        self.diagonal = np.ascontiguousarray(upper.diagonal())
        upper = sparse.triu(upper, k=1, format="csc")
        self.lower = [np.ascontiguousarray(part) for part in (lower.indptr.astype(np.int32),
                                                               lower.indices.astype(np.int32), lower.data)]
        self.upper = [np.ascontiguousarray(part) for part in (upper.indptr.astype(np.int32),
                                                               upper.indices.astype(np.int32), upper.data)]
        self.size = matrix.shape[0]

        # The sweeps must agree with the library's own solve before they are trusted. The library's factor is
        # then dropped, to halve the memory.
        trial = np.random.default_rng(1).random(self.size)
        expected = self.lu.solve(trial)
        self.perm_r, self.perm_c = self.lu.perm_r.copy(), self.lu.perm_c.copy()
        if np.abs(self.solve(trial) - expected).max() > 1e-9 * np.abs(expected).max():
            raise InputError("the compiled triangular solves disagree with the sparse library")
        del self.lu

    @classmethod
    def load(cls):
        if cls.library is None:
            folder = tempfile.mkdtemp(prefix="ir_sweeps_")
            source = os.path.join(folder, "sweeps.c")
            target = os.path.join(folder, "sweeps.so")
            with open(source, "w") as handle:
                handle.write(SWEEPS)
            try:
                built = subprocess.run(["cc", "-O2", "-shared", "-fPIC", "-o", target, source],
                                       capture_output=True, text=True).returncode == 0
            except OSError:
                built = False
            if not built:
                shutil.rmtree(folder)
                print("note: no compiled triangular solves, the sparse library's own solve is used")
                cls.library = False
            else:
                library = ctypes.CDLL(target)
                shutil.rmtree(folder)
                pointer = np.ctypeslib.ndpointer
                for name, count in (("solve_lower_unit", 2), ("solve_upper", 3)):
                    function = getattr(library, name)
                    function.restype = None
                    function.argtypes = [ctypes.c_int64, pointer(np.int32), pointer(np.int32)] + \
                        [pointer(np.float64)] * count
                cls.library = library
        return cls.library or None

    def solve(self, right):
        if self.sweeps is None:
            return self.lu.solve(right)
        work = np.empty(self.size)
        work[self.perm_r] = right
        self.sweeps.solve_lower_unit(self.size, *self.lower, work)
        self.sweeps.solve_upper(self.size, *self.upper, self.diagonal, work)
        return work[self.perm_c]


def instance_capacitance(network, table, with_decap):
    """Capacitance of every instance that has a measured value. Each decap cell in the layout must be measured."""
    farads = {}
    for name in network.names:
        cell = network.cell_of(name)
        if cell.startswith(MACROS):
            continue
        if cell in DECAP_CELLS:
            if cell not in table:
                raise InputError(f"the capacitance table has no row for {cell} at this corner")
            if with_decap:
                farads[name] = table[cell]
        elif cell in table:
            farads[name] = table[cell]
    return farads


class Transient:
    """Backward Euler on the drops: (G + C/h) s' = (C/h) s + i, one factorization for every step."""

    def __init__(self, network, capacitance, step_s):
        self.network = network
        self.step_s = step_s
        self.capacitance_h = (capacitance / step_s).tocsr()
        self.solver = Factor(network.conductance + capacitance / step_s)

    def step(self, state, injection):
        return self.solver.solve(self.capacitance_h @ state + injection)


class Static:
    """Static solutions. The rails share no node, so one factorization serves both."""

    def __init__(self, network):
        self.network = network
        self.solver = Factor(network.conductance)

    def solve(self, injection):
        return self.solver.solve(injection)


# One case

def case_inputs(network, events, scale):
    """Node injection of every bin (CSC, one column a bin) and of the leakage, both at the case's scale."""
    # Fill cells draw nothing, and the grid analysis gives them no node of their own. Any other instance must
    # have one.
    names = list(events["instance"])
    mapped = np.array([name in network.instance_index for name in names])
    loaded = (np.diff(events["row_ptr"]) > 0) | (events["static_a"] > 0)
    unknown = np.flatnonzero(~mapped & loaded)
    if len(unknown):
        raise InputError(f"{len(unknown)} instances of the events draw current and are not mapped to the network, "
                         f"such as {names[unknown[0]]}")
    step_s = float(events["bin_ps"]) * 1e-12
    total = int(events["segment_bins"].sum())
    currents = sparse.csr_matrix((events["charge_c"] / step_s, events["bin"], events["row_ptr"]),
                                 shape=(len(names), total))
    injection = network.injection(names, skipped=set(np.flatnonzero(~mapped).tolist()))
    per_bin = (scale * (injection @ currents)).tocsc()
    per_bin.sort_indices()
    leakage = scale * (injection @ events["static_a"])
    return currents, injection, per_bin, leakage


def column(matrix, number, size):
    result = np.zeros(size)
    start, end = matrix.indptr[number], matrix.indptr[number + 1]
    result[matrix.indices[start:end]] = matrix.data[start:end]
    return result


def run_segment(network, transient, static, per_bin, leakage, segment, taps=None, split=1, keep=(), initial=None):
    """Step one segment from the static solution of its first bin's current and the leakage, or from initial.

    Returns each probe's peak drop over the reported bins, the bin of that peak, its mean over them, the
    waveform rows of the reported bins (bin, tap currents, injected and capacitor current) and the states after
    the bins in keep."""
    offset, count, reported = segment
    vdd_rows = network.is_vdd
    state = static.solve(column(per_bin, offset, network.size) + leakage) if initial is None else initial
    peak = np.full(network.probes.shape[0], -np.inf)
    peak_bin = np.zeros(network.probes.shape[0], dtype=np.int64)
    total = np.zeros(network.probes.shape[0])
    rows = []
    kept = {}
    started = time.time()
    for number in range(offset, offset + count):
        if number > offset and (number - offset) % 500 == 0 and count >= 1000:
            print(f"  bin {number - offset} of {count}, {(time.time() - started) / (number - offset):.3f} s a bin",
                  flush=True)
        injection = column(per_bin, number, network.size) + leakage
        before = state
        for _ in range(split):
            state = transient.step(state, injection)
        if number in keep:
            kept[number] = state.copy()
        if number < reported:
            continue
        drop = network.probes @ state
        higher = drop > peak
        peak[higher] = drop[higher]
        peak_bin[higher] = number
        total += drop
        if taps is not None:
            delivered = (transient.capacitance_h @ (state - before))[vdd_rows].sum() / split
            rows.append(np.concatenate([[number, injection[vdd_rows].sum(), delivered], taps @ state]))
    return peak, peak_bin, total / (offset + count - reported), rows, kept


def tap_geometry(def_path):
    """The ten taps in um, VDD first, each rail from west to east, with a name such as VDD_N1."""
    box, taps = ir_sustained.die_and_taps(def_path)
    named = []
    for rail in RAILS:
        mine = sorted((tap for tap in taps if tap[0] == rail), key=lambda tap: tap[1])
        if len(mine) != 5:
            raise InputError(f"{def_path} has {len(mine)} {rail} taps on TopMetal2, not five")
        north = south = 0
        for _, x1, y1, x2, y2 in mine:
            if y1 > (box[1] + box[3]) / 2:
                north += 1
                label = f"{rail}_N{north}"
            else:
                south += 1
                label = f"{rail}_S{south}"
            named.append((label, rail, (x1, y1, x2, y2)))
    return box, named


class Case:
    """Everything one solve needs, read and checked."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.events = load_events(arguments.events)
        self.corner = str(self.events["corner"])
        self.supply_v = float(self.events["supply_v"])
        self.workload = str(self.events["workload"])
        self.scale = arguments.margin if self.workload == "virus" else 1.0
        self.step_s = float(self.events["bin_ps"]) * 1e-12
        self.layout = segment_layout(self.events)
        self.components, self.units = ir_regions.read_components(arguments.def_file)
        self.region_of = ir_regions.regions(arguments.def_file, self.components)
        self.cells = read_lef(arguments.lef)
        self.table = read_capacitance(arguments.capacitance, self.corner, arguments.capacitance_scale)
        unmeasured = {cell for _, cell, *_ in self.components if cell in DECAP_CELLS} - set(self.table)
        if unmeasured:
            raise InputError(f"{arguments.capacitance} has no {self.corner} row for {', '.join(sorted(unmeasured))}")
        self.rails = [Rail(path, name) for path, name in zip(arguments.network, RAILS)]
        drawing = self.events["instance"][(np.diff(self.events["row_ptr"]) > 0) | (self.events["static_a"] != 0)]
        measured = {name for name, cell, *_ in self.components if cell in self.table or cell in DECAP_CELLS}
        self.terminals = map_terminals(self.components, self.cells, self.rails, set(drawing) | measured)
        self.box, self.taps = tap_geometry(arguments.def_file)
        blocks = []
        for rail in self.rails:
            boxes = [box for label, name, box in self.taps if name == rail.name]
            blocks.append(rail.tap_matrix(boxes, self.units))
        if getattr(arguments, "decap", "with") == "without":
            measured = {name for name in measured if self.cell_of(name) not in DECAP_CELLS}
        self.network = Network(self.rails, self.terminals, self.components, self.cells, self.region_of,
                               set(drawing) | measured, sparse.block_diag(blocks, format="csr"))

        # The rails' own tables are not needed once the network stands.
        for rail in self.rails:
            rail.index = rail.names = rail.edges = rail.conductance = rail.position = None
        self.terminals = None

    def cell_of(self, name):
        if not hasattr(self, "_cells_by_name"):
            self._cells_by_name = {name: cell for name, cell, *_ in self.components}
        return self._cells_by_name[name]

    def centre(self):
        """Centre of every instance in um."""
        result = {}
        for name, cell, x, y, orientation in self.components:
            width, height = self.cells[cell]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            result[name] = ((x + width / 2) / self.units, (y + height / 2) / self.units)
        return result


def region_worst(values, regions, names):
    worst = {}
    for region in ir_regions.REGIONS:
        chosen = np.flatnonzero(regions == region)
        if len(chosen):
            best = chosen[np.argmax(values[chosen])]
            worst[region] = (float(values[best]), int(best))
    return worst


def charge_check(case, currents, reported_bins):
    """Each region's event current over the reported bins and its leakage, times the supply, against the power."""
    window_s = len(reported_bins) * case.step_s
    mask = np.zeros(currents.shape[1])
    mask[reported_bins] = 1.0
    mean = currents @ mask * case.step_s / window_s + case.events["static_a"]
    rows = {}
    for region in ir_regions.REGIONS + ("block",):
        chosen = np.array([region == "block" or case.region_of.get(name) == region for name in case.events["instance"]])
        event_w = float(case.supply_v * mean[chosen].sum())
        analysis_w = float(case.events["power_analysis_w"][chosen].sum())
        gap = abs(event_w - analysis_w) / analysis_w if analysis_w > 0 else (0.0 if event_w == 0 else float("inf"))
        rows[region] = {"event_mw": 1000 * event_w, "analysis_mw": 1000 * analysis_w, "gap": gap}
    return rows, mean


def solve(arguments):
    started = time.time()
    case = Case(arguments)
    network = case.network
    print(f"read in {time.time() - started:.0f} s: {len(network.names)} instances on {network.size} nodes "
          f"({network.full_size} before elimination), "
          f"{network.probes.shape[0]} probes, {len(case.layout)} segments")

    farads = instance_capacitance(network, case.table, arguments.decap == "with")
    capacitance = network.capacitance(farads)
    currents, injection, per_bin, leakage = case_inputs(network, case.events, case.scale)
    reported_bins = np.concatenate([np.arange(reported, offset + count) for offset, count, reported in case.layout])

    # Charge check
    charges, mean_current = charge_check(case, currents, reported_bins)
    failures = []
    for region, row in charges.items():
        if row["gap"] > arguments.charge_tolerance:
            failures.append(f"charge check: {region} draws {row['event_mw']:.3f} mW in events, the power analysis "
                            f"gives {row['analysis_mw']:.3f} mW ({100 * row['gap']:.2f}% apart)")

    # Transient
    started_solve = time.time()
    static = Static(network)
    transient = Transient(network, capacitance, case.step_s)
    print(f"factored in {time.time() - started_solve:.0f} s")
    peaks, peak_bins, cycle_means, rows = [], [], [], []
    before_report = {}
    for number, segment in enumerate(case.layout):
        keep = {segment[2] - 1} if number == 0 and arguments.halve else ()
        peak, peak_bin, cycle_mean, segment_rows, kept = run_segment(network, transient, static, per_bin, leakage,
                                                                     segment, taps=network.taps, keep=keep)
        before_report.update(kept)
        peaks.append(peak)
        peak_bins.append(peak_bin)
        cycle_means.append(cycle_mean)
        rows += segment_rows
    peaks, peak_bins, cycle_means = np.array(peaks), np.array(peak_bins), np.array(cycle_means)
    chosen_segment = peaks.argmax(axis=0)
    probe_peak = peaks.max(axis=0)
    probe_bin = peak_bins[chosen_segment, np.arange(peaks.shape[1])]
    probe_cycle = cycle_means.max(axis=0)
    steps = int(sum(count for _, count, _ in case.layout))
    print(f"{steps} steps in {time.time() - started_solve:.0f} s")

    # Static drop of the window's mean current
    window_drop = network.probes @ static.solve(case.scale * (injection @ mean_current))

    # Step check
    # The reported cycle of the first segment again at half the step, from the state that the full step
    # reached at its start, so that the warm-up is not solved twice.
    halving = None
    if arguments.halve:
        started_half = time.time()
        offset, count, reported = case.layout[0]
        half = Transient(network, capacitance, case.step_s / 2)
        half_peak, *_ = run_segment(network, half, static, per_bin, leakage, (reported, offset + count - reported, reported),
                                    split=2, initial=before_report[reported - 1])
        halving = {"segment": 0, "peak_mv": 1000 * float(peaks[0].max()), "half_step_peak_mv": 1000 * float(half_peak.max()),
                   "largest_probe_change_mv": 1000 * float(np.abs(half_peak - peaks[0]).max()),
                   "seconds": time.time() - started_half}
        halving["change"] = abs(halving["half_step_peak_mv"] - halving["peak_mv"]) / halving["half_step_peak_mv"]
        print(f"half step on the reported cycle of segment 0: peak {halving['peak_mv']:.3f} mV at "
              f"{case.step_s * 1e12:g} ps, {halving['half_step_peak_mv']:.3f} mV at {case.step_s * 5e11:g} ps "
              f"({100 * halving['change']:.2f}% apart, largest change at one cell "
              f"{halving['largest_probe_change_mv']:.3f} mV)")

    # Figures by region
    centre = case.centre()
    probe_names = [network.names[index] for index in network.probe_instance]
    probe_regions = np.array([case.region_of[name] for name in probe_names])
    offsets = np.array([offset for offset, _, _ in case.layout])
    starts = case.events["segment_start_ps"]
    arrivals = case.events["clock_arrival_ps"]
    limit_v = arguments.limit_pct / 100 * case.supply_v

    def when(probe):
        segment = int(chosen_segment[probe])
        at_ps = float(starts[segment] + (probe_bin[probe] - offsets[segment] + 1) * float(case.events["bin_ps"]))
        after = at_ps - arrivals[segment][arrivals[segment] <= at_ps].max() if np.any(arrivals[segment] <= at_ps) else None
        return at_ps, after

    regions = {}
    peak_worst = region_worst(probe_peak, probe_regions, probe_names)
    cycle_worst = region_worst(probe_cycle, probe_regions, probe_names)
    window_worst = region_worst(window_drop, probe_regions, probe_names)
    for region in ir_regions.REGIONS:
        if region not in peak_worst:
            continue
        value, probe = peak_worst[region]
        name = probe_names[probe]
        at_ps, after = when(probe)
        regions[region] = {
            "peak_mv": 1000 * value, "peak_pct": 100 * value / case.supply_v, "instance": name,
            "x_um": centre[name][0], "y_um": centre[name][1], "time_ps": at_ps, "after_clock_ps": after,
            "cycle_mean_mv": 1000 * cycle_worst[region][0], "window_static_mv": 1000 * window_worst[region][0],
        }
    worst_probe = int(np.argmax(probe_peak))
    worst_name = probe_names[worst_probe]
    at_ps, after = when(worst_probe)
    block = {"peak_mv": 1000 * float(probe_peak.max()), "peak_pct": 100 * float(probe_peak.max()) / case.supply_v,
             "instance": worst_name, "x_um": centre[worst_name][0], "y_um": centre[worst_name][1],
             "time_ps": at_ps, "after_clock_ps": after, "cycle_mean_mv": 1000 * float(probe_cycle.max()),
             "window_static_mv": 1000 * float(window_drop.max())}
    if arguments.decap == "with" and probe_peak.max() > limit_v:
        failures.append(f"peak effective drop {block['peak_mv']:.2f} mV ({block['peak_pct']:.2f}% of "
                        f"{case.supply_v:g} V) at ({block['x_um']:.1f}, {block['y_um']:.1f}) um, {worst_name}, "
                        f"over the {arguments.limit_pct:g}% target")

    # Capacitance and grid resistance for the power model
    decap = defaultdict(float)
    logic = defaultdict(float)
    for name, value in farads.items():
        target = decap if network.cell_of(name) in DECAP_CELLS else logic
        target[case.region_of[name]] += value
    resistance = {}
    for rail in RAILS:
        on_rail = network.is_vdd if rail == "VDD" else ~network.is_vdd
        for region in ir_regions.REGIONS + ("block",):
            chosen = np.array([region == "block" or case.region_of.get(name) == region for name in case.events["instance"]])
            load = (injection @ (mean_current * chosen)) * on_rail
            if load.sum() <= 0:
                continue
            load = load / load.sum()
            resistance[f"{rail} {region}"] = float(load @ static.solve(load))

    # Results
    inputs = {"def": arguments.def_file, "vdd_network": arguments.network[0], "vss_network": arguments.network[1],
              "events": arguments.events, "capacitance": arguments.capacitance}
    result = {
        "case": arguments.case, "decap": arguments.decap, "corner": case.corner, "workload": case.workload,
        "supply_v": case.supply_v, "scale": case.scale, "bin_ps": float(case.events["bin_ps"]),
        "method": "backward Euler", "limit_pct": arguments.limit_pct, "segments": len(case.layout),
        "reported_bins": int(len(reported_bins)), "steps": steps, "block": block, "regions": regions,
        "charge": charges, "halving": halving,
        "capacitance_nf": {region: {"decap": 1e9 * decap[region], "logic": 1e9 * logic[region]}
                           for region in ir_regions.REGIONS},
        "resistance_ohm": resistance, "taps": [(label, rail, box) for label, rail, box in case.taps],
        "decap_instances": sum(network.cell_of(name) in DECAP_CELLS for name in farads),
        "logic_instances_with_capacitance": sum(network.cell_of(name) not in DECAP_CELLS for name in farads),
        "macros_without_capacitance": sum(network.cell_of(name).startswith(MACROS) for name in network.names),
        "nodes": network.size, "nodes_before_elimination": network.full_size,
        "inputs": {key: {"path": os.path.abspath(path), "sha256": digest(path)} for key, path in inputs.items()},
        "seconds": time.time() - started, "failures": failures,
    }

    # Waveform rows by the end time of their bin
    waveform = np.array(rows)
    for number, (offset, count, reported) in enumerate(case.layout):
        inside = (waveform[:, 0] >= offset) & (waveform[:, 0] < offset + count)
        waveform[inside, 0] = starts[number] + (waveform[inside, 0] - offset + 1) * float(case.events["bin_ps"])

    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.join(arguments.out, f"{arguments.case}_{arguments.decap}_decap")
    np.savez_compressed(stem + ".npz", probe_x=np.array([centre[name][0] for name in probe_names]),
                        probe_y=np.array([centre[name][1] for name in probe_names]), probe_peak_v=probe_peak,
                        probe_cycle_v=probe_cycle, probe_window_v=window_drop,
                        probe_region=np.array([ir_regions.REGIONS.index(region) for region in probe_regions]),
                        waveform=waveform, instance_farads=np.array(list(farads.values())),
                        instance_with_farads=np.array(list(farads.keys())))
    result["peak_memory_gb"] = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    result["npz_sha256"] = digest(stem + ".npz")
    with open(stem + ".json", "w") as handle:
        json.dump(result, handle, indent=1)

    print_case(result)
    for failure in failures:
        print(f"fail: {failure}")
    print(f"ir-dynamic {arguments.case} {arguments.decap} decap: {'FAIL' if failures else 'PASS'} "
          f"({result['seconds']:.0f} s, {result['peak_memory_gb']:.1f} GB)")
    return 1 if failures else 0


def print_case(result):
    supply = result["supply_v"]
    print(f"{result['case']}, {result['decap']} decap: {result['corner']} corner at {supply:g} V, "
          f"{result['workload']} x{result['scale']:g}, {result['segments']} segments, {result['reported_bins']} "
          f"reported bins of {result['bin_ps']:g} ps")
    print(f"{'region':<20} {'peak mV':>8} {'peak %':>7} {'cycle mV':>9} {'static mV':>10} {'x um':>7} {'y um':>7} "
          f"{'after clock ps':>14}")
    for region, row in list(result["regions"].items()) + [("block", result["block"])]:
        after = f"{row['after_clock_ps']:.0f}" if row["after_clock_ps"] is not None else "-"
        print(f"{region:<20} {row['peak_mv']:>8.2f} {row['peak_pct']:>7.2f} {row['cycle_mean_mv']:>9.2f} "
              f"{row['window_static_mv']:>10.2f} {row['x_um']:>7.1f} {row['y_um']:>7.1f} {after:>14}")
    print(f"capacitance between the rails: {result['decap_instances']} decap cells and "
          f"{result['logic_instances_with_capacitance']} measured logic cells; other cells and the "
          f"{result['macros_without_capacitance']} macros count none, so it is a lower bound")
    print(f"{'charge check':<20} {'events mW':>10} {'analysis mW':>12} {'gap %':>7}")
    for region, row in result["charge"].items():
        print(f"{region:<20} {row['event_mw']:>10.3f} {row['analysis_mw']:>12.3f} {100 * row['gap']:>7.2f}")


# Proofs of the method

def tiny_inputs(folder, table_path, lef_paths, resistance):
    """One decap_8 between a VDD and a VSS tap, each through its own resistor: a DEF, both networks, events."""
    os.makedirs(folder, exist_ok=True)
    cells = read_lef(lef_paths)
    place = (100000, 100000)
    cell = cells["sg13g2_decap_8"]
    with open(os.path.join(folder, "tiny.def"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 200000 200000 ) ;\nCOMPONENTS 1 ;\n"
                     f"    - decap sg13g2_decap_8 + PLACED ( {place[0]} {place[1]} ) N ;\nEND COMPONENTS\n")
    nodes = {}
    for rail, pin_use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = next(pin for pin, shape in cell["pins"].items() if shape["use"] == pin_use)
        nodes[rail] = terminal_node(cell, pin, "N", *place)
        with open(os.path.join(folder, f"{rail}.sp"), "w") as handle:
            handle.write(f"* Netlist for {rail} on tiny\n\n* Resistive network\n"
                         f"R0 Node_TopMetal2_0_0 {nodes[rail]} R={resistance[rail]:.6e}\n\n* Sinks\n"
                         f"* Sink for decap/{pin}\nI0 {nodes[rail]} 0 DC 0.000e+00\n\n* Voltage sources\n"
                         f"V0 Node_TopMetal2_0_0 0 DC {1.2 if rail == 'VDD' else 0.0:f}\n.OPTION NUMDGT=6\n.OP\n.END\n")
    return os.path.join(folder, "tiny.def"), [os.path.join(folder, f"{rail}.sp") for rail in RAILS]


def step_events(instance, current_a, bins, bin_ps=10.0):
    """A current step on one instance: nothing in the first bin, then current_a to the end."""
    charge = np.full(bins - 1, current_a * bin_ps * 1e-12)
    return {"corner": np.str_("typical"), "workload": np.str_("proof"), "supply_v": np.float64(1.2),
            "period_ps": np.float64(6667.0), "bin_ps": np.float64(bin_ps),
            "segment_start_ps": np.array([0]), "segment_bins": np.array([bins]), "segment_cycle": np.array([0]),
            "segment_report_from_bin": np.array([1]), "instance": np.array([instance]), "static_a": np.zeros(1),
            "row_ptr": np.array([0, bins - 1]), "bin": np.arange(1, bins), "charge_c": charge,
            "power_analysis_w": np.array([1.2 * current_a]), "energy_event_j": np.zeros(1),
            "clock_arrival_ps": np.array([[0.0, 6667.0]])}


def tiny_network(def_path, networks, lef_paths, table, events):
    components, _ = ir_regions.read_components(def_path)
    cells = read_lef(lef_paths)
    rails = [Rail(path, name) for path, name in zip(networks, RAILS)]
    region_of = {name: "east logic" for name, *_ in components}
    loaded = set(str(name) for name in events["instance"])
    terminals = map_terminals(components, cells, rails, loaded)
    network = Network(rails, terminals, components, cells, region_of, loaded)
    farads = instance_capacitance(network, table, True)
    return network, farads


def prove_rc(arguments, folder):
    """A decap_8 at the typical corner behind known resistors follows I R (1 - exp(-t / RC))."""
    with open(arguments.capacitance, newline="") as handle:
        known = [float(row["capacitance_ff"]) for row in csv.DictReader(handle)
                 if row["cell"] == "sg13g2_decap_8" and row["corner"] == "typical" and row["state"] != "mean"]
    if not known:
        raise InputError(f"{arguments.capacitance} has no typical row for sg13g2_decap_8")
    capacitance_f = 1e-15 * sum(known) / len(known)
    # The time constant is set near 1 ns, a hundred steps, so that the step's own error stays near 0.2%.
    resistance = {"VDD": 0.75e-9 / capacitance_f, "VSS": 0.25e-9 / capacitance_f}
    total_ohm = resistance["VDD"] + resistance["VSS"]
    tau_s = total_ohm * capacitance_f
    def_path, networks = tiny_inputs(folder, arguments.capacitance, arguments.lef, resistance)
    current_a = 1e-6
    bins = 600
    events = step_events("decap", current_a, bins)
    table = read_capacitance(arguments.capacitance, "typical", arguments.capacitance_scale)
    network, farads = tiny_network(def_path, networks, arguments.lef, table, events)
    capacitance = network.capacitance(farads)
    _, _, per_bin, leakage = case_inputs(network, events, 1.0)
    static = Static(network)
    transient = Transient(network, capacitance, 10e-12)
    _, _, _, _, kept = run_segment(network, transient, static, per_bin, leakage, (0, bins, 1), keep=range(bins))
    worst = 0.0
    for number in range(1, bins):
        # The decap's own two pins are the only nodes.
        drop = float(kept[number].sum())
        expected = current_a * total_ohm * (1 - np.exp(-number * 10e-12 / tau_s))
        worst = max(worst, abs(drop - expected) / (current_a * total_ohm))
    line = (f"RC step: C {1e15 * capacitance_f:.2f} fF as listed, {1e15 * sum(farads.values()):.2f} fF as read, "
            f"R {total_ohm / 1e3:.2f} kOhm, tau {tau_s * 1e12:.0f} ps, worst gap to I R (1 - exp(-t/RC)) "
            f"{100 * worst:.3f}% of I R over {bins - 1} steps (limit 1%)")
    return worst <= 0.01, line


def prove_static(arguments):
    """With every capacitance zero each step equals the static solution of that bin's current."""
    case = Case(arguments)
    network = case.network
    farads = instance_capacitance(network, case.table, True)
    scaled = {name: arguments.static_capacitance_scale * value for name, value in farads.items()}
    capacitance = network.capacitance(scaled)
    _, _, per_bin, leakage = case_inputs(network, case.events, case.scale)
    offset, count, reported = case.layout[0]
    arrival = case.events["clock_arrival_ps"][0][0] - case.events["segment_start_ps"][0]
    first = offset + max(1, int(arrival // float(case.events["bin_ps"])))
    chosen = set(range(first, min(first + 8, offset + count)))
    transient = Transient(network, capacitance, case.step_s)
    static = Static(network)
    _, _, _, _, kept = run_segment(network, transient, static, per_bin, leakage, (offset, max(chosen) - offset + 1, offset),
                                   keep=chosen)
    worst = 0.0
    largest = 0.0
    for number in sorted(chosen):
        expected = network.probes @ static.solve(column(per_bin, number, network.size) + leakage)
        found = network.probes @ kept[number]
        worst = max(worst, float(np.abs(found - expected).max()))
        largest = max(largest, float(expected.max()))
    line = (f"zero capacitance: {len(chosen)} steps from bin {first} against separate static solutions, "
            f"largest drop {1000 * largest:.3f} mV, worst gap {1e6 * worst:.4f} uV (limit 1 uV)")
    return worst <= 1e-6, line


def prove_inputs(arguments, folder):
    """Every kind of missing or unread input must stop the run."""
    resistance = {"VDD": 100.0, "VSS": 100.0}
    def_path, networks = tiny_inputs(folder, arguments.capacitance, arguments.lef, resistance)
    events = step_events("decap", 1e-6, 10)
    table = read_capacitance(arguments.capacitance, "typical")
    tiny_network(def_path, networks, arguments.lef, table, events)

    def corrupt(name, text):
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    network_text = open(networks[0]).read()
    trials = {
        "missing network": lambda: tiny_network(def_path, [os.path.join(folder, "none.sp"), networks[1]],
                                                arguments.lef, table, events),
        "swapped networks": lambda: tiny_network(def_path, networks[::-1], arguments.lef, table, events),
        "unparsed network line": lambda: tiny_network(
            def_path, [corrupt("extra.sp", network_text.replace("* Sinks", "X0 a b 1\n* Sinks")), networks[1]],
            arguments.lef, table, events),
        "network node of no instance": lambda: tiny_network(
            def_path, [corrupt("orphan.sp", network_text.replace(
                "* Sinks", "R1 Node_TopMetal2_0_0 ITermNode_Metal1_5_5 R=1.0\n* Sinks")), networks[1]],
            arguments.lef, table, events),
        "unmapped instance": lambda: case_inputs(
            tiny_network(def_path, networks, arguments.lef, table, events)[0],
            dict(events, instance=np.array(["elsewhere"])), 1.0),
        "missing decap row": lambda: instance_capacitance(
            tiny_network(def_path, networks, arguments.lef, table, events)[0],
            {cell: value for cell, value in table.items() if cell != "sg13g2_decap_8"}, True),
        "missing capacitance table": lambda: read_capacitance(os.path.join(folder, "none.csv"), "typical"),
    }
    for name in EVENT_ARRAYS:
        stored = os.path.join(folder, "short.npz")
        trials[f"events without {name}"] = (
            lambda name=name, stored=stored: (np.savez(stored, **{key: value for key, value in events.items() if key != name}),
                                              load_events(stored)))
    accepted = []
    for name, trial in trials.items():
        try:
            trial()
            accepted.append(name)
        except InputError:
            pass
    line = f"unread inputs: {len(trials) - len(accepted)} of {len(trials)} stopped the run"
    if accepted:
        line += "; accepted: " + ", ".join(accepted)
    return not accepted, line


def prove(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    passed = True
    for name, proof in (("rc", lambda: prove_rc(arguments, os.path.join(arguments.out, "proof_rc"))),
                        ("inputs", lambda: prove_inputs(arguments, os.path.join(arguments.out, "proof_inputs"))),
                        ("static", lambda: prove_static(arguments))):
        if arguments.only and name not in arguments.only:
            continue
        try:
            good, line = proof()
        except InputError as error:
            good, line = False, f"{name}: {error}"
        passed &= good
        lines.append(f"{'pass' if good else 'FAIL'}: {line}")
        print(lines[-1])
    with open(os.path.join(arguments.out, "proofs.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ir-dynamic proofs: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# Maps

PIXEL_UM = 6.0
REGION_UM = 30.0


def write_indexed_png(path, image, palette):
    """An 8-bit palette PNG, image rows from north to south."""
    height, width = image.shape

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.astype(np.uint8)], axis=1).tobytes()
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(int(value) for colour in palette for value in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, box, taps, data, limit_v):
    """Worst peak drop of the cells in each pixel, 0 (blue) to the limit (red), over it magenta."""
    width = int(np.ceil((box[2] - box[0]) / PIXEL_UM))
    height = int(np.ceil((box[3] - box[1]) / PIXEL_UM))
    shades = 240
    palette = []
    for number in range(shades):
        share = number / (shades - 1)
        red = min(1.0, max(0.0, 2 * share - 0.5))
        green = min(1.0, 2 * share) if share < 0.5 else max(0.0, 2 - 2 * share)
        blue = max(0.0, 1 - 2 * share)
        palette.append((40 + 215 * red, 40 + 215 * green, 40 + 215 * blue))
    empty, over, outline, tap = shades, shades + 1, shades + 2, shades + 3
    palette += [(225, 225, 225), (255, 0, 255), (0, 0, 0), (0, 0, 0)]

    columns = np.clip(((data["probe_x"] - box[0]) / PIXEL_UM).astype(int), 0, width - 1)
    rows = np.clip(((data["probe_y"] - box[1]) / PIXEL_UM).astype(int), 0, height - 1)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), data["probe_peak_v"])
    image = np.full((height, width), empty, dtype=np.int64)
    filled = worst >= 0
    image[filled] = np.clip((worst[filled] / limit_v * (shades - 1)).astype(int), 0, shades - 1)
    image[worst > limit_v] = over

    # Region outlines between squares of different regions, where both hold cells
    step = int(REGION_UM / PIXEL_UM)
    coarse_width, coarse_height = width // step + 1, height // step + 1
    votes = np.zeros((coarse_height, coarse_width, len(ir_regions.REGIONS)))
    np.add.at(votes, (rows // step, columns // step, data["probe_region"]), 1)
    label = np.where(votes.sum(axis=2) > 0, votes.argmax(axis=2), -1)
    fine = np.repeat(np.repeat(label, step, axis=0), step, axis=1)[:height, :width]
    edge = np.zeros_like(fine, dtype=bool)
    edge[:, 1:] |= (fine[:, 1:] != fine[:, :-1]) & (fine[:, 1:] >= 0) & (fine[:, :-1] >= 0)
    edge[1:, :] |= (fine[1:, :] != fine[:-1, :]) & (fine[1:, :] >= 0) & (fine[:-1, :] >= 0)
    image[edge] = outline

    for _, _, (x1, y1, x2, y2) in taps:
        column1, column2 = int((x1 - box[0]) / PIXEL_UM), int(np.ceil((x2 - box[0]) / PIXEL_UM))
        row1, row2 = int((y1 - box[1]) / PIXEL_UM), int(np.ceil((y2 - box[1]) / PIXEL_UM))
        row1, row2 = (max(0, row1 - 3), row2) if row1 < height / 2 else (row1, min(height, row2 + 3))
        image[max(0, row1):min(height, row2 + 1), max(0, column1):min(width, column2 + 1)] = tap
    write_indexed_png(path, image[::-1], palette)


# Report and block power model

MODEL_HEADER = """\
# Block power model of xcorr for the chip's dynamic supply analysis.
#
# Every case holds the supply current of each of the ten TopMetal2 taps over the reported cycles, the
# block's capacitance between the rails and the grid's resistance, all from the transient solve with the
# decap cells in place. Lines:
#   model 1
#   run SHA256                 identity of the run: the hash of the result lines below, in order
#   result CASE FILE SHA256    a solve's result files (JSON and NPZ) that this model was written from
#   case NAME corner C supply_v V scale S bin_ps H method M
#   tap NAME RAIL X1 Y1 X2 Y2  tap shape in um, in the order of the waveform's columns
#   capacitance REGION DECAP_NF LOGIC_NF TOTAL_NF
#                              between the rails, decap cells and measured logic cells. Other cells and
#                              the macros count none, so the figures are a lower bound. The region block
#                              holds the sums.
#   resistance RAIL REGION OHM per rail, the effective resistance from the five taps tied together to the
#                              region's cells drawing in proportion to their mean current over the reported
#                              bins: x' G^-1 x for that current shape x of 1 A, so that the grid's
#                              dissipation at current I is I^2 R. The region block is the whole block.
#   columns time_ps injected_a capacitor_a TAP...
#   TIME INJECTED CAPACITOR TAP...
#                              one row a bin: its end time (ps, the simulation's time), the current the
#                              cells draw (A, with leakage and the case's scale), the current the block's
#                              capacitance delivers, and each tap's current into the grid (VDD) or out of
#                              it (VSS). Each rail's taps sum to the injected less the capacitor current.
#   end NAME
"""


def report(arguments):
    results = {}
    for case in CASES:
        for decap in ("with", "without"):
            stem = os.path.join(arguments.results, f"{case}_{decap}_decap")
            if not os.path.isfile(stem + ".json") or not os.path.isfile(stem + ".npz"):
                raise InputError(f"no result of {case} {decap} decap at {stem}.json")
            with open(stem + ".json") as handle:
                results[(case, decap)] = json.load(handle)
            if results[(case, decap)]["npz_sha256"] != digest(stem + ".npz"):
                raise InputError(f"{stem}.npz is not the one its result names")

    # Table
    failures = []
    print("peak effective drop (VDD less VSS at the cell, against the corner's supply) by region and case")
    print(f"{'case':<18} {'region':<20} {'with decap':>17} {'without decap':>17} {'cycle mean':>11} {'static':>8}  worst cell")
    print(f"{'':<18} {'':<20} {'mV':>8} {'%':>8} {'mV':>8} {'%':>8} {'mV':>11} {'mV':>8}")
    for case in CASES:
        with_decap, without = results[(case, "with")], results[(case, "without")]
        for region in list(ir_regions.REGIONS) + ["block"]:
            row = with_decap["block"] if region == "block" else with_decap["regions"].get(region)
            other = without["block"] if region == "block" else without["regions"].get(region)
            if row is None:
                continue
            print(f"{case:<18} {region:<20} {row['peak_mv']:>8.2f} {row['peak_pct']:>8.2f} {other['peak_mv']:>8.2f} "
                  f"{other['peak_pct']:>8.2f} {row['cycle_mean_mv']:>11.2f} {row['window_static_mv']:>8.2f}  "
                  f"({row['x_um']:.0f}, {row['y_um']:.0f}) um")
        if with_decap["block"]["peak_pct"] > with_decap["limit_pct"]:
            failures.append(f"{case}: peak {with_decap['block']['peak_mv']:.2f} mV, {with_decap['block']['peak_pct']:.2f}% "
                            f"of {with_decap['supply_v']:g} V, over {with_decap['limit_pct']:g}%")
        for decap in ("with", "without"):
            failures += [f"{case} {decap} decap: {failure}" for failure in results[(case, decap)]["failures"]]
        halving = with_decap.get("halving")
        if halving:
            print(f"{case:<18} half step, reported cycle of segment 0: {halving['peak_mv']:.3f} mV against {halving['half_step_peak_mv']:.3f} mV "
                  f"({100 * halving['change']:.2f}% apart)")

    # Maps and model
    os.makedirs(arguments.maps, exist_ok=True)
    box, _ = ir_sustained.die_and_taps(arguments.def_file)
    lines = [MODEL_HEADER.rstrip("\n"), "model 1"]
    named = []
    for case in CASES:
        result = results[(case, "with")]
        stem = os.path.join(arguments.results, f"{case}_with_decap")
        with np.load(stem + ".npz") as data:
            data = {key: data[key] for key in data.files}
        picture = os.path.join(arguments.maps, f"ir_dynamic_{case}.png")
        draw_map(picture, box, result["taps"], data, result["limit_pct"] / 100 * result["supply_v"])
        print(f"map {picture}: {os.path.getsize(picture) // 1024} kB")
        named.append(f"result {case} {os.path.abspath(stem + '.json')} {digest(stem + '.json')}")
        named.append(f"result {case} {os.path.abspath(stem + '.npz')} {result['npz_sha256']}")
    lines.append("run " + hashlib.sha256("\n".join(named).encode()).hexdigest())
    lines += named
    for case in CASES:
        result = results[(case, "with")]
        stem = os.path.join(arguments.results, f"{case}_with_decap")
        with np.load(stem + ".npz") as data:
            waveform = data["waveform"]
        lines.append(f"case {case} corner {result['corner']} supply_v {result['supply_v']:g} scale {result['scale']:g} "
                     f"bin_ps {result['bin_ps']:g} method {result['method'].replace(' ', '_')}")
        for label, rail, (x1, y1, x2, y2) in result["taps"]:
            lines.append(f"tap {label} {rail} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}")
        decap_sum = logic_sum = 0.0
        for region, values in result["capacitance_nf"].items():
            decap_sum += values["decap"]
            logic_sum += values["logic"]
            lines.append(f"capacitance {region.replace(' ', '_')} {values['decap']:.6g} {values['logic']:.6g} "
                         f"{values['decap'] + values['logic']:.6g}")
        lines.append(f"capacitance block {decap_sum:.6g} {logic_sum:.6g} {decap_sum + logic_sum:.6g}")
        for key, value in result["resistance_ohm"].items():
            rail, region = key.split(" ", 1)
            lines.append(f"resistance {rail} {region.replace(' ', '_')} {value:.6g}")
        lines.append("columns time_ps injected_a capacitor_a " + " ".join(label for label, _, _ in result["taps"]))
        for row in waveform:
            lines.append(" ".join([f"{row[0]:.0f}"] + [f"{value:.9e}" for value in row[1:]]))
        lines.append(f"end {case}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.model)), exist_ok=True)
    with open(arguments.model, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power model {arguments.model}")

    for failure in failures:
        print(f"fail: {failure}")
    print(f"ir-dynamic: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def inputs(command, events=True):
        command.add_argument("--def", dest="def_file", required=True, help="the layout the networks were written from")
        command.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
        command.add_argument("--network", nargs=2, metavar=("VDD_SP", "VSS_SP"), required=events,
                             help="both rails' networks as the grid solver wrote them")
        command.add_argument("--capacitance", required=True, help="cell capacitance table (CSV)")
        command.add_argument("--capacitance-scale", type=float, default=1.0,
                             help="factor on every capacitance as read, only to see a proof fail")
        if events:
            command.add_argument("--events", required=True, help="events.npz of one case")
            command.add_argument("--margin", type=float, default=1.25, help="the specification's factor on the virus")
        command.add_argument("--out", required=True)

    command = commands.add_parser("solve", help="one case with or without the decap cells")
    inputs(command)
    command.add_argument("--case", required=True, choices=CASES)
    command.add_argument("--decap", required=True, choices=("with", "without"))
    command.add_argument("--limit-pct", type=float, default=10.0)
    command.add_argument("--charge-tolerance", type=float, default=0.02)
    command.add_argument("--halve", action="store_true", help="solve the first segment again at half the step")

    command = commands.add_parser("prove", help="the proofs of the method")
    inputs(command, events=False)
    command.add_argument("--events", help="events.npz of the case for the zero-capacitance proof")
    command.add_argument("--margin", type=float, default=1.25)
    command.add_argument("--static-capacitance-scale", type=float, default=0.0,
                         help="factor on the capacitance of the zero-capacitance proof, only to see it fail")
    command.add_argument("--only", nargs="*", choices=("rc", "inputs", "static"))

    command = commands.add_parser("report", help="the table of all cases, the maps and the block power model")
    command.add_argument("--results", required=True, help="folder of the solves")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--maps", required=True, help="folder of the map pictures")
    command.add_argument("--model", required=True, help="block power model to write")

    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    try:
        if arguments.command == "solve":
            return solve(arguments)
        if arguments.command == "prove":
            if (not arguments.only or "static" in arguments.only) and not (arguments.events and arguments.network):
                raise InputError("the zero-capacitance proof needs --events and --network")
            return prove(arguments)
        return report(arguments)
    except (InputError, ir_regions.RegionError) as error:
        print(f"error: {error}")
        print("ir-dynamic: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
