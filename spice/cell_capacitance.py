#!/usr/bin/env python3
"""Capacitance between the supply rails of decap and quiescent logic cells, measured with ngspice."""

import argparse
import concurrent.futures
import csv
import itertools
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

KIT = "ihp-sg13g2"
CELL_SPICE = "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
CELL_CDL = "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
CELL_LEF = "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SPICEINIT = "libs.tech/ngspice/.spiceinit"

# Liberty corners and the model sections of cornerMOSlv.lib that stand for them
CORNERS = {
    "typical": {"liberty": "typ_1p20V_25C", "models": "mos_tt", "supply": 1.20, "temperature": 25},
    "slow": {"liberty": "slow_1p08V_125C", "models": "mos_ss", "supply": 1.08, "temperature": 125},
    "fast": {"liberty": "fast_1p32V_m40C", "models": "mos_ff", "supply": 1.32, "temperature": -40},
}

# Output functions of the combinational cells
LOGIC = {
    "sg13g2_inv_1": ("Y", lambda inputs: not inputs["A"]),
    "sg13g2_buf_1": ("X", lambda inputs: inputs["A"]),
    "sg13g2_nand2_1": ("Y", lambda inputs: not (inputs["A"] and inputs["B"])),
    "sg13g2_a21oi_1": ("Y", lambda inputs: not ((inputs["A1"] and inputs["A2"]) or inputs["B1"])),
    "sg13g2_xor2_1": ("X", lambda inputs: inputs["A"] != inputs["B"]),
    "sg13g2_xnor2_1": ("Y", lambda inputs: inputs["A"] == inputs["B"]),
}
DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
FLOP = "sg13g2_sdfrbpq_1"
CELLS = DECAPS + list(LOGIC) + [FLOP]

# AC sweep
# One point a decade from 1 MHz to 1 GHz. The value at 100 MHz is taken, and the one at 10 MHz must agree
# with it. At 1 MHz a stack node held only by leakage follows the supply and adds up to about a fifth at the
# slow corner, and at 1 GHz the nodes behind the flip-flop's weak keepers start to drop out. Both are reported.
FREQUENCIES = [1e6, 1e7, 1e8, 1e9]
RESULT_POINT = 2
FLAT_POINTS = [1, 2]
FLAT_TOLERANCE = 0.01

# Supply ramp
# A triangle of +-20 mV about the supply, 1 ns each way. The current at the same voltage on the rising and the
# falling edge is subtracted, so that gate leakage drops out.
RAMP_CELL = "sg13g2_decap_8"
RAMP_STEP = 0.02
RAMP_RISE = 1e-9
RAMP_START = 5e-9
RAMP_HOLD = 4e-9
RAMP_TOLERANCE = 0.02

# Sanity range per um2 of cell area
MAX_FF_PER_UM2 = 10.0

RUN_TIMEOUT_S = 120


class Failure(Exception):
    pass


def kit_path(pdk_root, relative):
    path = Path(pdk_root) / KIT / relative
    if not path.is_file():
        raise Failure(f"kit file {path} is missing")
    return path


def read_subcircuits(path, cells):
    """Pins and transistors (name, model, W, L, ng, m) of the named subcircuits of a SPICE or CDL netlist."""
    found = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if keyword == ".subckt" and words[1] in cells:
                current = found.setdefault(words[1], {"pins": words[2:], "devices": {}})
            elif keyword == ".ends":
                current = None
            elif current is not None and keyword[0] in "mx":
                values = dict(word.lower().split("=", 1) for word in words if "=" in word)
                model = [word for word in words[1:] if "=" not in word][-1]
                current["devices"][words[0][1:]] = (model, spice_number(values["w"]), spice_number(values["l"]),
                                                    int(values.get("ng", 1)), int(values.get("m", 1)))
    missing = [cell for cell in cells if cell not in found]
    if missing:
        raise Failure(f"{path} has no subcircuit for {', '.join(missing)}")
    return found


def spice_number(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    match = re.fullmatch(r"([-+0-9.eE]+)([fpnum]?)", text)
    if not match:
        raise Failure(f"cannot read the number {text}")
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def cell_areas(path, cells):
    areas = {}
    with open(path) as handle:
        content = handle.read()
    for cell in cells:
        match = re.search(rf"^MACRO {cell}\n.*?^\s*SIZE (\S+) BY (\S+) ;", content, re.S | re.M)
        if not match:
            raise Failure(f"{path} gives no size for {cell}")
        areas[cell] = float(match.group(1)) * float(match.group(2))
    return areas


def cell_states(cell, pins):
    """Quiescent states of a cell: a label, the level of each tied input, and the nodes to check and seed."""
    inputs = [pin for pin in pins if pin not in ("VDD", "VSS")]
    if cell in DECAPS:
        return [{"label": "fixed", "ties": {}, "levels": {}, "nodeset": {}}]

    if cell in LOGIC:
        output, function = LOGIC[cell]
        inputs.remove(output)
        states = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            ties = dict(zip(inputs, values))
            states.append({"label": " ".join(f"{pin}={value}" for pin, value in ties.items()),
                           "ties": ties, "levels": {output: int(function(ties))}, "nodeset": {}})
        return states

    # Scan flip-flop in functional mode out of reset, in every state of CLK, D and the stored Q. With CLK low
    # the master follows D and the slave holds Q. With CLK high the master holds Q and the slave passes it.
    # Both latches are bistable, so every internal node is seeded to its state or the operating point can
    # settle on the other one.
    states = []
    for clock, data, stored in itertools.product((0, 1), repeat=3):
        master = data if clock == 0 else stored
        nodeset = {"net5": stored, "net2": 1 - stored, "net4": master, "net6": 1 - master,
                   "clkneg": 1 - clock, "clkpos": clock, "Db": 1 - data, "Dbb": data, "Dbbb": 1 - data, "SCEb": 1}
        states.append({"label": f"CLK={clock} D={data} Q={stored}",
                       "ties": {"CLK": clock, "D": data, "RESET_B": 1, "SCD": 0, "SCE": 0},
                       "levels": {"Q": stored, "net4": master}, "nodeset": nodeset})
    return states


def node_name(pin, state_name, pins):
    if pin in pins:
        return f"{pin.lower()}_{state_name}"
    return f"x_{state_name}.{pin.lower()}"


def deck_text(cell, corner, pins, states):
    setting = CORNERS[corner]
    supply = setting["supply"]

    # The model and cell files are named without a path, and ngspice finds them on the source path that the
    # kit's .spiceinit sets, so the decks hold no machine's folders.
    lines = [f"{cell} capacitance between VDD and VSS, {corner} corner",
             "* Generated by spice/cell_capacitance.py",
             "",
             f".lib cornerMOSlv.lib {setting['models']}",
             ".include sg13g2_stdcell.spice",
             f".temp {setting['temperature']}",
             ""]

    # One instance a state, each on its own supply
    # Inputs are tied straight to the instance's rails, so their gate capacitance is seen between the rails.
    for index, state in enumerate(states):
        name = f"s{index}"
        rail = f"vdd_{name}"
        nodes = []
        for pin in pins:
            if pin == "VDD" or state["ties"].get(pin) == 1:
                nodes.append(rail)
            elif pin == "VSS" or state["ties"].get(pin) == 0:
                nodes.append("0")
            else:
                nodes.append(node_name(pin, name, pins))
        lines.append(f"* {state['label']}")
        lines.append(f"v_{name} {rail} 0 dc {supply:.2f} ac 1")
        lines.append(f"x_{name} {' '.join(nodes)} {cell}")
        if state["nodeset"]:
            seeds = " ".join(f"v({node_name(node, name, pins)})={supply * level:.2f}"
                             for node, level in state["nodeset"].items())
            lines.append(f".nodeset {seeds}")
        lines.append("")

    if cell == RAMP_CELL:
        low, high = supply - RAMP_STEP, supply + RAMP_STEP
        points = [(0, low), (RAMP_START, low), (RAMP_START + RAMP_RISE, high),
                  (RAMP_START + RAMP_RISE + RAMP_HOLD, high), (RAMP_START + 2 * RAMP_RISE + RAMP_HOLD, low),
                  (2 * RAMP_START + 2 * RAMP_RISE + RAMP_HOLD, low)]
        lines.append("* Supply ramp")
        lines.append("v_ramp vdd_ramp 0 pwl(" + " ".join(f"{time * 1e9:g}n {level:.2f}" for time, level in points) + ")")
        lines.append(f"x_ramp vdd_ramp 0 {cell}")
        lines.append("")

    lines.append(".control")
    lines.append("op")
    for index, state in enumerate(states):
        for node in state["levels"]:
            vector = f"level_s{index}_{node.lower()}"
            lines.append(f"let {vector} = v({node_name(node, f's{index}', pins)})")
            lines.append(f"echo \"LEVEL s{index} {node} $&{vector}\"")

    lines.append(f"ac dec 1 {FREQUENCIES[0]:g} {FREQUENCIES[-1]:g}")
    for index in range(len(states)):
        lines.append(f"let cap_s{index} = -imag(v_s{index}#branch) / (2 * pi * real(frequency))")
        lines.append(f"echo \"CAP s{index} $&cap_s{index}\"")

    if cell == RAMP_CELL:
        rise_middle = RAMP_START + RAMP_RISE / 2
        fall_middle = RAMP_START + RAMP_RISE + RAMP_HOLD + RAMP_RISE / 2
        lines.append(f"tran 1p {2 * RAMP_START + 2 * RAMP_RISE + RAMP_HOLD:g}")
        lines.append(f"meas tran current_rise find i(v_ramp) at={rise_middle:g}")
        lines.append(f"meas tran current_fall find i(v_ramp) at={fall_middle:g}")
        lines.append("echo \"RAMP $&current_rise $&current_fall\"")
    lines.append(".endc")
    lines.append(".end")
    return "\n".join(lines) + "\n"


def write_decks(pdk_root, folder):
    subcircuits = read_subcircuits(kit_path(pdk_root, CELL_SPICE), CELLS)
    folder.mkdir(parents=True, exist_ok=True)
    for cell, corner in itertools.product(CELLS, CORNERS):
        pins = subcircuits[cell]["pins"]
        text = deck_text(cell, corner, pins, cell_states(cell, pins))
        (folder / f"{cell}_{corner}.cir").write_text(text)
    print(f"{len(CELLS) * len(CORNERS)} decks written to {folder}")


def run_deck(deck, run_folder, environment):
    log = run_folder / f"{deck.stem}.log"
    try:
        result = subprocess.run(["ngspice", "-b", str(deck.resolve())], cwd=run_folder, env=environment,
                                capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"{deck.name}: ngspice did not finish within {RUN_TIMEOUT_S} s")
    output = result.stdout + result.stderr
    log.write_text(output)

    # A clean deck gives no warning. When the operating point fails, ngspice falls back on a transient
    # operating point and carries on, so that note fails the run too.
    errors = [line.strip() for line in output.splitlines()
              if re.match(r"\s*(error|warning)", line, re.I) or "Transient op started" in line]
    if result.returncode != 0 or errors:
        shown = "\n  ".join(errors[:5] or output.strip().splitlines()[-3:])
        raise Failure(f"{deck.name}: ngspice exit {result.returncode}, see {log}\n  {shown}")
    return output


def parse_output(deck, output, states, supply):
    """Capacitance of each state in F at every sweep point, after the state's levels are checked."""
    key_lengths = {"LEVEL": 3, "CAP": 2, "RAMP": 1}
    records = {}
    for line in output.splitlines():
        words = line.strip().strip('"').split()
        if words and words[0] in key_lengths:
            records[tuple(words[:key_lengths[words[0]]])] = words

    def numbers(key, count):
        words = records.get(key)
        if words is None:
            raise Failure(f"{deck.name}: no {' '.join(key)} line in the ngspice output")
        try:
            values = [float(word) for word in words[len(key):]]
        except ValueError:
            raise Failure(f"{deck.name}: cannot read '{' '.join(words)}'")
        if len(values) != count:
            raise Failure(f"{deck.name}: {' '.join(key)} has {len(values)} values, {count} expected")
        return values

    capacitances = []
    for index, state in enumerate(states):
        for node, level in state["levels"].items():
            voltage = numbers(("LEVEL", f"s{index}", node), 1)[0]
            if abs(voltage - supply * level) > 0.1 * supply:
                raise Failure(f"{deck.name}: {state['label']} settles with {node} at {voltage:.3f} V, "
                              f"not at logic {level}")
        capacitances.append(numbers(("CAP", f"s{index}"), len(FREQUENCIES)))
    ramp = numbers(("RAMP",), 2) if deck.stem.startswith(RAMP_CELL + "_") else None
    return np.array(capacitances), ramp


def check_value(deck, label, capacitance, area):
    flat = capacitance[FLAT_POINTS] / capacitance[RESULT_POINT]
    value_ff = capacitance[RESULT_POINT] * 1e15
    if not 0 < value_ff <= MAX_FF_PER_UM2 * area:
        raise Failure(f"{deck.name}: {label} gives {value_ff:.4g} fF, outside 0 to {MAX_FF_PER_UM2 * area:.1f} fF")
    if np.any(np.abs(flat - 1) > FLAT_TOLERANCE):
        raise Failure(f"{deck.name}: {label} is not flat from {FREQUENCIES[FLAT_POINTS[0]]:g} to "
                      f"{FREQUENCIES[FLAT_POINTS[-1]]:g} Hz ({', '.join(f'{value * 1e15:.3f}' for value in capacitance)} fF)")
    return value_ff


def measure(pdk_root, decks, out, jobs):
    if shutil.which("ngspice") is None:
        raise Failure("ngspice is not on PATH")
    spice_cells = read_subcircuits(kit_path(pdk_root, CELL_SPICE), CELLS)
    cdl_cells = read_subcircuits(kit_path(pdk_root, CELL_CDL), CELLS)
    areas = cell_areas(kit_path(pdk_root, CELL_LEF), CELLS)

    # The simulation uses the SPICE netlist, which carries the drawn diffusion areas, and the gate areas come
    # from the CDL, so the two must hold the same transistors.
    for cell in CELLS:
        if spice_cells[cell]["devices"] != cdl_cells[cell]["devices"]:
            raise Failure(f"{cell} has other transistors in {CELL_SPICE} than in {CELL_CDL}")
    gate_areas = {cell: sum(width * length * count * 1e12 for _, width, length, _, count
                            in cdl_cells[cell]["devices"].values()) for cell in CELLS}

    run_folder = out / "run"
    run_folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(kit_path(pdk_root, SPICEINIT), run_folder / ".spiceinit")
    environment = dict(os.environ, PDK_ROOT=str(pdk_root), PDK=KIT, OMP_NUM_THREADS="1")

    runs = list(itertools.product(CELLS, CORNERS))
    deck_paths = {job: decks / f"{job[0]}_{job[1]}.cir" for job in runs}
    for path in deck_paths.values():
        if not path.is_file():
            raise Failure(f"deck {path} is missing")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {job: pool.submit(run_deck, deck_paths[job], run_folder, environment) for job in runs}
        outputs = {job: future.result() for job, future in futures.items()}

    # Results by state and mean
    rows = []
    means = {}
    ramps = {}
    low_end = (1.0, "")
    high_end = (1.0, "")
    for cell, corner in runs:
        setting = CORNERS[corner]
        states = cell_states(cell, spice_cells[cell]["pins"])
        deck = deck_paths[(cell, corner)]
        capacitances, ramp = parse_output(deck, outputs[(cell, corner)], states, setting["supply"])
        values = []
        for state, capacitance in zip(states, capacitances):
            value = check_value(deck, state["label"], capacitance, areas[cell])
            values.append(value)
            rows.append([cell, state["label"], corner, f"{setting['supply']:.2f}", setting["temperature"], f"{value:.4f}"])
            where = f"{cell} {state['label']} {corner}"
            low_end = max(low_end, (capacitance[0] / capacitance[RESULT_POINT], where))
            high_end = min(high_end, (capacitance[-1] / capacitance[RESULT_POINT], where))
        means[(cell, corner)] = (float(np.mean(values)), min(values), max(values), len(values))
        rows.append([cell, "mean", corner, f"{setting['supply']:.2f}", setting["temperature"], f"{np.mean(values):.4f}"])
        if ramp is not None:
            rise, fall = ramp
            slope = 2 * RAMP_STEP / RAMP_RISE
            ramp_ff = (fall - rise) / (2 * slope) * 1e15
            difference = ramp_ff / values[0] - 1
            if not 0 < ramp_ff or abs(difference) > RAMP_TOLERANCE:
                raise Failure(f"{deck.name}: supply ramp gives {ramp_ff:.3f} fF against {values[0]:.3f} fF "
                              f"from the AC sweep")
            ramps[corner] = (values[0], ramp_ff, difference)

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "capacitance.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "state", "corner", "supply_v", "temperature_c", "capacitance_ff"])
        writer.writerows(rows)

    # Report
    lines = ["Capacitance between VDD and VSS of quiescent cells, AC at 100 MHz, mean over states (fF)", ""]
    lines.append(f"{'cell':<18} {'states':>6} {'area_um2':>9} {'typical':>8} {'slow':>8} {'fast':>8} "
                 f"{'typ_min':>8} {'typ_max':>8} {'fF/um2':>7}")
    for cell in CELLS:
        typical = means[(cell, "typical")]
        lines.append(f"{cell:<18} {typical[3]:>6} {areas[cell]:>9.2f} "
                     + " ".join(f"{means[(cell, corner)][0]:>8.2f}" for corner in CORNERS)
                     + f" {typical[1]:>8.2f} {typical[2]:>8.2f} {typical[0] / areas[cell]:>7.2f}")
    lines.append("")
    lines.append("Decap gate area (W x L from the CDL) and capacitance per um2 of gate:")
    for cell in DECAPS:
        lines.append(f"  {cell}: {gate_areas[cell]:.2f} um2, "
                     + ", ".join(f"{corner} {means[(cell, corner)][0] / gate_areas[cell]:.2f} fF/um2" for corner in CORNERS))
    lines.append("")
    lines.append(f"Supply ramp against AC sweep on {RAMP_CELL}:")
    for corner, (ac_ff, ramp_ff, difference) in ramps.items():
        lines.append(f"  {corner}: {ac_ff:.3f} fF AC, {ramp_ff:.3f} fF ramp ({difference * 100:+.4f}%)")
    lines.append("")
    lines.append("Corners: " + ", ".join(f"{corner} {setting['liberty']} on {setting['models']}"
                                         for corner, setting in CORNERS.items()) + ".")
    lines.append("Inputs are tied to the rails, so their gate capacitance is counted. Outputs are unloaded.")
    lines.append(f"Every state is flat within {FLAT_TOLERANCE * 100:g}% from 10 MHz to 100 MHz. Against 100 MHz, the most "
                 f"at 1 MHz is {(low_end[0] - 1) * 100:+.1f}% ({low_end[1]}),")
    lines.append(f"and the least at 1 GHz is {(high_end[0] - 1) * 100:+.1f}% ({high_end[1]}).")
    (out / "capacitance.rpt").write_text("\n".join(lines) + "\n")
    print(f"{len(runs)} decks run, {out / 'capacitance.csv'} and {out / 'capacitance.rpt'} written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    commands = parser.add_subparsers(dest="command", required=True)
    decks_command = commands.add_parser("decks", help="write the decks into a folder")
    decks_command.add_argument("folder", type=Path)
    measure_command = commands.add_parser("measure", help="run the decks of a folder and write the results")
    measure_command.add_argument("folder", type=Path)
    measure_command.add_argument("--out", type=Path, required=True)
    measure_command.add_argument("--jobs", type=int, default=2, choices=[1, 2])
    arguments = parser.parse_args()

    try:
        if not arguments.pdk_root:
            raise Failure("PDK_ROOT is not set")
        if arguments.command == "decks":
            write_decks(arguments.pdk_root, arguments.folder)
        else:
            measure(arguments.pdk_root, arguments.folder, arguments.out, arguments.jobs)
    except Failure as failure:
        print(f"cell-capacitance: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
