#!/usr/bin/env python3
"""Self-test of the block model; runs under pytest or as a plain script."""

import os
import sys
from dataclasses import replace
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
from make_cases import (FULL_PERIOD_BINS, LANE_HZ, PPM_HZ, all_cases, intent_misses,  # noqa: E402
                        split_listed, tracking_misses, true_peak)
from scenario import SSS_X0, SSS_X1, Scenario  # noqa: E402

# a centre word 15 kHz down brings the 22 kHz of a 10 ppm reference within the lanes
CLEAN_CONFIG = model.Config(period_bins=512, search_bursts=2, refine_bursts=1, capture_bursts=1,
                            scale_shift=16, lock_threshold=2, centre=(-2 * model.LANE_STEP_WORD) & 0xFFFF)
CLEAN_SCENARIO = Scenario(period_bins=512, bursts=8, cell_id=662, ssb_index=2, half_frame=1, pss_start=1400,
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


def judge(name, misses):
    listed, failures = split_listed(name, misses)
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
    # shifts keep every tracked peak 0.025 sample or more from a half sample,
    # where the nearest sample would be a tie.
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
    ssbs = range(FIRST_TRACKING, scenario.bursts - 1)
    entries = []
    for ssb in ssbs:
        at = int(np.floor(true_peak(scenario, ssb) + 0.5))
        entries.append(model.TrackingBurst(at // samples, at % samples, True, (0, 0, 0)))
    assert tracking_misses(scenario, config, SimpleNamespace(tracking=entries)) == []

    # one fault of each kind
    moved = replace(entries[3], sample=entries[3].sample + 1)
    dark = replace(entries[5], strobe=False)
    faulty = entries[:3] + [moved, entries[4], dark] + entries[7:9] + entries[8:-1]
    misses = tracking_misses(scenario, config, SimpleNamespace(tracking=faulty))
    kinds = ("error +", "no strobe", "skipped", "measured again", "not tracked by the end")
    assert all(any(kind in line for line in misses) for kind in kinds), miss_text(misses)
    assert len(misses) == 5, miss_text(misses)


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
            print(f"LISTED MISS {name}: the misses of the README's table of targets{misses}")
        except Exception as error:  # every failure is reported, the run goes on
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed - listed} passed, {listed} listed misses, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
