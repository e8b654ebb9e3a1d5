#!/usr/bin/env python3
"""Block power model of the views against the dynamic-drop run that wrote it."""

import argparse
import hashlib
import json
import os
import sys

import numpy as np

CASES = ("virus_typical", "virus_fast", "sustained_typical", "sustained_fast")
REGIONS = ("ring_column", "lane_group_0", "lane_group_1", "lane_group_2", "lane_group_3", "store_banks",
           "east_logic", "tracker_and_control")
TAPS = {"VDD": 5, "VSS": 5}


class ModelError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_model(path):
    if not os.path.isfile(path):
        raise ModelError(f"no power model at {path}")
    model = {"results": [], "cases": {}}
    case = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                kind = words[0]
                if kind == "model":
                    model["version"] = int(words[1])
                elif kind == "run":
                    model["run"] = words[1]
                elif kind == "result":
                    model["results"].append((words[1], words[2], words[3]))
                elif kind == "case":
                    fields = dict(zip(words[2::2], words[3::2]))
                    case = {"name": words[1], "fields": fields, "taps": [], "capacitance": {}, "resistance": {},
                            "columns": None, "rows": [], "ended": False}
                    model["cases"][words[1]] = case
                elif case is None or case["ended"]:
                    raise ValueError
                elif kind == "tap":
                    case["taps"].append((words[1], words[2], tuple(float(value) for value in words[3:7])))
                elif kind == "capacitance":
                    case["capacitance"][words[1]] = tuple(float(value) for value in words[2:5])
                elif kind == "resistance":
                    case["resistance"][(words[1], words[2])] = float(words[3])
                elif kind == "columns":
                    case["columns"] = words[1:]
                elif kind == "end":
                    if words[1] != case["name"]:
                        raise ValueError
                    case["ended"] = True
                else:
                    values = [float(value) for value in words]
                    if case["columns"] is None or len(values) != len(case["columns"]):
                        raise ValueError
                    case["rows"].append(values)
            except (IndexError, ValueError):
                raise ModelError(f"{path}:{number}: unreadable line '{line.strip()}'") from None
    return model


def check(model, tolerance):
    problems = []
    if model.get("version") != 1:
        problems.append("no model 1 line")

    # Identity of the run
    listed = "\n".join(f"result {case} {path} {sha}" for case, path, sha in model["results"])
    if hashlib.sha256(listed.encode()).hexdigest() != model.get("run"):
        problems.append("the run line does not match the result files listed")
    results = {}
    for case, path, sha in model["results"]:
        if not os.path.isfile(path):
            problems.append(f"{case}: result file {path} is missing")
        elif digest(path) != sha:
            problems.append(f"{case}: {path} has changed since the model was written")
        else:
            results.setdefault(case, {})[os.path.splitext(path)[1]] = path

    for name in CASES:
        case = model["cases"].get(name)
        if case is None:
            problems.append(f"{name}: missing")
            continue
        if not case["ended"]:
            problems.append(f"{name}: no end line")
        for field in ("corner", "supply_v", "scale", "bin_ps", "method"):
            if field not in case["fields"]:
                problems.append(f"{name}: no {field} on the case line")

        # Format
        rails = [rail for _, rail, _ in case["taps"]]
        if {rail: rails.count(rail) for rail in TAPS} != TAPS or len(rails) != sum(TAPS.values()):
            problems.append(f"{name}: taps {rails}, where five a rail are expected")
        expected_columns = ["time_ps", "injected_a", "capacitor_a"] + [label for label, _, _ in case["taps"]]
        if case["columns"] != expected_columns:
            problems.append(f"{name}: columns {case['columns']} do not follow the taps")
            continue
        if not case["rows"]:
            problems.append(f"{name}: no waveform rows")
            continue
        missing = [region for region in REGIONS + ("block",) if region not in case["capacitance"]]
        if missing:
            problems.append(f"{name}: no capacitance of {', '.join(missing)}")
        for rail in TAPS:
            if (rail, "block") not in case["resistance"]:
                problems.append(f"{name}: no {rail} resistance of the block")
            if any(value <= 0 for (mine, _), value in case["resistance"].items() if mine == rail):
                problems.append(f"{name}: a {rail} resistance is not positive")

        # Kirchhoff at every step
        rows = np.array(case["rows"])
        injected, capacitor = rows[:, 1], rows[:, 2]
        scale = max(np.abs(injected).max(), 1e-12)
        for rail in TAPS:
            chosen = [3 + number for number, (_, mine, _) in enumerate(case["taps"]) if mine == rail]
            gap = np.abs(rows[:, chosen].sum(axis=1) - (injected - capacitor))
            worst = int(np.argmax(gap))
            if gap[worst] > tolerance * scale:
                problems.append(f"{name}: {rail} taps carry {rows[worst, chosen].sum():.6e} A at {rows[worst, 0]:.0f} ps "
                                f"where the cells draw {injected[worst]:.6e} A less {capacitor[worst]:.6e} A from "
                                f"the capacitance")

        # Capacitance against the instances of the run
        block = case["capacitance"].get("block")
        regions = [case["capacitance"][region] for region in REGIONS if region in case["capacitance"]]
        if block is not None:
            for column, label in enumerate(("decap", "logic", "total")):
                total = sum(values[column] for values in regions)
                if abs(total - block[column]) > 1e-4 * max(block[column], 1e-6):
                    problems.append(f"{name}: regions' {label} capacitance {total:.6g} nF against the block's {block[column]:.6g}")
            for region, values in case["capacitance"].items():
                if abs(values[0] + values[1] - values[2]) > 1e-4 * max(values[2], 1e-6):
                    problems.append(f"{name}: {region} capacitance total is not decap plus logic")
        stored = results.get(name, {})
        if ".npz" not in stored or ".json" not in stored:
            problems.append(f"{name}: the run's result files are not listed")
            continue
        with np.load(stored[".npz"]) as data:
            farads = data["instance_farads"]
            waveform = data["waveform"]
        if block is not None and abs(1e9 * farads.sum() - block[2]) > 1e-4 * max(block[2], 1e-6):
            problems.append(f"{name}: block capacitance {block[2]:.6g} nF, the run's instances hold {1e9 * farads.sum():.6g} nF")
        if waveform.shape != rows.shape or not np.allclose(waveform, rows, rtol=1e-6, atol=1e-15):
            problems.append(f"{name}: the waveform differs from the run's")
        with open(stored[".json"]) as handle:
            result = json.load(handle)
        if result["decap"] != "with" or result["case"] != name:
            problems.append(f"{name}: the model was written from {result['case']} {result['decap']} decap")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, default=1e-4,
                        help="largest Kirchhoff gap, as a share of the largest injected current")
    arguments = parser.parse_args()
    try:
        problems = check(read_model(arguments.model), arguments.tolerance)
    except ModelError as error:
        problems = [str(error)]
    for problem in problems:
        print(f"error: {problem}")
    print(f"power model: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
