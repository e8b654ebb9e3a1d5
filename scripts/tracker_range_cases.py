#!/usr/bin/env python3
"""Drain streams, beacon tables and expected updates for the fringe tracker's range check."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import xcorr_model as model  # noqa: E402

# Lag-0 extremes
# A 256-batch integration of full-scale samples reaches 805,306,368 in each part. The store word keeps
# 31 bits signed, and the tracker's assertion accepts exactly that field, so its limits are driven too.
FULL_SCALE = model.MAX_BATCHES * model.BATCH_SETS * 2 * 128 * 128
FIELD_LOW = -(1 << 30)
FIELD_HIGH = (1 << 30) - 1
REVIEW_PART = 100 * model.BATCH_SETS * 2 * 128 * 128

# Drain styles: every word at full rate, the valid dropped, or the ready dropped with valid held
FULL_RATE = 0
GAPS = 1
STALLS = 2

MOST_NEGATIVE = 0x80008000
MOST_POSITIVE = 0x7FFF7FFF
CROSS_SITE = [b for b, (i, j) in enumerate(model.BASELINE_PAIRS) if model.site_of(i) != model.site_of(j)]


def uniform(word):
    return [word] * model.CHANNELS


def by_site(words):
    return [words[channel // model.CHANNELS_PER_SITE] for channel in range(model.CHANNELS)]


def alternate(first, second):
    return [first if channel % 2 == 0 else second for channel in range(model.CHANNELS)]


def unit_beacon(rng):
    return [model.beacon_word(model.cordic_rotate(rng.randrange(65536))) for _ in range(model.CHANNELS)]


def any_beacon(rng):
    return [rng.randrange(1 << 32) for _ in range(model.CHANNELS)]


def constant(real, imag):
    return lambda rng, baseline: (real, imag)


def parity_aligned(real, imag):
    """Signs that follow the expected phasor of an alternating beacon table, so that no pair sum cancels."""
    def visibility(rng, baseline):
        i, j = model.BASELINE_PAIRS[baseline]
        sign = 1 if i % 2 == j % 2 else -1
        return (sign * real, sign * imag)
    return visibility


def full_scale_signs(rng, baseline):
    return (rng.choice([FULL_SCALE, -FULL_SCALE]), rng.choice([FULL_SCALE, -FULL_SCALE]))


def field_signs(rng, baseline):
    return (rng.choice([FIELD_LOW, FIELD_HIGH]), rng.choice([FIELD_LOW, FIELD_HIGH]))


def full_range(rng, baseline):
    return (rng.randint(-FULL_SCALE, FULL_SCALE), rng.randint(-FULL_SCALE, FULL_SCALE))


def weak(rng, baseline):
    return (rng.randint(-3000000, 3000000), rng.randint(-3000000, 3000000))


# Cases in run order, each one update that starts from the phases the previous one left
# The extreme cases take nonzero gains, so that a wrong pair angle always moves a phase.
CASES = [
    ("review case, 100 batches", lambda rng: uniform(MOST_NEGATIVE), constant(REVIEW_PART, 0), 16, FULL_RATE),
    ("most negative, full scale ++", lambda rng: uniform(MOST_NEGATIVE), constant(FULL_SCALE, FULL_SCALE), 16, FULL_RATE),
    ("most negative, full scale --", lambda rng: uniform(MOST_NEGATIVE), constant(-FULL_SCALE, -FULL_SCALE), 31, FULL_RATE),
    ("most negative, full scale +-", lambda rng: uniform(MOST_NEGATIVE), constant(FULL_SCALE, -FULL_SCALE), 8, FULL_RATE),
    ("most negative, full scale -+", lambda rng: uniform(MOST_NEGATIVE), constant(-FULL_SCALE, FULL_SCALE), 1, FULL_RATE),
    ("most positive, full scale ++", lambda rng: uniform(MOST_POSITIVE), constant(FULL_SCALE, FULL_SCALE), 17, FULL_RATE),
    ("most positive, full scale +-", lambda rng: uniform(MOST_POSITIVE), constant(FULL_SCALE, -FULL_SCALE), 15, FULL_RATE),
    ("mixed signs 0x80007fff", lambda rng: uniform(0x80007FFF), constant(-FULL_SCALE, FULL_SCALE), 2, FULL_RATE),
    ("mixed signs 0x7fff8000", lambda rng: uniform(0x7FFF8000), constant(FULL_SCALE, FULL_SCALE), 3, FULL_RATE),
    ("alternating extremes", lambda rng: alternate(MOST_NEGATIVE, MOST_POSITIVE), parity_aligned(FULL_SCALE, FULL_SCALE), 4,
     FULL_RATE),
    ("alternating mixed signs", lambda rng: alternate(0x80007FFF, 0x7FFF8000), parity_aligned(FULL_SCALE, -FULL_SCALE), 5,
     FULL_RATE),
    ("extremes by site", lambda rng: by_site([MOST_NEGATIVE, MOST_POSITIVE, 0x80007FFF, 0x7FFF8000]),
     full_scale_signs, 6, FULL_RATE),
    ("45 degree expected phasor", lambda rng: by_site([MOST_NEGATIVE, 0x00008000, MOST_NEGATIVE, 0x00008000]),
     constant(FULL_SCALE, -FULL_SCALE), 7, FULL_RATE),
    ("most negative, field limits ++", lambda rng: uniform(MOST_NEGATIVE), constant(FIELD_HIGH, FIELD_HIGH), 9,
     FULL_RATE),
    ("most negative, field limits --", lambda rng: uniform(MOST_NEGATIVE), constant(FIELD_LOW, FIELD_LOW), 10, FULL_RATE),
    ("most positive, field limits +-", lambda rng: uniform(MOST_POSITIVE), constant(FIELD_HIGH, FIELD_LOW), 11,
     FULL_RATE),
    ("random signs, field limits", lambda rng: alternate(MOST_NEGATIVE, 0x80007FFF), field_signs, 12, FULL_RATE),
    ("zero beacon", lambda rng: uniform(0), constant(FULL_SCALE, FULL_SCALE), 13, FULL_RATE),
    ("zero beacon at one site", lambda rng: by_site([0, MOST_NEGATIVE, MOST_NEGATIVE, MOST_NEGATIVE]),
     full_scale_signs, 14, FULL_RATE),
    ("most negative, gaps", lambda rng: uniform(MOST_NEGATIVE), full_scale_signs, 18, GAPS),
    ("most negative, stalls", lambda rng: uniform(MOST_NEGATIVE), full_scale_signs, 19, STALLS),
] + [
    (f"any beacon, full range {n}", any_beacon, full_range, None, FULL_RATE) for n in range(10)
] + [
    (f"any beacon, full-scale signs {n}", any_beacon, full_scale_signs, None, FULL_RATE) for n in range(4)
] + [
    (f"unit beacon, weak {n}", unit_beacon, weak, None, [FULL_RATE, GAPS, STALLS][n % 3]) for n in range(5)
]


def gains_left(cases):
    used = {gain for *_, gain, _ in cases if gain is not None}
    return [gain for gain in range(32) if gain not in used]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for cases.hex and expected.hex")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Gains
    # The cases without a fixed gain take every gain that no other case uses, then random ones.
    spare = gains_left(CASES)
    rng.shuffle(spare)
    open_cases = sum(1 for *_, gain, _ in CASES if gain is None)
    spare += [rng.randrange(32) for _ in range(open_cases - len(spare))]
    assert len(spare) == open_cases, "more gains left than cases to take them"

    phases = [0] * model.SITES
    phasors = [model.PHASOR_RESET] * model.SITES
    stimulus = [f"{len(CASES):08x}"]
    expected = [f"{len(CASES):08x}"]
    gains_seen = set()
    largest_sum = 0
    print(f"{'update':>6}  {'gain':>4}  {'drain':>5}  {'largest pair sum':>17}  case")

    for number, (name, beacon_of, visibility_of, gain, style) in enumerate(CASES):
        if gain is None:
            gain = spare.pop()
        gains_seen.add(gain)
        beacon = beacon_of(rng)
        real = [rng.randint(FIELD_LOW, FIELD_HIGH) for _ in range(model.VISIBILITIES)]
        imag = [rng.randint(FIELD_LOW, FIELD_HIGH) for _ in range(model.VISIBILITIES)]
        for baseline in CROSS_SITE:
            real[model.LAGS * baseline], imag[model.LAGS * baseline] = visibility_of(rng, baseline)

        sums, _, _, phases, phasors = model.tracker_update(
            real, imag, [model.beacon_phasor(word) for word in beacon], phases, phasors, gain)
        # The RTL is sized so that the model's 40-bit wrap never acts, so a case that reaches it is wrong.
        peak = max(max(abs(part) for part in pair) for pair in sums)
        assert peak < (1 << (model.PAIR_SUM_BITS - 1)) - 1, f"{name}: pair sum at the 40-bit wrap"
        largest_sum = max(largest_sum, peak)

        stimulus.append(f"{gain:08x}")
        stimulus.append(f"{style:08x}")
        stimulus.extend(f"{word:08x}" for word in beacon)
        stimulus.extend(f"{model.vis_word(re, im):016x}" for re, im in zip(real, imag))
        expected.extend(f"{phase:08x}" for phase in phases)
        expected.extend(f"{model.beacon_word(phasor):08x}" for phasor in phasors)
        print(f"{number:>6}  {gain:>4}  {['full', 'gaps', 'stall'][style]:>5}  {peak:>17,}  {name}")

    assert gains_seen == set(range(32)), "some loop gain is never used"
    (out / "cases.hex").write_text("\n".join(stimulus) + "\n")
    (out / "expected.hex").write_text("\n".join(expected) + "\n")
    print(f"{len(CASES)} updates, gains 0 to 31, largest pair sum {largest_sum:,} (2^{largest_sum.bit_length() - 1} to "
          f"2^{largest_sum.bit_length()})")


if __name__ == "__main__":
    main()
