"""Bit-exact model of the isonzo search path, with the SSB path at decision level."""

from dataclasses import dataclass, field

import numpy as np

import ssb_tables
from pss_reference import phase_indices
from scenario import dmrs_positions, dmrs_sequence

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
SYMBOL_SPACING = 274
FFT_POINTS = 256
SSB_RES = 240

# RE 0 is FFT subcarrier -119, not -120. The lane correction centres the PSS on
# DC, and the SSS and DMRS searches expect it at REs 56 to 182.
FIRST_RE_SUBCARRIER = -119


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
            stored = np.minimum(BIN_LIMIT, (stored >> halve) + fresh)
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


def track(centre_energies, refined_sample, freq_word, first_burst, bursts, config):
    samples = 4 * config.period_bins
    modulus = samples * 256
    # the whole word counts, since a centre word also stands for reference error
    signed_word = freq_word - 0x10000 if freq_word & 0x8000 else freq_word
    drift = (signed_word * D_LANE) >> 7
    # the refined sample stands for the middle of the refine bursts
    position = (refined_sample * 256 + (((config.refine_bursts + 3) * drift) >> 1)) % modulus
    result = []
    for burst in range(first_burst, bursts):
        u = ((position + 128) >> 8) % samples
        at = burst * samples + u
        before, centre, after = (int(centre_energies[at + k]) if 0 <= at + k < len(centre_energies) else 0
                                 for k in (-1, 0, 1))
        strobe = (centre >> config.scale_shift) >= config.lock_threshold
        result.append(TrackingBurst(burst, u, strobe, (before, centre, after)))

        total = before + centre + after
        measured = divide_toward_zero(128 * (after - before), total) if total else 0
        innovation = (u * 256 + measured - position + modulus // 2) % modulus - modulus // 2
        position = (position + (innovation >> 1) + drift) % modulus
        drift += innovation >> 3
    return result


# SSB transform and searches

def bit_reverse(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def saturate16(value):
    return np.clip(value, -32768, 32767)


def fft256(sample_i, sample_q):
    order = [bit_reverse(n, 8) for n in range(FFT_POINTS)]
    data_i = np.array(sample_i, dtype=np.int64)[order]
    data_q = np.array(sample_q, dtype=np.int64)[order]
    twiddle_i, twiddle_q = (np.array(table, dtype=np.int64) for table in ssb_tables.twiddles())
    for stage in range(8):
        half = 1 << stage
        span = 2 * half
        top = np.array([g + k for g in range(0, FFT_POINTS, span) for k in range(half)])
        bottom = top + half
        step = (top % span) * (FFT_POINTS // span)
        w_i = twiddle_i[step]
        w_q = twiddle_q[step]
        b_i = data_i[bottom]
        b_q = data_q[bottom]
        product_i = (b_i * w_i - b_q * w_q + 8192) >> 14
        product_q = (b_i * w_q + b_q * w_i + 8192) >> 14
        sum_i = data_i[top] + product_i
        sum_q = data_q[top] + product_q
        difference_i = data_i[top] - product_i
        difference_q = data_q[top] - product_q
        if stage % 2 == 0:
            sum_i, sum_q, difference_i, difference_q = (v >> 1 for v in (sum_i, sum_q, difference_i, difference_q))
        data_i[top] = saturate16(sum_i)
        data_q[top] = saturate16(sum_q)
        data_i[bottom] = saturate16(difference_i)
        data_q[bottom] = saturate16(difference_q)
    return data_i, data_q


def resource_elements(fe_i, fe_q, start):
    """240 REs of each of the 4 symbols captured from input start, as complex integers."""
    res = np.zeros((4, SSB_RES), dtype=complex)
    bins = (np.arange(SSB_RES) + FIRST_RE_SUBCARRIER) % FFT_POINTS
    for symbol in range(4):
        first = start + SYMBOL_SPACING * symbol
        out_i, out_q = fft256(fe_i[first:first + FFT_POINTS], fe_q[first:first + FFT_POINTS])
        res[symbol] = out_i[bins] + 1j * out_q[bins]
    return res


def hadamard_correlation(values):
    """Cyclic correlation of 127 values with 1 - 2 x1 at the 112 shifts, through the
    128-point Hadamard transform and the load and read orders of the RTL tables."""
    data = np.zeros(128, dtype=complex)
    data[ssb_tables.hadamard_load()] = values
    for stage in range(7):
        top = np.array([i for i in range(128) if not i >> stage & 1])
        bottom = top | 1 << stage
        data[top], data[bottom] = data[top] + data[bottom], data[top] - data[bottom]
    return data[ssb_tables.hadamard_read()]


def sss_energies(res, root):
    n = np.arange(127)
    x0 = np.array(ssb_tables.x0_sequence())
    sign = 1 - 2 * np.array(ssb_tables.pss_sequence_bits(root))
    products = res[2, 56:183] * np.conj(res[0, 56:183]) * sign
    energies = np.zeros(336)
    for group in range(3):
        m0 = 15 * group + 5 * root
        correlation = hadamard_correlation(products * (1 - 2 * x0[(n + m0) % 127]))
        energies[112 * group:112 * group + 112] = np.abs(correlation) ** 2
    return energies


def dmrs_energies(res, cell_id):
    positions = dmrs_positions(cell_id)
    received = np.array([res[symbol, k] for symbol, k in positions])
    energies = np.zeros(8)
    for hypothesis in range(8):
        derotated = received * np.conj(dmrs_sequence(cell_id, hypothesis))
        sums = derotated.reshape(12, 12).sum(axis=1)
        energies[hypothesis] = np.sum(np.abs(sums) ** 2)
    return energies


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

    tracking = track(energies[root, centre_lane], refined_sample, freq_word, settle + 1, bursts, config)
    result = Result(stored, roots, exponent, winner, int(stored[winner]), root, sums, refined_sample,
                    lane, freq_word, word_input, tracking)
    if config.capture_bursts == 0:
        return result

    # one capture a tracking burst once the capture start follows the word change
    starts = [2 * (entry.burst * samples + entry.sample - CAPTURE_LEAD) + 2 for entry in result.tracking]
    starts = [start for start in starts if start >= word_input]
    needed = 2 * config.capture_bursts
    if len(starts) < needed or starts[needed - 1] + 3 * SYMBOL_SPACING + FFT_POINTS > total_inputs:
        raise ValueError("scenario too short for both capture passes")
    result.capture_inputs = starts[:needed]

    result.sss_energies = [sss_energies(resource_elements(fe_i, fe_q, start), root)
                           for start in result.capture_inputs[:config.capture_bursts]]
    result.cell_id = 3 * int(np.argmax(np.sum(result.sss_energies, axis=0))) + root

    result.dmrs_energies = [dmrs_energies(resource_elements(fe_i, fe_q, start), result.cell_id)
                            for start in result.capture_inputs[config.capture_bursts:]]
    result.ssb_index = int(np.argmax(np.sum(result.dmrs_energies, axis=0)))
    return result
