#!/usr/bin/env python3
"""Self-test of the block model; runs under pytest or as a plain script."""

import os
import sys
import time
from dataclasses import replace
from multiprocessing import Pool
from pathlib import Path
from types import SimpleNamespace

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

MODEL = Path(__file__).resolve().parent
# no bytecode caches beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, str(MODEL))

import isonzo_model as model  # noqa: E402
import pss_reference  # noqa: E402
import ssb_tables  # noqa: E402
import ssb_vectors  # noqa: E402
from make_cases import (FULL_PERIOD_BINS, LANE_HZ, PPM_HZ, TRACKING_REACH, all_cases,  # noqa: E402
                        intent_misses, split_listed, tracking_misses, true_peak)
from scenario import SSS_X0, SSS_X1, Scenario  # noqa: E402

# a centre word 15 kHz down brings the 22 kHz of a 10 ppm reference within the lanes
CLEAN_CONFIG = model.Config(period_bins=512, search_bursts=2, refine_bursts=1, capture_bursts=1,
                            scale_shift=16, lock_threshold=2, centre=(-2 * model.LANE_STEP_WORD) & 0xFFFF)
CLEAN_SCENARIO = Scenario(period_bins=512, bursts=10, cell_id=662, ssb_index=2, half_frame=1, pss_start=1400,
                          clock_ppm=10.0, drift_scale=9600 / 512, snr_db=20.0, rms_lsb=200.0, seed=21)


def acquisition_misses(scenario, config, result):
    misses = []
    if result.cell_id != scenario.cell_id:
        misses.append(f"cell ID {result.cell_id}, scenario {scenario.cell_id}")
    if result.ssb_index != scenario.ssb_hypothesis:
        misses.append(f"SSB index {result.ssb_index}, scenario {scenario.ssb_hypothesis}")
    if result.root != scenario.cell_id % 3:
        misses.append(f"root {result.root}, scenario {scenario.cell_id % 3}")
    peak_bin = int(true_peak(scenario, 0) % (4 * config.period_bins) // 4)
    if abs(result.winner_bin - peak_bin) > 1:
        misses.append(f"winner bin {result.winner_bin}, SSB in bin {peak_bin}")
    return misses + tracking_misses(scenario, config, result)


class ListedMiss(Exception):
    """A test whose only misses are the listed ones."""


# Misses of the strobe rule that stand listed, by test, each group with its cause. Any
# other miss fails, and so does a listed line that no longer comes.
LISTED_MISSES = {
    # These scenarios run at periods shorter than an SSB (88, 84, 60, 87 and 72 bins against
    # 137), so the SSS and PBCH of each SSB lie under the next SSB's PSS and move its
    # correlation peak by up to 0.14 sample from the PSS timing. The same scenarios with
    # only the PSS sent have no miss (the tests ending in _pss_only).
    "late_drift": [
        "seed 9, burst 11: tracked sample 159, true peak 159.62, error -0.622",
        "seed 27, burst 11: tracked sample 159, true peak 159.62, error -0.622",
    ],
    "start_at_range_end": [
        "run A, seed 1, peak 120.96, burst 13: tracked sample 121, true peak 121.61, error -0.613",
        "run A, seed 9, peak 120.96, burst 13: tracked sample 121, true peak 121.61, error -0.613",
        "run B, seed 3, peak 200.20, burst 12: tracked sample 200, true peak 199.32, error +0.679",
    ],
    "tracking_grid": [
        "+1 ppm, R 1, centre +0, peak +0.0, burst 14: tracked sample 201, true peak 200.38, error +0.616",
        "+1 ppm, R 1, centre -256, peak +0.3, burst 12: tracked sample 200, true peak 200.61, error -0.607",
        "+1 ppm, R 4, centre +256, peak +0.3, burst 15: tracked sample 200, true peak 200.61, error -0.607",
        "+1 ppm, R 4, centre +256, peak +0.5, burst 10: tracked sample 200, true peak 200.62, error -0.615",
        "+2 ppm, R 4, centre +0, peak +0.0, burst 28: tracked sample 201, true peak 201.61, error -0.613",
        "+2 ppm, R 4, centre +0, peak +0.3, burst 24: tracked sample 201, true peak 201.61, error -0.606",
        "+2 ppm, R 4, centre +0, peak +0.3, burst 25: tracked sample 201, true peak 201.68, error -0.682",
        "+2 ppm, R 16, centre -256, peak +0.8, burst 30: tracked sample 201, true peak 201.64, error -0.645",
        "+2 ppm, R 16, centre -256, peak +0.8, burst 43: tracked sample 202, true peak 202.64, error -0.643",
        "+5 ppm, R 1, centre +0, peak +0.4, burst 9: tracked sample 202, true peak 201.36, error +0.640",
        "+5 ppm, R 1, centre +0, peak +0.4, burst 30: tracked sample 206, true peak 205.39, error +0.608",
        "+5 ppm, R 1, centre +0, peak +0.5, burst 15: tracked sample 202, true peak 202.61, error -0.612",
        "+5 ppm, R 1, centre +0, peak +0.7, burst 9: tracked sample 201, true peak 201.66, error -0.660",
        "+5 ppm, R 4, centre +0, peak +0.4, burst 12: tracked sample 202, true peak 201.36, error +0.640",
        "+5 ppm, R 4, centre +0, peak +0.6, burst 11: tracked sample 202, true peak 201.37, error +0.632",
        "+5 ppm, R 4, centre +0, peak +0.9, burst 20: tracked sample 204, true peak 203.40, error +0.604",
        "+5 ppm, R 16, centre +0, peak +0.2, burst 42: tracked sample 204, true peak 204.62, error -0.616",
        "+5 ppm, R 16, centre +0, peak +0.4, burst 26: tracked sample 201, true peak 201.74, error -0.744",
        "+5 ppm, R 1, centre -256, peak +0.8, burst 7: tracked sample 202, true peak 201.38, error +0.624",
        "+5 ppm, R 16, centre -256, peak +0.5, burst 30: tracked sample 202, true peak 202.61, error -0.612",
        "-1 ppm, R 4, centre +256, peak +0.5, burst 10: tracked sample 201, true peak 200.38, error +0.615",
        "-2 ppm, R 1, centre +0, peak +0.3, burst 29: tracked sample 199, true peak 198.38, error +0.620",
        "-2 ppm, R 4, centre +0, peak +0.6, burst 10: tracked sample 201, true peak 200.37, error +0.630",
        "-2 ppm, R 16, centre +0, peak +0.2, burst 26: tracked sample 199, true peak 199.66, error -0.662",
        "-2 ppm, R 16, centre +256, peak +0.7, burst 23: tracked sample 201, true peak 200.39, error +0.607",
        "-5 ppm, R 4, centre +0, peak +0.2, burst 27: tracked sample 197, true peak 196.36, error +0.640",
        "-5 ppm, R 4, centre +0, peak +0.2, burst 32: tracked sample 196, true peak 195.40, error +0.600",
        "-5 ppm, R 4, centre +0, peak +0.3, burst 17: tracked sample 199, true peak 198.38, error +0.620",
        "-5 ppm, R 4, centre +0, peak +0.4, burst 32: tracked sample 195, true peak 195.60, error -0.600",
        "-5 ppm, R 16, centre +0, peak +0.1, burst 23: tracked sample 200, true peak 199.33, error +0.668",
        "-5 ppm, R 4, centre +256, peak +0.1, burst 20: tracked sample 197, true peak 197.60, error -0.604",
        "-10 ppm, R 16, centre +256, peak +0.7, burst 25: tracked sample 199, true peak 198.40, error +0.604",
    ],
}


def judge(name, misses):
    listed, failures = split_listed(name, misses, LISTED_MISSES)
    assert failures == [], miss_text(failures)
    if listed:
        raise ListedMiss(miss_text(listed))


def labelled(label, misses, shown=None):
    # skipped and repeated SSBs first, since they follow a run of entries off the peak
    ordered = sorted(misses, key=lambda line: "SSB" not in line)
    lines = [f"{label}, {line}" for line in ordered[:shown]]
    if shown is not None and len(misses) > shown:
        lines.append(f"{label}, and {len(misses) - shown} more")
    return lines


def miss_text(lines):
    return "\n    ".join([""] + lines)


# Tracking scenarios

SEARCH_BURSTS = 2
REFINE_BURSTS = 1
FIRST_TRACKING = SEARCH_BURSTS + REFINE_BURSTS + 1
DRIFT_PER_PPM = 0.0384


def tracking_config(period_bins, ppm):
    # a user centres the search two lanes toward an offset beyond the outer lanes
    offset_hz = -ppm * PPM_HZ
    lanes = 0 if abs(offset_hz) <= 2 * LANE_HZ else int(np.sign(offset_hz)) * 2
    return model.Config(period_bins=period_bins, search_bursts=SEARCH_BURSTS, refine_bursts=REFINE_BURSTS,
                        scale_shift=15, lock_threshold=4, centre=(lanes * model.LANE_STEP_WORD) & 0xFFFF)


def drifting_scenario(period_bins, ppm, first_peak, tracking_bursts, cell_id, seed):
    return Scenario(period_bins=period_bins, bursts=FIRST_TRACKING + tracking_bursts, cell_id=cell_id,
                    pss_start=2 * (first_peak - 129), clock_ppm=ppm, drift_scale=FULL_PERIOD_BINS / period_bins,
                    snr_db=40.0, rms_lsb=200.0, seed=seed)


def tracking_run_misses(scenario, config):
    result = model.run(config, *scenario.input_words(), scenario.bursts)
    return tracking_misses(scenario, config, result)


def crossing_misses(drift_per_burst):
    misses = []
    tracking_bursts = 20
    middle = FIRST_TRACKING + tracking_bursts // 2
    # The peak reaches the burst edge between SSBs middle - 1 and middle. The
    # shifts keep every tracked peak 0.025 sample or more from a half sample.
    for period_bins, drift, shift in zip((85, 68, 54), drift_per_burst, (0.0, 0.2, -0.05)):
        samples = 4 * period_bins
        ppm = drift / DRIFT_PER_PPM
        first_peak = samples - 0.5 - drift * (middle - 0.5 + shift)
        scenario = drifting_scenario(period_bins, ppm, first_peak, tracking_bursts, 100 + period_bins, period_bins)
        misses += labelled(f"P {period_bins}, {drift:+.2f} a burst",
                           tracking_run_misses(scenario, tracking_config(period_bins, ppm)))
    return misses


def test_nco_table():
    cos, sin = model.nco_table()
    assert (cos[0], sin[0]) == (16384, 0)
    assert (cos[256], sin[256]) == (0, 16384)
    assert (cos[512], sin[512]) == (-16384, 0)
    assert len(model.nco_words()) == 1024


def test_decimator_impulse():
    impulse = np.zeros(40, dtype=np.int64)
    impulse[11] = 512 * 4
    impulse[24] = 512 * 4
    dec_i, dec_q = model.decimate(impulse, -impulse)
    expected = np.zeros(20, dtype=np.int64)
    for k in range(20):
        for position in (11, 24):
            tap = 2 * k + 1 - position
            if 0 <= tap < len(model.HALF_BAND):
                expected[k] += model.HALF_BAND[tap] * 4
    assert np.array_equal(dec_i, expected)
    assert np.array_equal(dec_q, -expected)


def test_segment_sums_against_direct_sum():
    rng = np.random.default_rng(4)
    dec_i = rng.integers(-2047, 2048, 300)
    dec_q = rng.integers(-2047, 2048, 300)
    sums_i, sums_q = model.segment_sums(dec_i, dec_q)
    samples = dec_i + 1j * dec_q
    for root in range(3):
        reference = np.exp(0.5j * np.pi * np.array(pss_reference.phase_indices(root)))
        for t in (127, 200, 299):
            window = samples[t - 127:t + 1] * np.conj(reference)
            for k in range(4):
                direct = np.sum(window[32 * k:32 * k + 32])
                assert (round(direct.real), round(direct.imag)) == (sums_i[root, k, t], sums_q[root, k, t])


def test_lane_matches_offset():
    # a PSS turned by lane 2's offset peaks in lane 2 of its own root
    samples = pss_reference.pss_time(1)
    turned = samples * np.exp(2j * np.pi * 15000 * np.arange(128) / 1.92e6)
    scale = 1500 / np.max(np.abs(turned))
    dec = np.round(np.concatenate((turned * scale, np.zeros(4))))
    sums_i, sums_q = model.segment_sums(dec.real.astype(np.int64), dec.imag.astype(np.int64))
    energies = model.lane_energies(sums_i, sums_q, 7)
    best_energy, best_root, best_lane = model.best_hypothesis(energies[:, :, 127:128])
    assert (best_root[0], best_lane[0]) == (1, 5)


def hex_words(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def hadamard_correlation(values):
    """Cyclic correlation with 1 - 2 x1 through the Hadamard load and read orders."""
    data = np.zeros(128, dtype=complex)
    data[ssb_tables.hadamard_load()] = values
    for stage in range(7):
        top = np.array([i for i in range(128) if not i >> stage & 1])
        bottom = top | 1 << stage
        data[top], data[bottom] = data[top] + data[bottom], data[top] - data[bottom]
    return data[ssb_tables.hadamard_read()]


def test_fft_matches_dft():
    rng = np.random.default_rng(5)
    sample_i = rng.integers(-2047, 2048, 256)
    sample_q = rng.integers(-2047, 2048, 256)
    spectrum = np.array([complex(*value) for value in ssb_vectors.fft_exact(list(zip(sample_i, sample_q)))])
    error = spectrum - np.fft.fft(sample_i + 1j * sample_q) / 16
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 4
    assert np.max(np.abs(error)) < 16


def test_hadamard_matches_direct_correlation():
    rng = np.random.default_rng(6)
    values = rng.normal(size=127) + 1j * rng.normal(size=127)
    x1 = 1 - 2 * SSS_X1
    direct = [np.sum(values * x1[(np.arange(127) + m1) % 127]) for m1 in range(112)]
    assert np.allclose(hadamard_correlation(values), direct)


def test_capture_matches_unit_vectors():
    # unit vectors of the SSB path
    folder = MODEL.parent / "tests" / "cases" / "unit_ssb" / "case0"
    inputs = hex_words(folder / "inputs.hex")
    _, nid2, cell_id, _, bursts = hex_words(folder / "setup.hex")
    fe_i = np.array([signed16(word >> 16) for word in inputs])
    fe_q = np.array([signed16(word & 0xFFFF) for word in inputs])
    memories, elements, _ = model.capture_burst(fe_i, fe_q, 0)
    assert memories[0] == hex_words(folder / "cap0.hex")
    assert memories[1] == hex_words(folder / "cap1.hex")
    sss = ssb_vectors.sss_energies(elements, nid2)
    dmrs = [sum(groups) for groups in ssb_vectors.dmrs_energies(elements, cell_id)]
    assert model.combined([sss] * bursts) + model.combined([dmrs] * bursts) == hex_words(folder / "comb.hex")


def test_combining_saturates():
    assert model.combined([[1, 2], [3, model.ENERGY_LIMIT - 1]]) == [4, model.ENERGY_LIMIT]


def test_capture_case_memories():
    case = next(case for case in all_cases() if case.name == "acquire")
    input_i, input_q = case.scenario.input_words()
    result = model.run(case.config, input_i, input_q, case.scenario.bursts)
    assert len(result.capture_words) == 1024 and len(result.fft_words) == 256 and len(result.comb_words) == 344
    assert 3 * ssb_vectors.first_maximum(result.comb_words[:336]) + result.root == result.cell_id
    assert ssb_vectors.first_maximum(result.comb_words[336:]) == result.ssb_index
    # REs 0 to 239 of symbol 3 are bins 137 upwards of the last transform
    for re in (0, 118, 119, 239):
        assert result.capture_words[768 + re] == result.fft_words[(re + 137) % 256]


def test_tables_match_the_standard_sequences():
    assert list(ssb_tables.x0_sequence()) == list(SSS_X0)
    assert list(ssb_tables.x1_sequence()) == list(SSS_X1)
    for root in range(3):
        assert list(1 - 2 * np.array(ssb_tables.pss_sequence_bits(root))) == list(pss_reference.pss_sequence(root))
    cos, sin = ssb_tables.twiddles()
    k = np.arange(128)
    assert cos == list(np.floor(16384 * np.cos(2 * np.pi * k / 256) + 0.5).astype(int))
    assert sin == list(np.floor(-16384 * np.sin(2 * np.pi * k / 256) + 0.5).astype(int))


def test_pss_package_unchanged():
    committed = (MODEL.parent / "rtl" / "pss_ref_pkg.sv").read_text()
    assert pss_reference.package_text() == committed


def test_true_peak_is_the_correlation_maximum():
    # peaks at fractions .0, .25, .49, .51 and .75 of a sample, for each root
    for pss_start in (400.0, 400.5, 400.98, 401.02, 401.5):
        for cell_id in (0, 1, 2):
            scenario = Scenario(period_bins=200, bursts=1, cell_id=cell_id, pss_start=pss_start, snr_db=60.0,
                                rms_lsb=200.0, seed=3)
            input_i, input_q = scenario.input_words()
            fe_i, fe_q = model.front_end(input_i, input_q, np.zeros(len(input_i), dtype=np.int64))
            centre_lane = (model.FREQ_HYPOTHESES - 1) // 2
            energies = model.search_energies(fe_i, fe_q, model.FREQ_HYPOTHESES)[cell_id % 3, centre_lane]
            nearest = int(np.floor(true_peak(scenario, 0) + 0.5))
            assert int(np.argmax(energies)) == nearest, \
                f"start {pss_start}, root {cell_id}: maximum at {np.argmax(energies)}, nearest sample {nearest}"


def test_tracking_check_finds_misses():
    config = tracking_config(68, 7.5)
    scenario = drifting_scenario(68, 7.5, 268.6, 20, 5, 1)
    samples = 4 * config.period_bins
    entries = []
    for number, ssb in enumerate(range(FIRST_TRACKING, scenario.bursts - 1)):
        at = int(np.floor(true_peak(scenario, ssb) + 0.5))
        settled = number >= model.SETTLE_MEASUREMENTS
        entries.append(model.TrackingBurst(at // samples, at % samples, settled, (0, 0, 0), settled))

    def check(tracking):
        return tracking_misses(scenario, config, SimpleNamespace(tracking=tracking))

    assert check(entries) == []

    # the other sample of a peak passes within the reach and fails beyond it
    def distance(entry):
        at = entry.burst * samples + entry.sample
        return true_peak(scenario, round((at - true_peak(scenario, 0)) / (4 * scenario.period_bins))) - at

    def other(entry):
        return replace(entry, sample=entry.sample + (1 if distance(entry) > 0 else -1))

    near = next(number for number, entry in enumerate(entries) if entry.settled and abs(distance(entry)) > 0.45)
    far = next(number for number, entry in enumerate(entries) if entry.settled and abs(distance(entry)) < 1 - TRACKING_REACH)
    assert check(entries[:near] + [other(entries[near])] + entries[near + 1:]) == []
    misses = check(entries[:far] + [other(entries[far])] + entries[far + 1:])
    assert len(misses) == 1 and "error" in misses[0], miss_text(misses)

    # the measurements that place the filter are not held to the peak
    assert check([replace(entries[0], sample=entries[0].sample + 3)] + entries[1:]) == []

    # one fault of each kind
    early = replace(entries[0], strobe=True)
    unsettled = replace(entries[3], settled=False, strobe=False)
    moved = replace(entries[5], sample=entries[5].sample + 2)
    dark = replace(entries[7], strobe=False)
    faulty = [early] + entries[1:3] + [unsettled, entries[4], moved, entries[6], dark] + entries[9:11] + entries[10:-1]
    misses = check(faulty)
    kinds = ("strobe before the filter settles", "measurement 3 not settled", "error +", "no strobe", "skipped",
             "measured again", "not tracked by the end")
    assert all(any(kind in line for line in misses) for kind in kinds), miss_text(misses)
    assert len(misses) == len(kinds), miss_text(misses)
    misses = check([replace(entries[0], settled=True, strobe=True)] + entries[1:])
    assert misses == [f"burst {entries[0].burst}: measurement 0 settled"], miss_text(misses)


def test_clean_acquisition():
    input_i, input_q = CLEAN_SCENARIO.input_words()
    result = model.run(CLEAN_CONFIG, input_i, input_q, CLEAN_SCENARIO.bursts)
    misses = acquisition_misses(CLEAN_SCENARIO, CLEAN_CONFIG, result)
    judge("clean_acquisition", labelled("clean", misses))


def test_peak_crossing_downwards():
    misses = crossing_misses((-0.15, -0.29, -0.38))
    judge("peak_crossing_downwards", misses)


def test_peak_crossing_upwards():
    misses = crossing_misses((0.15, 0.29, 0.38))
    judge("peak_crossing_upwards", misses)


def test_drift_tracking():
    misses = []
    period_bins = 144
    # starts 0.02 sample or more from a half sample on every tracked peak
    starts = {2.0: 300.31, 5.0: 300.68, 10.0: 300.32, -2.0: 300.69, -5.0: 300.40, -10.0: 300.68}
    for number, (ppm, first_peak) in enumerate(starts.items()):
        scenario = drifting_scenario(period_bins, ppm, first_peak, 30, 400 + 37 * number, 50 + number)
        misses += labelled(f"{ppm:+g} ppm", tracking_run_misses(scenario, tracking_config(period_bins, ppm)))
    judge("drift_tracking", misses)


# Process pool

# MODEL_PROCESSES can lower the pool's size on a shared machine.
def pool_size():
    size = min(8, os.cpu_count() or 1)
    return max(1, min(size, int(os.environ.get("MODEL_PROCESSES", size))))


def pool_map(function, items):
    with Pool(pool_size()) as pool:
        return pool.map(function, items, chunksize=1)


# Reference error

def peak_start(period_bins, ppm, burst, sample):
    """pss_start that puts the true peak of SSB burst on the given sample of that burst."""
    stretch = 1.0 + ppm * 1e-6 * FULL_PERIOD_BINS / period_bins
    return 2 * (burst * 4 * period_bins + sample - 129) - burst * 8 * period_bins * stretch


def reference_scenario(period_bins, ppm, burst, sample, bursts, seed, cell_id=None):
    return Scenario(period_bins=period_bins, bursts=bursts,
                    cell_id=3 * seed + seed % 3 if cell_id is None else cell_id,
                    pss_start=peak_start(period_bins, ppm, burst, sample), clock_ppm=ppm,
                    drift_scale=FULL_PERIOD_BINS / period_bins, snr_db=10.0, rms_lsb=200.0, seed=seed)


def reference_config(period_bins, refine_bursts, centre):
    return model.Config(period_bins=period_bins, search_bursts=2, refine_bursts=refine_bursts, scale_shift=17,
                        lock_threshold=0, cadence=22, centre=centre & 0xFFFF)


def early_strobe_scenario(seed):
    return reference_scenario(88, -1.73, 2, 178.61, 2 + 5 + 1 + 12, seed), reference_config(88, 5, 0)


def early_strobe_run(seed):
    scenario, config = early_strobe_scenario(seed)
    result = model.run(config, *scenario.input_words(), scenario.bursts)
    misses = []
    if (result.refined_sample, result.lane) != (178, 3):
        misses.append(f"refined sample {result.refined_sample} lane {result.lane}, not 178 and lane +1")
    first = result.tracking[0]
    if first.strobe and (first.burst, first.sample) == (8, 177):
        misses.append("strobe on sample 177 of burst 8")
    return labelled(f"seed {seed}", misses + tracking_misses(scenario, config, result))


def late_drift_scenario(seed):
    return reference_scenario(84, 8.45, 6, 158.0, 2 + 3 + 1 + 12, seed), reference_config(84, 3, -256)


def late_drift_run(seed, pss_only=False):
    scenario, config = late_drift_scenario(seed)
    scenario = replace(scenario, pss_only=pss_only)
    result = model.run(config, *scenario.input_words(), scenario.bursts)
    misses = []
    # with the PSS alone three seeds refine to lane -1, which the tracking must serve too
    if result.lane != 2 and not pss_only:
        misses.append(f"lane {result.lane}, not the centre lane")
    return labelled(f"seed {seed}", misses + tracking_misses(scenario, config, result))


# The reference is 1.73 ppm slow: the carrier lies 3.8 kHz high, just past the middle of
# lanes 0 and +1, and the peak moves 0.066 sample earlier a burst from sample 178.61 of
# the first refine burst. Lane +1 gives twice that drift, so a filter started from the
# refined sample alone tracks 177 first, 1.21 samples before the peak. Seed 4 is the
# case, and the others are the seeds of 1 to 30 on which such a filter does the same.
EARLY_STROBE_SEEDS = (4, 5, 9, 12, 14, 15, 16, 17, 19, 21, 24, 25, 27, 28, 29)


def test_early_first_strobe():
    misses = pool_map(early_strobe_run, EARLY_STROBE_SEEDS)
    judge("early_first_strobe", [line for lines in misses for line in lines])


# The reference is 8.45 ppm fast, searched around a centre two lanes down: the carrier
# lies 18.6 kHz low, 3.6 kHz below the centre lane, and the peak moves 0.325 sample later
# a burst from sample 158.00 of the first tracking burst. The centre lane's word gives
# 0.266 sample a burst, so a filter that takes half of each innovation keeps sample 158
# while the peak reaches 158.65. Seed 3 is the case, and the others are the seeds of 1
# to 30 on which such a filter does the same.
LATE_DRIFT_SEEDS = (3, 9, 21, 23, 24, 25, 27, 30)


def test_late_drift():
    misses = pool_map(late_drift_run, LATE_DRIFT_SEEDS)
    judge("late_drift", [line for lines in misses for line in lines])


def late_drift_run_pss_only(seed):
    return late_drift_run(seed, pss_only=True)


def test_late_drift_pss_only():
    misses = pool_map(late_drift_run_pss_only, LATE_DRIFT_SEEDS)
    judge("late_drift_pss_only", [line for lines in misses for line in lines])


# Starts whose first measurement reads the peak at the end of the measure's range. In
# run A the reference is 4.25 ppm fast and the peak lies at sample 120.96 of the first
# tracking burst, so measurement 0 on sample 120 reads e = 255. Runs B and C drift the
# other way, with the peak at each tenth of a sample.
START_RUNS = {
    "A": (60, 4.25, 4, 4, [(seed, 120.96) for seed in range(1, 13)]),
    "B": (87, -4.58, 2, 4, [(1 + tenths, 200.0 + tenths / 10) for tenths in range(10)]),
    "C": (72, -4.45, 4, 4, [(1 + tenths, 150.0 + tenths / 10) for tenths in range(10)]),
}
START_RUN_BURSTS = 14


def start_run_items():
    return [(name, seed, sample) for name, (_, _, _, _, runs) in START_RUNS.items() for seed, sample in runs]


def start_run_scenario(item, pss_only=False):
    name, seed, sample = item
    period_bins, ppm, search_bursts, refine_bursts, _ = START_RUNS[name]
    first = search_bursts + refine_bursts + 1
    scenario = replace(reference_scenario(period_bins, ppm, first, sample, first + START_RUN_BURSTS, seed),
                       pss_only=pss_only)
    config = model.Config(period_bins=period_bins, search_bursts=search_bursts, refine_bursts=refine_bursts,
                          scale_shift=17, lock_threshold=0, cadence=22)
    return scenario, config


def start_run(item, pss_only=False):
    scenario, config = start_run_scenario(item, pss_only)
    result = model.run(config, *scenario.input_words(), scenario.bursts)
    name, seed, sample = item
    return labelled(f"run {name}, seed {seed}, peak {sample:.2f}", tracking_misses(scenario, config, result))


def start_run_pss_only(item):
    return start_run(item, pss_only=True)


def test_start_at_range_end():
    misses = pool_map(start_run, start_run_items())
    judge("start_at_range_end", [line for lines in misses for line in lines])


def test_start_at_range_end_pss_only():
    misses = pool_map(start_run_pss_only, start_run_items())
    judge("start_at_range_end_pss_only", [line for lines in misses for line in lines])


# Tracking grid

GRID_PERIOD_BINS = 88
GRID_PPM = (1.0, 2.0, 5.0, 10.0, -1.0, -2.0, -5.0, -10.0)
GRID_CENTRES = (0, -256, 256)
GRID_REFINE_BURSTS = (1, 4, 16)
GRID_TRACKING_BURSTS = 30
GRID_PEAK = 200
# a centre whose lanes end more than 0.4 lane short of the carrier cannot acquire it
GRID_LANE_REACH = 2.4


def grid_items():
    items = []
    for ppm in GRID_PPM:
        for centre in GRID_CENTRES:
            offset = -ppm * PPM_HZ - centre * LANE_HZ / model.LANE_STEP_WORD
            if abs(offset) > GRID_LANE_REACH * LANE_HZ:
                continue
            for refine_bursts in GRID_REFINE_BURSTS:
                for tenths in range(10):
                    items.append((len(items), ppm, centre, refine_bursts, tenths))
    return items


def grid_scenario(item):
    number, ppm, centre, refine_bursts, tenths = item
    first = 2 + refine_bursts + 1
    scenario = reference_scenario(GRID_PERIOD_BINS, ppm, first, GRID_PEAK + tenths / 10,
                                  first + GRID_TRACKING_BURSTS, 1000 + number, cell_id=7 * number % 1008)
    return scenario, reference_config(GRID_PERIOD_BINS, refine_bursts, centre)


def grid_run(item, pss_only=False):
    _, ppm, centre, refine_bursts, tenths = item
    scenario, config = grid_scenario(item)
    scenario = replace(scenario, pss_only=pss_only)
    result = model.run(config, *scenario.input_words(), scenario.bursts)
    label = f"{ppm:+g} ppm, R {refine_bursts}, centre {centre:+d}, peak +0.{tenths}"
    strobes = sum(entry.strobe for entry in result.tracking)
    return labelled(label, tracking_misses(scenario, config, result)), strobes


def grid_run_pss_only(item):
    return grid_run(item, pss_only=True)


def grid_test(name, function):
    started = time.time()
    items = grid_items()
    runs = pool_map(function, items)
    misses = [line for lines, _ in runs for line in lines]
    print(f"{name}: {len(items)} scenarios, {sum(strobes for _, strobes in runs)} strobing measurements, "
          f"{len(misses)} misses, {time.time() - started:.0f} s on {pool_size()} processes")
    judge(name, misses)


def test_tracking_grid():
    grid_test("tracking_grid", grid_run)


# The same scenarios with only the PSS of each SSB sent. At 88 bins the period is
# shorter than an SSB, so otherwise the last two symbols of each SSB lie under the next
# PSS, and their SSS and PBCH move its correlation peak by up to 0.14 sample.
def test_tracking_grid_pss_only():
    grid_test("tracking_grid_pss_only", grid_run_pss_only)


def test_cases_meet_their_purpose():
    misses = []
    failures = []
    for case in all_cases():
        input_i, input_q = case.scenario.input_words()
        result = model.run(case.config, input_i, input_q, case.scenario.bursts)
        listed, case_failures = split_listed(case.name, intent_misses(case, result))
        misses += labelled(case.name, listed)
        failures += labelled(case.name, case_failures)
    assert failures == [], miss_text(failures)
    if misses:
        raise ListedMiss(miss_text(misses))


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    listed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except ListedMiss as misses:
            listed += 1
            print(f"LISTED MISS {name}:{misses}")
        except Exception as error:  # every failure is reported, the run goes on
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed - listed} passed, {listed} listed misses, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
