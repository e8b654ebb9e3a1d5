#!/usr/bin/env python3
"""Test case generator for tests/cases."""

import math
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import xcorr_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

CHANNELS = model.CHANNELS


def batch_end(n):
    """Stamp taken after the last set of batch n - 1 (the first set of batch n)."""
    return model.batch_first_set(n)


def set_count(batches):
    return model.batch_first_set(batches)


def clip8(values):
    return np.clip(np.rint(values), -128, 127).astype(np.int64)


def to_sets(samples):
    """Complex array [set][channel] to integer [set][channel][I, Q]."""
    return np.stack([clip8(samples.real), clip8(samples.imag)], axis=-1)


def reset_beacon():
    return [model.beacon_phasor(model.BEACON_RESET)] * CHANNELS


# Ordinary data
def ordinary_samples(rng, count, step_channel=None, step_set=None):
    """A common source seen by every channel with its own delay, gain and phase, plus
    independent noise, so that the lag products have structure."""
    delays = rng.integers(0, 6, size=CHANNELS)
    gains = rng.uniform(0.6, 1.2, size=CHANNELS)
    phases = rng.uniform(0, 2 * math.pi, size=CHANNELS)
    margin = 8
    source = rng.normal(0, 25, size=count + margin) + 1j * rng.normal(0, 25, size=count + margin)
    samples = np.zeros((count, CHANNELS), dtype=complex)
    for channel in range(CHANNELS):
        start = margin - delays[channel]
        signal = source[start:start + count] * gains[channel] * np.exp(1j * phases[channel])
        noise = rng.normal(0, 10, size=count) + 1j * rng.normal(0, 10, size=count)
        samples[:, channel] = signal + noise
        if channel == step_channel:
            samples[:, channel] *= np.where(np.arange(count) < step_set, 0.4, 1.6)
    return to_sets(samples)


# Beacon geometry
SITE_LAYOUTS = [
    # antenna positions in wavelengths, beacon direction (degrees), path phase (degrees)
    ([(0.0, 0.0), (0.5, 0.0), (1.0, 0.0), (1.5, 0.0)], 0.0, 0.0),
    ([(0.0, 0.0), (0.375, 0.0), (0.75, 0.0), (1.125, 0.0)], 0.0, 50.0),
    ([(0.0, 0.0), (0.61, 0.12), (0.23, 0.77), (0.94, 0.58)], 25.0, 110.0),
    ([(0.0, 0.0), (0.47, -0.31), (0.18, 0.66), (0.83, 0.29)], 200.0, 300.0),
]
SITE_DRIFTS = [35.0, -60.0, 95.0, 10.0]


def beacon_phases():
    """Beacon phase at every antenna in degrees, from the site layouts."""
    phases = []
    for positions, direction, path in SITE_LAYOUTS:
        ux = math.cos(math.radians(direction))
        uy = math.sin(math.radians(direction))
        for x, y in positions:
            phases.append((path + 360.0 * (x * ux + y * uy)) % 360.0)
    return phases


def geometry_beacon():
    beacon = []
    for degrees in beacon_phases():
        angle = math.radians(degrees)
        beacon.append((round(model.UNIT * math.cos(angle)), round(model.UNIT * math.sin(angle))))
    return beacon


def beacon_samples(rng, count, drifts=SITE_DRIFTS):
    """Every channel sees one beacon signal, rotated by its own beacon phase and its
    site's drift, plus small independent noise."""
    amplitude = rng.uniform(55, 65, size=count)
    signal = amplitude * np.exp(1j * rng.uniform(0, 2 * math.pi, size=count))
    samples = np.zeros((count, CHANNELS), dtype=complex)
    for channel, degrees in enumerate(beacon_phases()):
        rotation = np.exp(1j * math.radians(degrees + drifts[model.site_of(channel)]))
        noise = rng.normal(0, 3, size=count) + 1j * rng.normal(0, 3, size=count)
        samples[:, channel] = signal * rotation + noise
    return to_sets(samples)


# Power virus
# The virus repeats every 32 sets, so every batch (96 sets from set 15 + 96 n) sees the same
# data. Each channel is the sum of three parts, derived in the run record on the virus pattern:
#   a rounded tone of its own frequency, so that every lane product keeps turning,
#   a copy of one anti-periodic sequence, which sets the sign pattern of the visibilities,
#   a small seeded noise, which keeps the lag-0 visibilities that the tracker reads unequal.
# The four tables below are the output of python3 model/cases.py --search-virus, which runs
# search_virus with SEARCH_SEED in about two minutes at 32 lanes.
VIRUS_PERIOD = 32
TONE_AMPLITUDE = 91
SEQUENCE_LIMIT = 24
NOISE_LIMIT = 6
NOISE_SEED = 909
SEARCH_SEED = 2
SEARCH_STEPS = 2500

VIRUS_TONES = [12, 7, 0, 1, 9, 6, 13, 5, 14, 3, 11, 4, 2, 15, 8, 10]
VIRUS_TONE_PHASES = [35, 15, 8, 47, 32, 42, 38, 60, 29, 14, 34, 59, 5, 55, 29, 24]
VIRUS_SEQUENCE = [[3, -24], [-16, 0], [-7, 4], [4, 5], [6, 10], [18, 7], [-19, 18], [17, -21],
                  [9, 4], [6, -3], [-11, 8], [-19, 24], [-15, -8], [22, 1], [-6, -13], [24, 7]]
VIRUS_TURNS = [1, 2, 0, 1, 3, 2, 2, 2, 0, 1, 1, 2, 3, 0, 1, 1]


def virus_period(tones, phases, sequence, turns):
    """32 sets of the virus. tones: frequency of each channel in turns per 16 sets; phases: tone
    phase in 1/64 turn; sequence: 16 (I, Q) values, repeated negated; turns: quarter turns of each
    channel's copy of the sequence."""
    time = np.arange(VIRUS_PERIOD)[:, None]
    angle = 2 * math.pi * (np.asarray(tones)[None, :] * time / 16 + np.asarray(phases)[None, :] / 64)
    tone = np.stack([np.rint(TONE_AMPLITUDE * np.cos(angle)), np.rint(TONE_AMPLITUDE * np.sin(angle))],
                    axis=-1)

    half = np.asarray(sequence, dtype=np.int64)
    values = np.concatenate([half, -half])
    copies = np.zeros((VIRUS_PERIOD, CHANNELS, 2), dtype=np.int64)
    for channel, turn in enumerate(turns):
        rotated = values
        for _ in range(turn % 4):
            rotated = np.stack([-rotated[:, 1], rotated[:, 0]], axis=-1)
        copies[:, channel] = rotated

    noise = np.random.default_rng(NOISE_SEED).integers(-NOISE_LIMIT, NOISE_LIMIT + 1,
                                                       size=(VIRUS_PERIOD // 2, CHANNELS, 2))
    noise = np.concatenate([noise, -noise])
    sets = tone.astype(np.int64) + copies + noise
    assert sets.min() >= -128 and sets.max() <= 127
    return sets


def repeat_period(period, count):
    return np.tile(period, (-(-count // len(period)), 1, 1))[:count]


def virus_reference():
    """Switching of random full-range data and of the workload, the larger in each class."""
    figures = [model.register_switching(case_random()["sets"], 3)]
    workload = case_workload()["sets"]
    figures += [model.register_switching(workload, batch) for batch in (3, 6)]
    return {name: max(figure[name] for figure in figures) for name in figures[0]}


def virus_ratios(period, reference):
    switching = model.register_switching(repeat_period(period, set_count(2)), 1)
    return {name: switching[name] / reference[name] for name in reference}


def check_lanes():
    """Stop when the switching model's lane count is not the design's, since the virus would
    then be tuned to another schedule."""
    package = (ROOT / "rtl" / "xcorr_pkg.sv").read_text()
    lanes = int(re.search(r"localparam int LANES = (\d+);", package).group(1))
    if lanes != model.SWITCHING_LANES:
        sys.exit(f"LANES is {lanes} in rtl/xcorr_pkg.sv but {model.SWITCHING_LANES} in the switching model")


def search_virus(seed=SEARCH_SEED, steps=SEARCH_STEPS, report=None):
    """Hill climb on the register switching model. The score is the smallest ratio of the virus
    to the reference over the classes, plus a small share of their mean so that ties move on.
    Returns tones, phases, sequence and turns."""
    reference = virus_reference()
    rng = np.random.default_rng(seed)
    state = (rng.permutation(CHANNELS), rng.integers(0, 64, CHANNELS),
             rng.integers(-SEQUENCE_LIMIT, SEQUENCE_LIMIT + 1, size=(VIRUS_PERIOD // 2, 2)),
             np.array([2 * (channel % 2) for channel in range(CHANNELS)]))

    def score(candidate):
        ratios = np.array(list(virus_ratios(virus_period(*candidate), reference).values()))
        return ratios.min() + 0.02 * np.minimum(ratios, 2).mean()

    best = score(state)
    for step in range(steps):
        tones, phases, sequence, turns = (part.copy() for part in state)
        move = rng.random()
        if move < 0.6:
            index, part = rng.integers(VIRUS_PERIOD // 2), rng.integers(2)
            sequence[index, part] = np.clip(sequence[index, part] + rng.integers(-8, 9),
                                            -SEQUENCE_LIMIT, SEQUENCE_LIMIT)
        elif move < 0.7:
            first, second = rng.choice(CHANNELS, 2, replace=False)
            tones[first], tones[second] = tones[second], tones[first]
        elif move < 0.85:
            channel = rng.integers(CHANNELS)
            phases[channel] = (phases[channel] + rng.integers(-6, 7)) % 64
        else:
            channel = rng.integers(CHANNELS)
            turns[channel] = (turns[channel] + rng.integers(1, 4)) % 4
        candidate = (tones, phases, sequence, turns)
        value = score(candidate)
        if value >= best:
            state, best = candidate, value
        if report and step % 250 == 0:
            report(f"step {step} score {best:.4f}")
    return tuple(part.tolist() for part in state)


def virus_sets(count):
    return repeat_period(virus_period(VIRUS_TONES, VIRUS_TONE_PHASES, VIRUS_SEQUENCE, VIRUS_TURNS), count)


# Cases
def case_integration():
    rng = np.random.default_rng(101)
    batches = 7
    step_set = model.batch_first_set(1) + 50
    sets = ordinary_samples(rng, set_count(batches), step_channel=5, step_set=step_set)
    strobes = [(0, 0), (81, 0), (112, 0), (399, 0), (400, 0), (480, 1), (batch_end(batches), 0)]
    return dict(sets=sets, strobes=strobes, beacon=reset_beacon(), loop_gain=8, ctrl=0)


def case_tracker():
    rng = np.random.default_rng(202)
    batches = 12
    sets = beacon_samples(rng, set_count(batches))
    strobes = [(batch_end(n), 1 if n % 2 == 0 else 0) for n in range(batches)]
    strobes.append((batch_end(batches), 0))
    return dict(sets=sets, strobes=strobes, beacon=geometry_beacon(), loop_gain=12, ctrl=1)


def case_workload():
    rng = np.random.default_rng(303)
    batches = 8
    sets = rng.integers(-128, 128, size=(set_count(batches), CHANNELS, 2))
    strobes = [(0, 0), (batch_end(3), 1), (batch_end(6), 0), (batch_end(batches), 0)]
    return dict(sets=sets, strobes=strobes, beacon=geometry_beacon(), loop_gain=8, ctrl=1)


VIRUS_BATCHES = 6


def virus_strobes():
    strobes = [(batch_end(n), 1) for n in range(VIRUS_BATCHES)]
    strobes.append((batch_end(VIRUS_BATCHES), 0))
    return strobes


def case_virus():
    sets = virus_sets(set_count(VIRUS_BATCHES))
    return dict(sets=sets, strobes=virus_strobes(), beacon=geometry_beacon(), loop_gain=8, ctrl=1)


def case_random():
    """Random full-range samples with the virus's strobes, beacon and size."""
    rng = np.random.default_rng(707)
    sets = rng.integers(-128, 128, size=(set_count(VIRUS_BATCHES), CHANNELS, 2))
    return dict(sets=sets, strobes=virus_strobes(), beacon=geometry_beacon(), loop_gain=8, ctrl=1)


def case_short():
    rng = np.random.default_rng(505)
    batches = 2
    sets = ordinary_samples(rng, set_count(batches))
    strobes = [(0, 0), (batch_end(1), 0), (batch_end(batches), 0)]
    return dict(sets=sets, strobes=strobes, beacon=reset_beacon(), loop_gain=8, ctrl=1)


def case_discard():
    rng = np.random.default_rng(606)
    batches = 3
    sets = ordinary_samples(rng, set_count(batches))
    # stamp 160 falls inside batch 1, so the first boundary is batch 2
    strobes = [(160, 0), (batch_end(batches), 0)]
    return dict(sets=sets, strobes=strobes, beacon=reset_beacon(), loop_gain=8, ctrl=1)


CASES_BY_NAME = {
    "integration": (case_integration, "1- and 2-batch integrations, merged strobes, a power step inside batch 1"),
    "tracker": (case_tracker, "calibration and ordinary integrations on beacon data with injected site drifts"),
    "workload": (case_workload, "random full-range samples, sustained throughput and activity"),
    "virus": (case_virus, "power virus, back-to-back 1-batch calibration integrations"),
    "random": (case_random, "random full-range samples with the virus's strobes, for activity comparisons"),
    "short": (case_short, "two 1-batch integrations for the reset tests"),
    "discard": (case_discard, "batches before the first boundary are discarded"),
}


# Files
def write_lines(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    text = "".join(f"{int(value) & mask:0{digits}x}\n" for value in values)
    path.write_text(text)


def write_case(folder, case, result):
    folder.mkdir(parents=True, exist_ok=True)
    sets = case["sets"]
    strobes = case["strobes"]
    meta = [len(sets), len(strobes), len(result.words), len(result.frames),
            case["loop_gain"], case["ctrl"]]
    write_lines(folder / "meta.hex", meta, 8)
    write_lines(folder / "sets.hex", [model.pack_set(s) for s in sets.tolist()], 64)
    write_lines(folder / "strobes.hex", [(int(cal) << 31) | stamp for stamp, cal in strobes], 8)
    write_lines(folder / "beacon.hex", [model.beacon_word(b) for b in case["beacon"]], 8)
    write_lines(folder / "expected.hex", result.words, 16)
    write_lines(folder / "phases.hex", result.site_phases, 8)
    write_lines(folder / "counts.hex", [result.frame_count, result.tracker_updates], 8)


def run_case(case):
    return model.run(case["sets"], case["strobes"], case["beacon"],
                     loop_gain=case["loop_gain"], ctrl=case["ctrl"])


def folder_size(folder):
    lines = 0
    size = 0
    for path in sorted(folder.glob("*.hex")):
        data = path.read_bytes()
        lines += data.count(b"\n")
        size += len(data)
    return lines, size


README_HEAD = """\
Test cases
==========

Every file here is generated by model/cases.py from the reference model. Regenerate them
from the repository root with ``python3 model/cases.py`` rather than editing them.

The power virus repeats a 32-set pattern whose tables in model/cases.py come from
``python3 model/cases.py --search-virus`` (run record ``runs/virus_pattern.rst``). The random
case has the virus's strobes, beacon and size with random full-range samples, and
``make activity-classes`` compares the register switching of the two and of the workload.

"""


def write_readme(rows):
    table = ["=========== ======= ====== ======= =" + "=" * 80,
             "case        batches frames updates content",
             "=========== ======= ====== ======= =" + "=" * 80]
    for name, batches, frames, updates, text in rows:
        table.append(f"{name:<11} {batches:>7} {frames:>6} {updates:>7} {text}")
    table.append(table[0])
    (CASES / "README.rst").write_text(README_HEAD + "\n".join(table) + "\n")


def degrees(angle):
    return model.wrap(angle, 16) * 360.0 / 65536


def main():
    check_lanes()
    rows = []
    total = 0
    for name, (build, text) in CASES_BY_NAME.items():
        case = build()
        result = run_case(case)
        folder = CASES / name
        write_case(folder, case, result)
        lines, size = folder_size(folder)
        total += size
        rows.append((name, result.batch_count, len(result.frames), len(result.updates), text))
        print(f"{name:12s} batches {result.batch_count:3d} frames {len(result.frames):3d} "
              f"updates {len(result.updates):2d} lines {lines:6d} bytes {size:8d}")
        if name == "tracker":
            mean = sum(SITE_DRIFTS) / len(SITE_DRIFTS)
            target = "  ".join(f"{d - mean:8.2f}" for d in SITE_DRIFTS)
            print(f"    injected drift minus mean (deg)  {target}")
            for update in result.updates:
                shown = "  ".join(f"{degrees(p):8.2f}" for p in update.phases)
                print(f"    after frame {update.frame:2d} phases (deg)  {shown}")
    write_readme(rows)
    print(f"total bytes {total}")

    # register switching per clock cycle, from the model of the data path
    figures = {"virus": model.register_switching(case_virus()["sets"], 3),
               "random": model.register_switching(case_random()["sets"], 3),
               "workload": model.register_switching(case_workload()["sets"], 6)}
    print(f"bits switched per cycle   {'virus':>9} {'random':>9} {'workload':>9}")
    for name in figures["virus"]:
        print(f"    {name:23s} " + " ".join(f"{figures[run][name]:9.2f}" for run in figures))


def print_search(seed):
    check_lanes()
    tones, phases, sequence, turns = search_virus(seed, report=print)
    print(f"VIRUS_TONES = {tones}")
    print(f"VIRUS_TONE_PHASES = {phases}")
    print(f"VIRUS_SEQUENCE = {sequence}")
    print(f"VIRUS_TURNS = {turns}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["--search-virus"]:
        print_search(int(sys.argv[2]) if len(sys.argv) > 2 else SEARCH_SEED)
    else:
        main()
