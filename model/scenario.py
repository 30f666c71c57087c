"""Received NR SSB signal at 3.84 Msps, as the front end hands it to the block."""

from dataclasses import dataclass, field

import numpy as np

from pss_reference import pss_sequence

INPUT_RATE = 3.84e6
SUBCARRIER_SPACING = 15e3
FFT_SIZE = 256
CYCLIC_PREFIX = 18
SYMBOL_LENGTH = FFT_SIZE + CYCLIC_PREFIX
SSB_SUBCARRIERS = 240
SSB_SYMBOLS = 4
CARRIER_HZ = 2.2e9
UNITS_PER_LSB = 8

# The PSS centre (SSB subcarrier 119) sits on DC, because the PSS references of
# the correlator are centred there and the frequency correction centres it.
PSS_CENTRE_SUBCARRIER = 119

# SSB layout in subcarriers of the SSB (TS 38.211 table 7.4.3.1-1)
PSS_FIRST = 56
SSS_FIRST = 56
SEQUENCE_LENGTH = 127
PBCH_EDGE_LOW = 48
PBCH_EDGE_HIGH = 192


def m_sequence(taps, initial, length=SEQUENCE_LENGTH):
    x = list(initial)
    while len(x) < length:
        i = len(x) - 7
        x.append(sum(x[i + t] for t in taps) % 2)
    return np.array(x[:length])


# SSS generators, TS 38.211 section 7.4.2.3.1
SSS_X0 = m_sequence((0, 4), [1, 0, 0, 0, 0, 0, 0])
SSS_X1 = m_sequence((0, 1), [1, 0, 0, 0, 0, 0, 0])


def sss_sequence(nid1, nid2):
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    n = np.arange(SEQUENCE_LENGTH)
    return (1 - 2 * SSS_X0[(n + m0) % 127]) * (1 - 2 * SSS_X1[(n + m1) % 127])


def gold_sequence(c_init, length):
    # TS 38.211 section 5.2.1, N_C = 1600
    offset = 1600
    total = offset + length
    x1 = np.zeros(total + 31, dtype=np.int64)
    x2 = np.zeros(total + 31, dtype=np.int64)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return (x1[offset:total] + x2[offset:total]) % 2


def dmrs_sequence(cell_id, ssb_hypothesis):
    """144 PBCH DMRS symbols for i_SSB = SSB index bits 1:0 plus 4 times the half-frame bit."""
    c_init = ((ssb_hypothesis + 1) * (cell_id // 4 + 1) << 11) + ((ssb_hypothesis + 1) << 6) + cell_id % 4
    c = gold_sequence(c_init, 288)
    return ((1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])) / np.sqrt(2)


def dmrs_positions(cell_id):
    """(symbol, SSB subcarrier) of each DMRS, in the order of the sequence."""
    v = cell_id % 4
    positions = [(1, v + 4 * i) for i in range(60)]
    positions += [(2, v + 4 * i) for i in range(12)]
    positions += [(2, PBCH_EDGE_HIGH + v + 4 * i) for i in range(12)]
    positions += [(3, v + 4 * i) for i in range(60)]
    return positions


def ssb_grid(cell_id, ssb_hypothesis, rng):
    nid1, nid2 = divmod(cell_id, 3)
    grid = np.zeros((SSB_SYMBOLS, SSB_SUBCARRIERS), dtype=complex)

    # PBCH data
    qpsk = (1 - 2 * rng.integers(0, 2, (SSB_SYMBOLS, SSB_SUBCARRIERS))
            + 1j * (1 - 2 * rng.integers(0, 2, (SSB_SYMBOLS, SSB_SUBCARRIERS)))) / np.sqrt(2)
    grid[1] = qpsk[1]
    grid[3] = qpsk[3]
    grid[2, :PBCH_EDGE_LOW] = qpsk[2, :PBCH_EDGE_LOW]
    grid[2, PBCH_EDGE_HIGH:] = qpsk[2, PBCH_EDGE_HIGH:]

    # DMRS over the data
    for value, (symbol, k) in zip(dmrs_sequence(cell_id, ssb_hypothesis), dmrs_positions(cell_id)):
        grid[symbol, k] = value

    # PSS and SSS
    grid[0, PSS_FIRST:PSS_FIRST + SEQUENCE_LENGTH] = pss_sequence(nid2)
    grid[2, SSS_FIRST:SSS_FIRST + SEQUENCE_LENGTH] = sss_sequence(nid1, nid2)
    return grid


@dataclass
class Scenario:
    period_bins: int
    bursts: int
    cell_id: int = 0
    ssb_index: int = 0
    half_frame: int = 0
    pss_start: float = 200.0
    offset_hz: float = 0.0
    clock_ppm: float = 0.0
    drift_scale: float = 1.0
    snr_db: float = 30.0
    rms_lsb: float = 200.0
    paths: list = field(default_factory=lambda: [(0.0, 1.0)])
    seed: int = 1
    # only the PSS symbol of each SSB, so that none lies under the next SSB's PSS at a
    # period shorter than the SSB
    pss_only: bool = False

    @property
    def ssb_hypothesis(self):
        return self.ssb_index % 4 + 4 * self.half_frame

    @property
    def period_inputs(self):
        return 8 * self.period_bins

    @property
    def carrier_offset_hz(self):
        # a fast local reference makes the carrier appear low
        return self.offset_hz - self.clock_ppm * 1e-6 * CARRIER_HZ

    def ssb_start(self, burst):
        """Input index (fractional) where the PSS symbol's useful part begins."""
        stretch = 1.0 + self.clock_ppm * 1e-6 * self.drift_scale
        return self.pss_start + burst * self.period_inputs * stretch

    def samples(self):
        """Complex input samples in units of fe LSB, before quantization."""
        rng = np.random.default_rng(self.seed)
        total = self.bursts * self.period_inputs
        signal = np.zeros(total, dtype=complex)
        frequencies = np.arange(SSB_SUBCARRIERS) - PSS_CENTRE_SUBCARRIER
        time_scale = 1.0 / (1.0 + self.clock_ppm * 1e-6)
        ssb_length = SSB_SYMBOLS * SYMBOL_LENGTH
        ssb_energy = None

        for burst in range(self.bursts + 1):
            grid = ssb_grid(self.cell_id, self.ssb_hypothesis, rng)
            # the SSB's own energy, whole even where only the PSS is sent, from the first
            # SSB that starts within the inputs
            ssb_first = int(np.ceil(self.ssb_start(burst) - CYCLIC_PREFIX))
            measured = ssb_energy is None and ssb_first >= 0
            own = np.zeros(ssb_length, dtype=complex)
            for delay, gain in self.paths:
                start = self.ssb_start(burst) + delay
                for symbol in range(SSB_SYMBOLS):
                    useful = start + SYMBOL_LENGTH * symbol
                    first = int(np.ceil(useful - CYCLIC_PREFIX))
                    last = int(np.ceil(useful + FFT_SIZE))
                    n = np.arange(max(first, 0), min(last, total))
                    if n.size == 0:
                        continue
                    tau = (n - useful) * time_scale
                    phases = np.exp(2j * np.pi * np.outer(tau, frequencies) / FFT_SIZE)
                    values = gain * (phases @ grid[symbol]) / np.sqrt(FFT_SIZE)
                    if measured:
                        inside = (n >= ssb_first) & (n < ssb_first + ssb_length)
                        own[n[inside] - ssb_first] += values[inside]
                    if symbol == 0 or not self.pss_only:
                        signal[n] += values
            if measured:
                ssb_energy = np.sum(np.abs(own) ** 2)

        # carrier offset, continuous over the whole scenario
        n = np.arange(total)
        signal *= np.exp(2j * np.pi * self.carrier_offset_hz * n / INPUT_RATE)

        # scale the SSB to its rms, then add noise at the SNR over the whole band
        scale = self.rms_lsb / np.sqrt(ssb_energy / ssb_length)
        signal *= scale
        noise_rms = self.rms_lsb * 10 ** (-self.snr_db / 20)
        noise = rng.normal(size=total) + 1j * rng.normal(size=total)
        return signal + noise * noise_rms / np.sqrt(2)

    def input_words(self):
        """Quantized input as 16-bit I and Q in units of 1/8 fe LSB."""
        samples = self.samples() * UNITS_PER_LSB
        i = np.clip(np.round(samples.real), -32768, 32767).astype(np.int64)
        q = np.clip(np.round(samples.imag), -32768, 32767).astype(np.int64)
        return i, q
