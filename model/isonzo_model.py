"""Bit-exact model of isonzo, from the front end to the memory contents after the capture passes."""

from dataclasses import dataclass, field

import numpy as np

import ssb_vectors
from pss_reference import phase_indices

NCO_SIZE = 1024
NCO_SCALE = 16384
HALF_BAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
DECIMATED_LIMIT = 2047
LANE_STEP_WORD = 128
D_LANE = -34
FREQ_HYPOTHESES = 5
ENERGY_LIMIT = (1 << 32) - 1
BIN_LIMIT = 63
CAPTURE_LEAD = 130
SYMBOL_SPACING = ssb_vectors.SYMBOL_STRIDE
SYMBOL_LENGTH = ssb_vectors.SYMBOL_LENGTH


@dataclass
class Config:
    period_bins: int
    search_bursts: int = 2
    refine_bursts: int = 1
    capture_bursts: int = 0
    scale_shift: int = 16
    lock_threshold: int = 1
    centre: int = 0
    leak: int = 0
    cadence: int = 22
    freq_hypotheses: int = FREQ_HYPOTHESES

    def configure_words(self):
        word0 = (self.period_bins
                 | (self.search_bursts - 1) << 16
                 | (self.refine_bursts - 1) << 20
                 | self.capture_bursts << 24)
        word1 = self.scale_shift | self.leak << 8 | self.lock_threshold << 16
        return word0, word1


@dataclass
class TrackingBurst:
    burst: int
    sample: int
    strobe: bool
    energies: tuple
    settled: bool = True


@dataclass
class Result:
    bins_energy: np.ndarray
    bins_root: np.ndarray
    exponent: int
    winner_bin: int
    winner_energy: int
    root: int
    refine_sums: list
    refined_sample: int
    lane: int
    freq_word: int
    word_input: int
    tracking: list
    capture_inputs: list = field(default_factory=list)
    sss_energies: list = field(default_factory=list)
    dmrs_energies: list = field(default_factory=list)
    cell_id: int = None
    ssb_index: int = None
    capture_words: list = field(default_factory=list)
    fft_words: list = field(default_factory=list)
    comb_words: list = field(default_factory=list)
    start_position: int = 0


# NCO table and front end

def nco_table():
    k = np.arange(NCO_SIZE)
    cos = np.floor(NCO_SCALE * np.cos(2 * np.pi * k / NCO_SIZE) + 0.5).astype(np.int64)
    sin = np.floor(NCO_SCALE * np.sin(2 * np.pi * k / NCO_SIZE) + 0.5).astype(np.int64)
    return cos, sin


def nco_words():
    cos, sin = nco_table()
    return [((c & 0xFFFF) << 16) | (s & 0xFFFF) for c, s in zip(cos, sin)]


def front_end(input_i, input_q, words):
    """fe_i, fe_q as the testbench forms them; words[n] is the W applied for input n."""
    phase = np.concatenate(([0], np.cumsum(words)[:-1])) & 0xFFFF
    index = phase >> 6
    cos, sin = nco_table()
    c = cos[index]
    s = sin[index]
    rotated_i = input_i * c + input_q * s
    rotated_q = input_q * c - input_i * s
    fe_i = np.clip((rotated_i + 65536) >> 17, -2048, 2047)
    fe_q = np.clip((rotated_q + 65536) >> 17, -2048, 2047)
    return fe_i, fe_q


# Decimation

def decimate(fe_i, fe_q):
    count = len(fe_i) // 2
    padded_i = np.concatenate((np.zeros(10, dtype=np.int64), fe_i))
    padded_q = np.concatenate((np.zeros(10, dtype=np.int64), fe_q))
    sum_i = np.zeros(count, dtype=np.int64)
    sum_q = np.zeros(count, dtype=np.int64)
    newest = 2 * np.arange(count) + 1 + 10
    for tap, h in enumerate(HALF_BAND):
        if h:
            sum_i += h * padded_i[newest - tap]
            sum_q += h * padded_q[newest - tap]
    dec_i = np.clip((sum_i + 256) >> 9, -DECIMATED_LIMIT, DECIMATED_LIMIT)
    dec_q = np.clip((sum_q + 256) >> 9, -DECIMATED_LIMIT, DECIMATED_LIMIT)
    return dec_i, dec_q


# Correlator and frequency lanes

def turn(value_i, value_q, q):
    q %= 4
    if q == 0:
        return value_i, value_q
    if q == 1:
        return -value_q, value_i
    if q == 2:
        return -value_i, -value_q
    return value_q, -value_i


def segment_sums(dec_i, dec_q):
    """S[r][k](t) as arrays of shape (3, 4, T)."""
    count = len(dec_i)
    padded_i = np.concatenate((np.zeros(127, dtype=np.int64), dec_i))
    padded_q = np.concatenate((np.zeros(127, dtype=np.int64), dec_q))
    sums_i = np.zeros((3, 4, count), dtype=np.int64)
    sums_q = np.zeros((3, 4, count), dtype=np.int64)
    for root in range(3):
        phases = phase_indices(root)
        for k in range(4):
            for n in range(32):
                start = 32 * k + n
                turned_i, turned_q = turn(padded_i[start:start + count],
                                          padded_q[start:start + count],
                                          -phases[start])
                sums_i[root, k] += turned_i
                sums_q[root, k] += turned_q
    return sums_i, sums_q


def rotate(value_i, value_q, eighths):
    eighths %= 8
    if eighths % 2:
        value_i, value_q = ((value_i - value_q) * 181) >> 8, ((value_i + value_q) * 181) >> 8
    return turn(value_i, value_q, eighths // 2)


def lane_offsets(freq_hypotheses):
    half = (freq_hypotheses - 1) // 2
    return list(range(-half, half + 1))


def lane_energies(sums_i, sums_q, freq_hypotheses):
    """E[r][lane](t), shape (3, F, T), lane index 0 for the most negative offset."""
    count = sums_i.shape[2]
    energies = np.zeros((3, freq_hypotheses, count), dtype=np.int64)
    for root in range(3):
        for lane, m in enumerate(lane_offsets(freq_hypotheses)):
            total_i = np.zeros(count, dtype=np.int64)
            total_q = np.zeros(count, dtype=np.int64)
            for k in range(4):
                turned_i, turned_q = rotate(sums_i[root, k], sums_q[root, k], -m * k)
                total_i += turned_i
                total_q += turned_q
            energies[root, lane] = (total_i >> 4) ** 2 + (total_q >> 4) ** 2
    return energies


def best_hypothesis(energies):
    roots, lanes, count = energies.shape
    flat = energies.reshape(roots * lanes, count)
    choice = np.argmax(flat, axis=0)
    return flat[choice, np.arange(count)], choice // lanes, choice % lanes


def search_energies(fe_i, fe_q, freq_hypotheses):
    dec_i, dec_q = decimate(fe_i, fe_q)
    sums_i, sums_q = segment_sums(dec_i, dec_q)
    return lane_energies(sums_i, sums_q, freq_hypotheses)


# Bins

def combine_bins(best_energy, best_root, config):
    period = config.period_bins
    sigma = config.scale_shift
    stored = np.zeros(period, dtype=np.int64)
    roots = np.zeros(period, dtype=np.int64)
    exponent = 0
    for burst in range(config.search_bursts):
        window = slice(burst * 4 * period, (burst + 1) * 4 * period)
        energy = best_energy[window].reshape(period, 4)
        root = best_root[window].reshape(period, 4)
        first = np.argmax(energy, axis=1)
        bin_energy = energy[np.arange(period), first]
        bin_root = root[np.arange(period), first]

        halve = 1 if burst > 0 and np.any(stored >= 32) else 0
        exponent += halve
        fresh = np.minimum(BIN_LIMIT, bin_energy >> (sigma + exponent))
        if burst == 0:
            stored = fresh
            roots = np.where(fresh != 0, bin_root, 0)
        else:
            kept = stored >> halve
            if config.leak:
                kept = kept - (kept >> (config.leak + 1))
            stored = np.minimum(BIN_LIMIT, kept + fresh)
            roots = np.where(fresh != 0, bin_root, roots)
    return stored, roots, exponent


def bin_words(stored, roots):
    bytes_ = (stored & 0x3F) | (roots << 6)
    words = []
    for w in range(len(bytes_) // 4):
        value = 0
        for byte in range(4):
            value |= int(bytes_[4 * w + byte]) << (8 * byte)
        words.append(value)
    return words


# Refinement and tracking

def refine(energies, winner, root, config):
    samples = 4 * config.period_bins
    window = [(4 * (winner - 1) + j) % samples for j in range(12)]
    lanes = config.freq_hypotheses
    sums = [[0] * lanes for _ in window]
    for burst in range(config.search_bursts, config.search_bursts + config.refine_bursts):
        for j, sample in enumerate(window):
            for lane in range(lanes):
                value = int(energies[root, lane, burst * samples + sample]) >> config.scale_shift
                sums[j][lane] = min(ENERGY_LIMIT, sums[j][lane] + value)
    best = (0, 0)
    for j in range(12):
        for lane in range(lanes):
            if sums[j][lane] > sums[best[0]][best[1]]:
                best = (j, lane)
    return sums, window[best[0]], best[1]


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


# The first SETTLE_MEASUREMENTS only place the filter: no strobe and no capture on them. The
# first FAST_MEASUREMENTS take the whole innovation into p, and d a quarter of it from the
# second. The new d steps p on from each measurement.
SETTLE_MEASUREMENTS = 3
FAST_MEASUREMENTS = 3
# offset table: the measured offset |e| = 32 k reads as OFFSET_TABLE[k] / 256 sample
OFFSET_TABLE = (0, 53, 85, 109, 132, 153, 179, 225, 307)


def track_start(sums, lane, window_start, samples):
    """Peak position (1/256 sample) at the middle of the refine bursts: the median of the
    winning lane's sums over the window, the first slot at which the sums up to it reach
    half of all of them."""
    values = [sums[slot][lane] for slot in range(len(sums))]
    total = sum(values)
    part = 0
    for slot, value in enumerate(values):
        part += value
        if 2 * part >= total:
            return ((window_start + slot) % samples) * 256
    raise AssertionError("the sums up to the last slot are all of them")


def linear_offset(measured):
    """The measured offset e (1/256 sample) read through OFFSET_TABLE."""
    size = abs(measured)
    k, rest = size >> 5, size & 31
    value = OFFSET_TABLE[k] + (((OFFSET_TABLE[k + 1] - OFFSET_TABLE[k]) * rest) >> 5)
    return -value if measured < 0 else value


def track(centre_energies, start_position, freq_word, first_burst, bursts, config):
    samples = 4 * config.period_bins
    modulus = samples * 256
    end = bursts * samples
    # the whole word counts, since a centre word also stands for reference error
    signed_word = freq_word - 0x10000 if freq_word & 0x8000 else freq_word
    drift = (signed_word * D_LANE) >> 7
    # the start stands for the middle of the refine bursts
    position = (start_position + (((config.refine_bursts + 3) * drift) >> 1)) % modulus
    result = []
    at = first_burst * samples + ((position + 128) >> 8) % samples
    count = 0
    while at < end:
        u = at % samples
        before, centre, after = (int(centre_energies[at + k]) if 0 <= at + k < len(centre_energies) else 0
                                 for k in (-1, 0, 1))
        settled = count >= SETTLE_MEASUREMENTS
        strobe = settled and (centre >> config.scale_shift) >= config.lock_threshold
        result.append(TrackingBurst(at // samples, u, strobe, (before, centre, after), settled))

        difference = after - before
        spread = centre + abs(difference)
        measured = max(-255, min(255, divide_toward_zero(256 * difference, spread))) if spread else 0
        offset = linear_offset(measured)
        innovation = (u * 256 + offset - position + modulus // 2) % modulus - modulus // 2
        if count >= FAST_MEASUREMENTS:
            drift += innovation >> 3
            position = (position + (innovation >> 1) + drift) % modulus
        else:
            if count > 0:
                drift += innovation >> 2
            position = (position + innovation + drift) % modulus
        count += 1

        # the next SSB lies one period on, in whichever burst its sample falls
        step = (((position + 128) >> 8) - u + samples // 2) % samples - samples // 2
        at += samples + step
    return result


# SSB path

def pack(value_i, value_q):
    return ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)


def combined(per_burst):
    """Word-by-word sums of the bursts as u_comb holds them, saturating at 2^32 - 1."""
    return [min(ENERGY_LIMIT, sum(values)) for values in zip(*per_burst)]


def capture_burst(fe_i, fe_q, start):
    """Capture memories, resource elements and u_fft after the capture from input start."""
    stop = start + ssb_vectors.CAPTURE_INPUTS
    inputs = list(zip(fe_i[start:stop].tolist(), fe_q[start:stop].tolist()))
    memories, elements = ssb_vectors.capture_memories(inputs)
    last_symbol = inputs[3 * SYMBOL_SPACING:3 * SYMBOL_SPACING + SYMBOL_LENGTH]
    transform = [pack(value_i, value_q) for value_i, value_q in ssb_vectors.fft_exact(last_symbol)]
    return memories, elements, transform


# Whole acquisition

def run(config, input_i, input_q, bursts):
    samples = 4 * config.period_bins
    total_inputs = len(input_i)
    if total_inputs != bursts * 2 * samples:
        raise ValueError("input length does not cover the bursts")
    centre_lane = (config.freq_hypotheses - 1) // 2

    # search and refinement at the centre word
    words = np.full(total_inputs, config.centre, dtype=np.int64)
    fe_i, fe_q = front_end(input_i, input_q, words)
    energies = search_energies(fe_i, fe_q, config.freq_hypotheses)
    best_energy, best_root, _ = best_hypothesis(energies)
    stored, roots, exponent = combine_bins(best_energy, best_root, config)
    winner = int(np.argmax(stored))
    root = int(roots[winner])
    sums, refined_sample, lane = refine(energies, winner, root, config)
    lane_offset = lane - centre_lane
    freq_word = (config.centre + lane_offset * LANE_STEP_WORD) & 0xFFFF

    # the refined word applies from input 18 of the settle burst
    settle = config.search_bursts + config.refine_bursts
    word_input = 2 * (settle * samples + 8) + 2
    if word_input >= total_inputs:
        raise ValueError("scenario ends before the settle burst")
    words[word_input:] = freq_word
    fe_i, fe_q = front_end(input_i, input_q, words)
    energies = search_energies(fe_i, fe_q, config.freq_hypotheses)

    window_start = (4 * (winner - 1)) % samples
    start_position = track_start(sums, lane, window_start, samples)
    tracking = track(energies[root, centre_lane], start_position, freq_word, settle + 1, bursts, config)
    result = Result(stored, roots, exponent, winner, int(stored[winner]), root, sums, refined_sample,
                    lane, freq_word, word_input, tracking)
    result.start_position = start_position
    if config.capture_bursts == 0:
        return result

    # one capture a settled tracking burst once the capture start follows the word change
    starts = [2 * (entry.burst * samples + entry.sample - CAPTURE_LEAD) + 2 for entry in result.tracking
              if entry.settled]
    starts = [start for start in starts if start >= word_input]
    needed = 2 * config.capture_bursts
    if len(starts) < needed or starts[needed - 1] + ssb_vectors.CAPTURE_INPUTS > total_inputs:
        raise ValueError("scenario too short for both capture passes")
    result.capture_inputs = starts[:needed]

    captures = [capture_burst(fe_i, fe_q, start) for start in result.capture_inputs]

    # SSS pass
    result.sss_energies = [ssb_vectors.sss_energies(elements, root)
                           for _, elements, _ in captures[:config.capture_bursts]]
    sss_total = combined(result.sss_energies)
    result.cell_id = 3 * ssb_vectors.first_maximum(sss_total) + root

    # DMRS pass, on the cell ID of the SSS pass
    result.dmrs_energies = [[sum(groups) for groups in ssb_vectors.dmrs_energies(elements, result.cell_id)]
                            for _, elements, _ in captures[config.capture_bursts:]]
    dmrs_total = combined(result.dmrs_energies)
    result.ssb_index = ssb_vectors.first_maximum(dmrs_total)

    # memories after the last capture burst
    memories, _, transform = captures[-1]
    result.capture_words = memories[0] + memories[1]
    result.fft_words = transform
    result.comb_words = sss_total + dmrs_total
    return result
