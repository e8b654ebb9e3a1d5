"""Bit-exact reference model of the correlator, correction and fringe tracker, frame by frame."""

import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

CHANNELS = 16
SITES = 4
CHANNELS_PER_SITE = 4
LAGS = 16
BATCH_SETS = 96
HISTORY_SETS = LAGS - 1
MAX_BATCHES = 256
BASELINE_PAIRS = [(i, j) for i in range(CHANNELS) for j in range(i + 1, CHANNELS)]
BASELINES = len(BASELINE_PAIRS)
VISIBILITIES = BASELINES * LAGS
FRAME_WORDS = 1 + VISIBILITIES + CHANNELS
FRAME_MAGIC = 0x5843
SITE_PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

LANE_SUM_BITS = 25
VIS_BITS = 32
POWER_BITS = 32
PAIR_SUM_BITS = 40
SITE_ERROR_BITS = 18

UNIT = 16384
HALF = 8192
PHASOR_RESET = (UNIT, 0)
BEACON_RESET = 0x00004000
LOOP_GAIN_RESET = 8
CTRL_RESET = 1


def wrap(value, bits):
    """Two's complement wrap of an integer to a signed field."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def baseline_index(i, j):
    return i * (31 - i) // 2 + (j - i - 1)


def site_of(channel):
    return channel // CHANNELS_PER_SITE


# CORDIC constants
ATAN = [round(math.atan(2.0 ** -k) * 32768 / math.pi) for k in range(15)]
assert ATAN == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]

X0 = round(65536 / math.prod(math.sqrt(1 + 2.0 ** (-2 * k)) for k in range(15)))
assert X0 == 39797


def cordic_vector(x, y):
    """Angle of (x, y) as a 16-bit signed binary angle (65536 = 2 pi)."""
    x = wrap(x, 42)
    y = wrap(y, 42)
    z = 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, 16384
    elif x < 0:
        x, y, z = -y, x, -16384
    for k in range(15):
        if y >= 0:
            x, y, z = wrap(x + (y >> k), 42), wrap(y - (x >> k), 42), z + ATAN[k]
        else:
            x, y, z = wrap(x - (y >> k), 42), wrap(y + (x >> k), 42), z - ATAN[k]
    return wrap(z, 16)


def cordic_rotate(phi):
    """Unit phasor (cos, sin) in Q2.14 of a 16-bit unsigned binary angle."""
    a = phi - 65536 if phi >= 32768 else phi
    negate = False
    if a > 16384:
        a -= 32768
        negate = True
    elif a < -16384:
        a += 32768
        negate = True
    x, y, z = X0, 0, a
    for k in range(15):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]
    cosine = (x + 2) >> 2
    sine = (y + 2) >> 2
    if negate:
        return (-cosine, -sine)
    return (cosine, sine)


# Phasor arithmetic
def site_rotation(pa, pb):
    """W = conj(Pa) * Pb, rounded to Q2.14."""
    return ((pa[0] * pb[0] + pa[1] * pb[1] + HALF) >> 14,
            (pa[0] * pb[1] - pa[1] * pb[0] + HALF) >> 14)


def expected_phasor(bi, bj):
    """Beacon phasor expected on baseline (i, j): E = Bi * conj(Bj)."""
    return ((bi[0] * bj[0] + bi[1] * bj[1] + HALF) >> 14,
            (bi[1] * bj[0] - bi[0] * bj[1] + HALF) >> 14)


def correct(vis, w):
    """Rotate one stored visibility by W, with rounding and 32-bit saturation."""
    return (sat32((vis[0] * w[0] - vis[1] * w[1] + HALF) >> 14),
            sat32((vis[0] * w[1] + vis[1] * w[0] + HALF) >> 14))


# Register formats
def beacon_word(phasor):
    return ((phasor[1] & 0xFFFF) << 16) | (phasor[0] & 0xFFFF)


def beacon_phasor(word):
    return (wrap(word & 0xFFFF, 16), wrap(word >> 16, 16))


def pack_set(samples):
    """One sample set (16 channels of (I, Q)) as the 256-bit ring word."""
    word = 0
    for channel, (i_part, q_part) in enumerate(samples):
        word |= (((q_part & 0xFF) << 8) | (i_part & 0xFF)) << (16 * channel)
    return word


def unpack_set(word):
    samples = []
    for channel in range(CHANNELS):
        field_value = (word >> (16 * channel)) & 0xFFFF
        samples.append((wrap(field_value & 0xFF, 8), wrap(field_value >> 8, 8)))
    return samples


def header_word(frame_number, batches, calibration, truncated, first_batch):
    return ((FRAME_MAGIC << 48)
            | ((first_batch & 0xFFFF) << 32)
            | (int(truncated) << 26)
            | (int(calibration) << 25)
            | ((batches & 0x1FF) << 16)
            | (frame_number & 0xFFFF))


def vis_word(re, im):
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


# Batches and boundaries
def boundary_batch(stamp):
    if stamp <= HISTORY_SETS:
        return 0
    return -(-(stamp - HISTORY_SETS) // BATCH_SETS)


def batch_first_set(n):
    return HISTORY_SETS + BATCH_SETS * n


def complete_batches(set_count):
    return max(0, (set_count - HISTORY_SETS) // BATCH_SETS)


def boundary_queue(strobes):
    """Merge the strobes into boundaries: [batch, calibration] in order."""
    queue = []
    last_stamp = -1
    for stamp, calibration in strobes:
        assert stamp >= last_stamp, "strobe stamps must not decrease"
        last_stamp = stamp
        batch = boundary_batch(stamp)
        if queue and queue[-1][0] == batch:
            queue[-1][1] |= bool(calibration)
        else:
            queue.append([batch, bool(calibration)])
    return queue


@dataclass
class Integration:
    first: int
    calibration: bool
    bank: int
    batches: list = field(default_factory=list)
    truncated: bool = False


def sequence(batch_count, strobes):
    """Decide each batch at its start: returns the closed integrations in order and the
    batches that ran discarded."""
    queue = deque(boundary_queue(strobes))
    closed = []
    discarded = []
    current = None
    next_bank = 0
    for n in range(batch_count + 1):
        at_boundary = bool(queue) and queue[0][0] == n
        if at_boundary:
            _, calibration = queue.popleft()
            if current is not None:
                closed.append(current)
                current = None
            if n == batch_count:
                break
            current = Integration(first=n, calibration=calibration, bank=next_bank)
            next_bank ^= 1
            current.batches.append(n)
        elif n == batch_count:
            break
        elif current is not None and len(current.batches) < MAX_BATCHES:
            current.batches.append(n)
        elif current is not None:
            current.truncated = True
            closed.append(current)
            current = None
            discarded.append(n)
        else:
            discarded.append(n)
    return closed, discarded


# Lane sums and powers
def as_samples(sets):
    samples = np.asarray(sets, dtype=np.int64)
    assert samples.ndim == 3 and samples.shape[1:] == (CHANNELS, 2)
    assert samples.min(initial=0) >= -128 and samples.max(initial=0) <= 127
    return samples


_FIRST = np.array([i for i, _ in BASELINE_PAIRS])
_SECOND = np.array([j for _, j in BASELINE_PAIRS])


def batch_sums(samples, n):
    """Lane sums of batch n in visibility order (v = 16 b + lag), and its 16 powers."""
    base = batch_first_set(n)
    block = samples[base:base + BATCH_SETS]
    i_now = block[:, :, 0]
    q_now = block[:, :, 1]
    real = np.zeros((BASELINES, LAGS), dtype=np.int64)
    imag = np.zeros((BASELINES, LAGS), dtype=np.int64)
    for lag in range(LAGS):
        delayed = samples[base - lag:base - lag + BATCH_SETS]
        i_old = delayed[:, :, 0]
        q_old = delayed[:, :, 1]
        real_matrix = i_now.T @ i_old + q_now.T @ q_old
        imag_matrix = q_now.T @ i_old - i_now.T @ q_old
        real[:, lag] = real_matrix[_FIRST, _SECOND]
        imag[:, lag] = imag_matrix[_FIRST, _SECOND]
    limit = 1 << (LANE_SUM_BITS - 1)
    assert np.all(np.abs(real) < limit) and np.all(np.abs(imag) < limit)
    power = (i_now * i_now + q_now * q_now).sum(axis=0)
    return real.reshape(-1), imag.reshape(-1), power


# Fringe tracker
@dataclass
class TrackerUpdate:
    frame: int
    pair_sums: list
    residuals: list
    errors: list
    phases: list
    phasors: list


def tracker_update(raw_real, raw_imag, beacon, phases, phasors, loop_gain):
    """One update from the raw lag-0 visibilities of a calibration frame."""
    sums = [[0, 0] for _ in SITE_PAIRS]
    for b, (i, j) in enumerate(BASELINE_PAIRS):
        a_site, b_site = site_of(i), site_of(j)
        if a_site == b_site:
            continue
        pair = SITE_PAIRS.index((a_site, b_site))
        e = expected_phasor(beacon[i], beacon[j])
        w = site_rotation(phasors[a_site], phasors[b_site])
        c = ((w[0] * e[0] + w[1] * e[1] + HALF) >> 14,
             (w[1] * e[0] - w[0] * e[1] + HALF) >> 14)
        v = (int(raw_real[LAGS * b]), int(raw_imag[LAGS * b]))
        r = ((v[0] * c[0] - v[1] * c[1] + HALF) >> 14,
             (v[0] * c[1] + v[1] * c[0] + HALF) >> 14)
        sums[pair][0] = wrap(sums[pair][0] + r[0], PAIR_SUM_BITS)
        sums[pair][1] = wrap(sums[pair][1] + r[1], PAIR_SUM_BITS)

    residuals = [cordic_vector(re, im) for re, im in sums]

    errors = []
    for site in range(SITES):
        total = 0
        for pair, (a_site, b_site) in enumerate(SITE_PAIRS):
            if a_site == site:
                total += residuals[pair]
            elif b_site == site:
                total -= residuals[pair]
        errors.append(wrap(total, SITE_ERROR_BITS) >> 2)

    # LOOP_GAIN values above 16 act as 16
    gain = min(loop_gain & 0x1F, 16)
    new_phases = [(phi + ((e * gain) >> 4)) & 0xFFFF for phi, e in zip(phases, errors)]
    new_phasors = [cordic_rotate(phi) for phi in new_phases]
    return sums, residuals, errors, new_phases, new_phasors


# Whole run
@dataclass
class Frame:
    number: int
    integration: Integration
    header: int
    real: np.ndarray
    imag: np.ndarray
    power: list
    phasors: list
    words: list


@dataclass
class Result:
    words: list
    frames: list
    updates: list
    discarded: list
    batch_count: int
    site_phases: list
    site_phasors: list

    @property
    def frame_count(self):
        return len(self.frames) & 0xFFFF

    @property
    def tracker_updates(self):
        return len(self.updates) & 0xFFFF


def run(sets, strobes, beacon, loop_gain=LOOP_GAIN_RESET, ctrl=CTRL_RESET):
    """sets: accepted sets as [set][channel] = (I, Q); strobes: (stamp, calibration);
    beacon: 16 phasors (re, im) or BEACON register words. Overruns are not modelled, so
    the input must not cause one."""
    samples = as_samples(sets)
    beacon = [beacon_phasor(b) if isinstance(b, (int, np.integer)) else tuple(b) for b in beacon]
    assert len(beacon) == CHANNELS
    batch_count = complete_batches(len(samples))
    integrations, discarded = sequence(batch_count, strobes)

    cache = {}

    def sums_of(n):
        if n not in cache:
            cache[n] = batch_sums(samples, n)
        return cache[n]

    phases = [0] * SITES
    phasors = [PHASOR_RESET] * SITES
    words = []
    frames = []
    updates = []
    power_mask = (1 << POWER_BITS) - 1

    for number, integ in enumerate(integrations):
        real = imag = power = None
        for n in integ.batches:
            lane_real, lane_imag, batch_power = sums_of(n)
            if real is None:
                real = lane_real.copy()
                imag = lane_imag.copy()
                power = batch_power.copy()
            else:
                real = real + lane_real
                imag = imag + lane_imag
                power = power + batch_power
            cache.pop(n, None)
        # store words wrap at 32 bits, although 256 full-scale batches stay inside 31
        real = np.array([wrap(int(x), VIS_BITS) for x in real], dtype=np.int64)
        imag = np.array([wrap(int(x), VIS_BITS) for x in imag], dtype=np.int64)
        power = [int(p) & power_mask for p in power]

        header = header_word(number, len(integ.batches), integ.calibration,
                             integ.truncated, integ.first)
        frame_words = [header]
        for b, (i, j) in enumerate(BASELINE_PAIRS):
            w = site_rotation(phasors[site_of(i)], phasors[site_of(j)])
            for lag in range(LAGS):
                v = LAGS * b + lag
                re, im = correct((int(real[v]), int(imag[v])), w)
                frame_words.append(vis_word(re, im))
        frame_words.extend(power)
        assert len(frame_words) == FRAME_WORDS
        frames.append(Frame(number, integ, header, real, imag, power, list(phasors), frame_words))
        words.extend(frame_words)

        if integ.calibration and (ctrl & 1):
            sums, residuals, errors, phases, phasors = tracker_update(
                real, imag, beacon, phases, phasors, loop_gain)
            updates.append(TrackerUpdate(number, sums, residuals, errors,
                                         list(phases), list(phasors)))

    return Result(words, frames, updates, discarded, batch_count, list(phases), list(phasors))


# Register switching for the power virus
# The Hamming-distance model of "CPA on Hardware Implementation of COLM Authenticated Cipher and
# Protection Using DOM" (section 2.1) counts the bits that differ between a register's value in
# one cycle and the next. Only the data registers of the path from the ring to the store are
# followed here, in the order in which the RTL loads them. SWITCHING_LANES must equal LANES in
# rtl/xcorr_pkg.sv, because the schedule and the collector's walk follow it.
SWITCHING_LANES = 32
LANE_PRODUCT_BITS = 17


def _flips(a, b, bits):
    difference = (np.asarray(a, dtype=np.int64) ^ np.asarray(b, dtype=np.int64)) & ((1 << bits) - 1)
    return int(np.bitwise_count(difference.astype(np.uint64)).sum())


def _cyclic_flips(values, bits, axis=-1):
    """Flips between neighbours along axis, the last wrapping to the first: the steady state of
    a pattern that repeats every batch."""
    return _flips(values, np.roll(values, 1, axis=axis), bits)


def register_switching(sets, batch=1):
    """Bits switched per clock cycle in each register class of the data path while batch
    `batch` is processed and the previous one-batch integration drains. The drained words are
    taken to be this batch's sums, as for a pattern that repeats every batch."""
    samples = as_samples(sets)
    groups = SWITCHING_LANES // 8
    slots = 2 * BASELINES // groups
    cycles = slots * BATCH_SETS
    base = batch_first_set(batch)
    assert base >= HISTORY_SETS and base + BATCH_SETS <= len(samples)
    fields = ((samples[..., 1] & 0xFF) << 8) | (samples[..., 0] & 0xFF)

    # schedule: slot s runs job s * groups + g in group g, and job k is baseline k >> 1, half k & 1
    jobs = np.arange(2 * BASELINES).reshape(slots, groups)
    first = _FIRST[jobs >> 1]
    second = _SECOND[jobs >> 1]
    halves = jobs & 1
    next_second = np.roll(second, -1, axis=0)
    stream = np.arange(base, base + BATCH_SETS)
    history = np.arange(base - HISTORY_SETS, base)
    next_history = np.arange(base + BATCH_SETS - HISTORY_SETS, base + BATCH_SETS)
    prefetch_sets = [history] * (slots - 1) + [next_history]
    flips = {}

    # ring read words: port B walks the batch in every slot, port A reads the next job's history
    flips["ring read words"] = (_cyclic_flips(np.tile(fields[stream], (slots, 1)), 16, axis=0)
                                + _cyclic_flips(fields[np.concatenate(prefetch_sets)], 16, axis=0))

    # crossbar: pick and delivery stages of channel i, channel j and the prefetched channel j
    stream_i = fields[stream][:, first].transpose(2, 1, 0).reshape(groups, -1)
    stream_j = fields[stream][:, second].transpose(2, 1, 0).reshape(groups, -1)
    prefetched = np.stack([fields[sets_of_slot][:, next_second[slot]]
                           for slot, sets_of_slot in enumerate(prefetch_sets)])
    prefetched = prefetched.transpose(2, 0, 1).reshape(groups, -1)
    flips["crossbar"] = 2 * sum(_cyclic_flips(x, 16) for x in (stream_i, stream_j, prefetched))

    # delay lines: tap k holds X_j(t - k), and the swap at the end of a slot loads the next
    # job's history. Every entry of the shadow line sees each prefetched sample in turn.
    delay = np.stack([fields[stream - k][:, second].transpose(2, 1, 0) for k in range(1, LAGS)], axis=-1)
    delay = delay.reshape(groups, cycles, LAGS - 1)
    flips["delay lines"] = _cyclic_flips(delay, 16, axis=1) + (LAGS - 1) * _cyclic_flips(prefetched, 16)

    # lanes: lane m of a group takes lag 8 * half + m, and the product is one register stage
    lag = 8 * halves[:, :, None] + np.arange(8)[None, None, :]
    sample_i = samples[stream][:, first][..., None, :]
    sample_j = samples[stream[:, None, None, None] - lag[None], second[None, :, :, None]]
    i_re, i_im = sample_i[..., 0], sample_i[..., 1]
    j_re, j_im = sample_j[..., 0], sample_j[..., 1]
    product_re = i_re * j_re + i_im * j_im
    product_im = i_im * j_re - i_re * j_im

    def by_lane(values):
        return values.transpose(2, 3, 1, 0).reshape(SWITCHING_LANES, cycles)

    flips["lane products"] = (_cyclic_flips(by_lane(product_re), LANE_PRODUCT_BITS)
                              + _cyclic_flips(by_lane(product_im), LANE_PRODUCT_BITS))
    accumulator_re = np.cumsum(product_re, axis=0)
    accumulator_im = np.cumsum(product_im, axis=0)
    flips["lane accumulators"] = (_cyclic_flips(by_lane(accumulator_re), LANE_SUM_BITS)
                                  + _cyclic_flips(by_lane(accumulator_im), LANE_SUM_BITS))

    # lane outputs, held from one slot to the next
    sum_re = accumulator_re[-1]
    sum_im = accumulator_im[-1]
    flips["lane outputs"] = (_cyclic_flips(sum_re, LANE_SUM_BITS, axis=0)
                             + _cyclic_flips(sum_im, LANE_SUM_BITS, axis=0))

    # collector: each slot's walk passes its lane sums in visibility order v = 16 b + lag, and
    # the walk of slot s < 16 ends with the power of channel s as word 1920 + s, real part only
    power = (samples[stream] ** 2).sum(axis=(0, 2))
    walk_re = []
    walk_im = []
    for slot in range(slots):
        walk_re.append(sum_re[slot].reshape(-1))
        walk_im.append(sum_im[slot].reshape(-1))
        if slot < CHANNELS:
            walk_re.append(power[slot:slot + 1])
            walk_im.append(np.zeros(1, dtype=np.int64))
    walk_re = np.concatenate(walk_re)
    walk_im = np.concatenate(walk_im)
    flips["collector"] = _cyclic_flips(walk_re, LANE_SUM_BITS) + _cyclic_flips(walk_im, LANE_SUM_BITS)

    # The pipeline holds three copies of each word, and the write data is the sign-extended
    # word, since the first batch of an integration writes without reading.
    flips["store read-modify-write"] = (3 * flips["collector"] + _cyclic_flips(walk_re, VIS_BITS)
                                        + _cyclic_flips(walk_im, VIS_BITS))

    # the drain reads all 1,936 words of the bank in index order, word d from macro d mod 8
    # into buffer entry d mod 4
    drain_re = np.concatenate([sum_re.reshape(-1), power])
    drain_im = np.concatenate([sum_im.reshape(-1), np.zeros(CHANNELS, dtype=np.int64)])
    reads = 0
    for step in (8, 4):
        for start in range(step):
            reads += (_cyclic_flips(drain_re[start::step], VIS_BITS)
                      + _cyclic_flips(drain_im[start::step], VIS_BITS))
    flips["store read and drain"] = reads
    return {name: count / cycles for name, count in flips.items()}
