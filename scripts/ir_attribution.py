#!/usr/bin/env python3
"""Where the dynamic drop is taken: each layer's share of the effective drop at chosen cells, at one instant.

The drop at a node of a resistive network whose taps are held at zero is, by Tellegen's theorem, the sum over
its resistors of R times the resistor's current under the real load times its current under a unit load drawn
at that node alone. Summed by layer (a wire layer, or the via between two layers), this splits each cell's
drop exactly into the parts that the grid's layers take, so that a change to one layer can be judged before
the grid is rebuilt. The load is one bin of a solved case (ir_dynamic.py's events at the case's scale, the
bin of the block's peak), solved statically: the decap cells, which take 7% off the peak, are left out, and
the split is reported as shares as well as millivolts.

With --scale LAYER=FACTOR the named layers' conductances are multiplied before the solve (a what-if of a
wider or denser layer); the shares then show what the changed grid would carry.
"""

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_dynamic  # noqa: E402
import ir_regions  # noqa: E402

LAYER = re.compile(r"^(?:Node|ITermNode|BPinNode)_(\w+?)_-?\d+_-?\d+$")


def layer_class(a, b):
    first, second = LAYER.match(a).group(1), LAYER.match(b).group(1)
    if a.startswith("ITermNode") or b.startswith("ITermNode"):
        return "cell pin"
    if first == second:
        return first
    return "-".join(sorted((first, second), key=ORDER.index))


ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--network", nargs=2, required=True)
    parser.add_argument("--events", required=True)
    parser.add_argument("--result", required=True, help="the solve's JSON of the same case (bin of the peak)")
    parser.add_argument("--margin", type=float, default=1.25)
    parser.add_argument("--cells", nargs="*", default=[], help="more instances to split, each as NAME or NAME@BIN")
    parser.add_argument("--scale", nargs="*", default=[], help="LAYER=FACTOR on the conductances")
    parser.add_argument("--break-adjoint", action="store_true",
                        help="solve the unit loads on a grid 1%% stiffer than the real one, to see the split check fail")
    parser.add_argument("--other-layout", action="store_true",
                        help="the layout is a trial of the same netlist: its fill, decap and antenna cells may share "
                             "names with loaded cells of the events, so they are not held to a node of their own")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    started = time.time()
    result = json.load(open(arguments.result))
    events = ir_dynamic.load_events(arguments.events)
    scale = arguments.margin if str(events["workload"]) == "virus" else 1.0
    layout = ir_dynamic.segment_layout(events)
    starts = events["segment_start_ps"]
    bin_ps = float(events["bin_ps"])

    def bin_of(at_ps):
        segment = max(number for number in range(len(layout)) if starts[number] <= at_ps)
        return int(layout[segment][0] + round((at_ps - starts[segment]) / bin_ps) - 1)

    components, units = ir_regions.read_components(arguments.def_file)
    region_of = ir_regions.regions(arguments.def_file, components)
    cells = ir_dynamic.read_lef(arguments.lef)
    rails = [ir_dynamic.Rail(path, name) for path, name in zip(arguments.network, ir_dynamic.RAILS)]
    drawing = set(events["instance"][(np.diff(events["row_ptr"]) > 0) | (events["static_a"] != 0)])
    if arguments.other_layout:
        drawing = {name for name in drawing if not re.match(r"(FILLER|DECAP|ANTENNA)_", name)}
    terminals = ir_dynamic.map_terminals(components, cells, rails, drawing)
    print(f"read in {time.time() - started:.0f} s", flush=True)

    # Current of every instance in the peak bin and in the bins around it
    step_s = bin_ps * 1e-12
    total = int(events["segment_bins"].sum())
    currents = sparse.csr_matrix((events["charge_c"] / step_s, events["bin"], events["row_ptr"]),
                                 shape=(len(events["instance"]), total)).tocsc()

    factors = {}
    for item in arguments.scale:
        name, value = item.split("=")
        factors[name] = float(value)

    # Chosen cells: the block's worst and each region's worst of the solve, each at the bin of its own peak
    chosen = [("block", result["block"]["instance"], bin_of(result["block"]["time_ps"]))]
    chosen += [(region, row["instance"], bin_of(row["time_ps"])) for region, row in result["regions"].items()]
    for item in arguments.cells:
        name, _, number = item.partition("@")
        chosen.append(("named", name, int(number) if number else bin_of(result["block"]["time_ps"])))
    loads = {number: scale * (currents[:, number].toarray().ravel() + events["static_a"])
             for number in sorted({number for _, _, number in chosen})}
    # On another layout of the same netlist (a trial grid), instances that the layout lacks draw nothing:
    # their share of each bin's current is reported.
    present = np.array([name in terminals["VDD"] for name in events["instance"]])
    for number, load in loads.items():
        missing = float(load[~present].sum())
        if missing > 0:
            print(f"bin {number}: {missing:.4f} A of {load.sum():.4f} A drawn by {int((~present & (load > 0)).sum())} "
                  f"instances that the layout lacks")
    chosen = [(label, name, number) for label, name, number in chosen if name in terminals["VDD"]]

    report = {"case": result["case"], "scale": scale, "factors": factors,
              "bin_current_a": {str(number): float(load.sum()) for number, load in loads.items()}, "cells": []}
    shares = {}
    instance_drop = {number: defaultdict(float) for number in loads}
    for rail in rails:
        first, second, conductance = rail.edges
        names = rail.names
        classes = np.array([layer_class(names[a], names[b]) for a, b in zip(first, second)])
        conductance = conductance.copy()
        for layer, factor in factors.items():
            conductance[classes == layer] *= factor
        count = len(names)
        laplacian = sparse.coo_matrix(
            (np.concatenate([conductance, conductance, -conductance, -conductance]),
             (np.concatenate([first, second, first, second]), np.concatenate([first, second, second, first]))),
            shape=(count, count)).tocsr()
        matrix = laplacian[rail.free][:, rail.free].tocsc()
        lu = linalg.splu(matrix, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                         options={"SymmetricMode": True})
        rows, columns, values = [], [], []
        for index, name in enumerate(events["instance"]):
            pins = terminals[rail.name].get(name, [])
            for _, node in pins:
                rows.append(rail.index[node])
                columns.append(index)
                values.append(1.0 / len(pins))
        spread = sparse.csr_matrix((values, (rows, columns)), shape=(count, len(events["instance"])))
        drops = {}
        for number, load in loads.items():
            drops[number] = np.zeros(count)
            drops[number][rail.free] = lu.solve((spread @ load)[rail.free])
        # Drop at every drawing instance's first pin in each bin, for the worst by region
        probe_names = [name for name in events["instance"] if terminals[rail.name].get(name)]
        probe_nodes = np.array([rail.index[terminals[rail.name][name][0][1]] for name in probe_names])
        for number in loads:
            at = dict(zip(probe_names, drops[number][probe_nodes]))
            for name, value in at.items():
                instance_drop[number][name] += value
        adjoint_lu = lu
        if arguments.break_adjoint:
            adjoint_lu = linalg.splu(1.01 * matrix, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                                     options={"SymmetricMode": True})
        for label, name, number in chosen:
            drop = drops[number]
            edge_drop = drop[first] - drop[second]
            node = rail.index[terminals[rail.name][name][0][1]]
            unit = np.zeros(count)
            unit[node] = 1.0
            adjoint = np.zeros(count)
            adjoint[rail.free] = adjoint_lu.solve(unit[rail.free])
            part = conductance * edge_drop * (adjoint[first] - adjoint[second])
            by_class = defaultdict(float)
            for cls in np.unique(classes):
                by_class[str(cls)] = float(part[classes == cls].sum())
            shares[(label, name, rail.name)] = (float(drop[node]), dict(by_class))
        print(f"{rail.name} solved ({time.time() - started:.0f} s)", flush=True)
        rail.edges = None

    # The split must add up to the drop that the same network gives at the cell.
    failures = []
    for (label, name, rail_name), (drop, by_class) in shares.items():
        total = sum(by_class.values())
        if abs(total - drop) > 1e-6 * max(abs(drop), 1e-9):
            failures.append(f"{label} {name} {rail_name}: the split adds up to {1000 * total:.4f} mV, "
                            f"the drop is {1000 * drop:.4f} mV")

    for label, name, number in chosen:
        row = {"label": label, "instance": name, "region": region_of.get(name), "bin": number,
               "bin_current_a": float(loads[number].sum())}
        total_mv = 0.0
        for rail_name in ir_dynamic.RAILS:
            drop, by_class = shares[(label, name, rail_name)]
            row[rail_name] = {"drop_mv": 1000 * drop, "split_mv": {k: 1000 * v for k, v in by_class.items()},
                              "split_sum_mv": 1000 * sum(by_class.values())}
            total_mv += 1000 * drop
        row["effective_mv"] = total_mv
        report["cells"].append(row)
        print(f"{label:20s} {name[:40]:40s} bin {number} ({row['bin_current_a']:.2f} A) effective {total_mv:7.1f} mV")
        for rail_name in ir_dynamic.RAILS:
            part = row[rail_name]
            items = sorted(part["split_mv"].items(), key=lambda item: -abs(item[1]))
            text = ", ".join(f"{k} {v:.1f}" for k, v in items if abs(v) >= 0.05)
            print(f"    {rail_name} {part['drop_mv']:6.1f} mV (sum {part['split_sum_mv']:6.1f}): {text}")
    # Worst effective drop by region over the chosen bins, every drawing instance
    worst = {}
    for number, drops_by_name in instance_drop.items():
        for name, value in drops_by_name.items():
            region = region_of.get(name, "other")
            if value > worst.get(region, (0.0, None, None))[0]:
                worst[region] = (value, name, number)
    report["worst_by_region"] = {region: {"effective_mv": 1000 * value, "instance": name, "bin": number}
                                 for region, (value, name, number) in worst.items()}
    for region, (value, name, number) in sorted(worst.items()):
        print(f"worst {region:20s} {1000 * value:7.1f} mV  {name} (bin {number})")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1)
    for failure in failures:
        print(f"fail: {failure}")
    print(f"ir-attribution: {'FAIL' if failures else 'PASS'} (split equals drop at {len(shares)} cell rails), "
          f"done in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
