#!/usr/bin/env python3
"""Writes the tracking filter's unit vectors under tests/cases/unit_track from scenarios and the block model."""

import argparse
import os
import sys
from dataclasses import dataclass
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import isonzo_model as model  # noqa: E402
from make_cases import LANE_HZ, PPM_HZ, clock_error, write_hex  # noqa: E402
from scenario import Scenario  # noqa: E402

PERIOD_BINS = 144
SEARCH_BURSTS = 2
REFINE_BURSTS = 1
TRACKING_BURSTS = 30
DRIFT_PER_PPM = 0.0384
SNR_DB = 15.0
RMS_LSB = 250.0

# Energies are kept for this many samples on each side of an SSB's peak sample and of
# the model's tracked sample, so that the bench can follow an RTL that strays.
MARGIN = 6
CROSSING_MIDDLE = 15

# the noise-free maximum is searched this far on each side of the nominal peak
PEAK_SEARCH = 8


@dataclass
class TrackCase:
    name: str
    purpose: str
    ppm: float
    first_peak: float
    seed: int


def centre_word(ppm):
    # a user centres the search two lanes toward an offset beyond the outer lanes
    offset_hz = -ppm * PPM_HZ
    lanes = 0 if abs(offset_hz) <= 2 * LANE_HZ else int(np.sign(offset_hz)) * 2
    return (lanes * model.LANE_STEP_WORD) & 0xFFFF


def crossing_peak(drift):
    # The peak reaches the edge of a burst half way between tracking SSBs CROSSING_MIDDLE
    # and CROSSING_MIDDLE + 1. A downward drift starts just after sample 0 of burst 1,
    # since an SSB that starts before input 0 would be cut.
    samples = 4 * PERIOD_BINS
    first_tracking = SEARCH_BURSTS + REFINE_BURSTS + 1
    bursts_to_edge = first_tracking + CROSSING_MIDDLE + 0.5
    if drift < 0:
        return samples - 0.5 - drift * (bursts_to_edge - 1)
    return samples - 0.5 - drift * bursts_to_edge


def all_cases():
    # first peaks spread over the fractions of a sample
    cases = []
    starts = {2.0: 301.30, 5.0: 302.45, 10.0: 303.60, -2.0: 304.75, -5.0: 305.90, -10.0: 307.05}
    for number, (ppm, first_peak) in enumerate(starts.items()):
        name = f"ppm_{'p' if ppm > 0 else 'm'}{abs(ppm):g}"
        cases.append(TrackCase(name, f"{ppm:+g} ppm, {DRIFT_PER_PPM * ppm:+.4f} samples a burst", ppm, first_peak,
                               60 + number))
    for name, drift, seed in (("cross_down", -0.29, 70), ("cross_up", 0.34, 71)):
        direction = "down across sample 0" if drift < 0 else "up across sample 4P - 1"
        cases.append(TrackCase(name, f"{drift:+.2f} samples a burst, {direction}", drift / DRIFT_PER_PPM,
                               crossing_peak(drift), seed))
    return cases


def scenario_of(case, snr_db):
    settings = dict(clock_ppm=case.ppm, drift_scale=clock_error(0.0, PERIOD_BINS)["drift_scale"])
    return Scenario(period_bins=PERIOD_BINS, bursts=SEARCH_BURSTS + REFINE_BURSTS + 1 + TRACKING_BURSTS,
                    cell_id=3 * (50 + case.seed) + case.seed % 3, pss_start=2 * (case.first_peak - 129),
                    snr_db=snr_db, rms_lsb=RMS_LSB, seed=case.seed, **settings)


def centre_energies(config, scenario, result):
    """Centre-lane energies of the acquired root with the words that the model applied."""
    input_i, input_q = scenario.input_words()
    words = np.full(len(input_i), config.centre, dtype=np.int64)
    words[result.word_input:] = result.freq_word
    fe_i, fe_q = model.front_end(input_i, input_q, words)
    energies = model.search_energies(fe_i, fe_q, config.freq_hypotheses)
    return energies[result.root, (config.freq_hypotheses - 1) // 2]


def build(case):
    config = model.Config(period_bins=PERIOD_BINS, search_bursts=SEARCH_BURSTS, refine_bursts=REFINE_BURSTS,
                          scale_shift=15, lock_threshold=4, centre=centre_word(case.ppm))
    scenario = scenario_of(case, SNR_DB)
    result = model.run(config, *scenario.input_words(), scenario.bursts)
    samples = 4 * PERIOD_BINS
    first_burst = SEARCH_BURSTS + REFINE_BURSTS + 1
    start, end = first_burst * samples, scenario.bursts * samples

    energies = centre_energies(config, scenario, result)
    again = model.track(energies, result.refined_sample, result.freq_word, first_burst, scenario.bursts, config)
    if [(entry.burst, entry.sample) for entry in again] != [(entry.burst, entry.sample) for entry in result.tracking]:
        raise RuntimeError(f"{case.name}: the energies do not give the model's tracking")

    # peak sample of each SSB in the tracking bursts, from the same scenario without noise
    quiet = centre_energies(config, scenario_of(case, 300.0), result)
    peaks = []
    for ssb in range(scenario.bursts + 1):
        # the correlation window of sample t opens on the PSS start at input 2t - 258
        nominal = int(np.floor(scenario.ssb_start(ssb) / 2 + 129 + 0.5))
        if not start <= nominal < end:
            continue
        low, high = nominal - PEAK_SEARCH, min(nominal + PEAK_SEARCH + 1, len(quiet))
        peak = low + int(np.argmax(quiet[low:high]))
        if start <= peak < end:
            peaks.append(peak)

    # each measurement belongs to the SSB whose peak sample is nearest
    tracked = [entry.burst * samples + entry.sample for entry in result.tracking]
    windows = []
    for peak in peaks:
        near = [at for at in tracked if abs(at - peak) < samples // 2]
        low = max(min([peak] + near) - MARGIN, 0)
        high = min(max([peak] + near) + MARGIN + 1, len(energies))
        windows.append((low, high))
    return config, scenario, result, peaks, tracked, windows, energies


# Measurements off the peak sample that stand as listed misses of the strobe target,
# by case and measurement number. The README's table of targets gives their cause.
# The generator stops when the model's misses differ from these, and the testbench
# fails on any other miss and on a listed one that no longer comes.
LISTED_OFF_PEAK = {
    "ppm_p2": [0, 12, 13, 25],
    "ppm_p5": [2, 7, 12],
    "ppm_p10": [1, 6, 14, 27],
    "ppm_m2": [0, 13, 26],
    "ppm_m5": [0, 19],
    "ppm_m10": [0, 8],
    "cross_down": [2, 5, 19],
    "cross_up": [0, 7],
}


def off_peak(peaks, tracked):
    errors = []
    for at in tracked:
        nearest = min(peaks, key=lambda peak: abs(at - peak))
        errors.append(at - nearest)
    return errors


def write_case(out, case):
    config, scenario, result, peaks, tracked, windows, energies = build(case)
    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    setup = [PERIOD_BINS, REFINE_BURSTS, result.refined_sample, result.freq_word,
             SEARCH_BURSTS + REFINE_BURSTS + 1, scenario.bursts, len(tracked), len(peaks)]
    write_hex(folder / "setup.hex", setup)
    write_hex(folder / "tracked.hex", tracked)
    table = []
    words = []
    for peak, (low, high) in zip(peaks, windows):
        table += [peak, low, high - low]
        words += [int(value) for value in energies[low:high]]
    write_hex(folder / "peaks.hex", table)
    write_hex(folder / "energy.hex", words)
    errors = off_peak(peaks, tracked)
    misses = [error for error in errors if error != 0]
    missed = [number for number, error in enumerate(errors) if error != 0]
    listed = LISTED_OFF_PEAK.get(case.name, [])
    if missed != listed:
        raise SystemExit(f"{case.name}: the model misses the peak sample in measurements {missed}, "
                         f"and {listed} are listed")
    write_hex(folder / "listed.hex", [len(listed)] + listed)
    return dict(case=case, config=config, result=result, peaks=peaks, tracked=tracked, misses=misses,
                worst=max(errors, key=abs) if errors else 0, words=len(words))


def readme(rows):
    lines = [
        "Tracking filter vectors",
        "=======================",
        "",
        "Generated by ``model/track_vectors.py``; do not edit. Regenerate with",
        "``python3 model/track_vectors.py --out tests/cases/unit_track``.",
        "",
        f"Each case is a scenario of P = {PERIOD_BINS} bins with {SEARCH_BURSTS} search bursts, "
        f"{REFINE_BURSTS} refine burst",
        f"and {TRACKING_BURSTS} tracking bursts at {SNR_DB:g} dB SNR, acquired by the block model. The clock error",
        "stretches the period as ``make_cases.py`` does for short periods, so a burst",
        f"drifts by {DRIFT_PER_PPM} samples for each ppm. The centre word is two lanes toward the",
        "carrier offset where that lies beyond the outer lanes, and 0 otherwise. The first",
        "peaks of the drift cases were set before the first run, spread over the fractions",
        "of a sample. The crossing cases place the burst edge half way between tracking",
        f"SSBs {CROSSING_MIDDLE} and {CROSSING_MIDDLE + 1}. The downward one starts in burst 1, so that no SSB begins",
        "before input 0, and its search burst 0 holds noise alone.",
        "",
        "The peak sample of an SSB is where the centre-lane correlation of the same",
        "scenario without noise is largest. Off peak counts the model's tracking",
        "measurements that are not on the peak sample of their SSB, with the worst",
        "error in samples. Each of them stands as a listed miss in ``LISTED_OFF_PEAK``",
        "of the generator, which stops when the model's misses differ from the list.",
        "",
    ]
    header = ["case", "purpose", "first peak", "word", "refined", "measurements", "SSBs", "off peak", "worst"]
    table = [header]
    for row in rows:
        case, result = row["case"], row["result"]
        table.append([case.name, case.purpose, f"{case.first_peak:.3f}", f"0x{result.freq_word:04x}",
                      str(result.refined_sample), str(len(row["tracked"])), str(len(row["peaks"])),
                      str(len(row["misses"])), f"{row['worst']:+d}"])
    widths = [max(len(line[i]) for line in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip() for line in table[1:]]
    lines += [rule, ""]
    lines += [
        "Files",
        "-----",
        "",
        "Every file holds one 32-bit word of 8 hex digits a line, and samples are",
        "absolute decimated samples (``burst * 4P + u``). Each case folder holds:",
        "",
        "===========  ==================================================================",
        "file         words",
        "===========  ==================================================================",
        "setup.hex    P, refine bursts, refined sample, refined frequency word, first",
        "             tracking burst, bursts, number of measurements, number of SSBs",
        "tracked.hex  the model's tracked sample of each measurement",
        "peaks.hex    for each SSB in the tracking bursts its peak sample, the first",
        "             sample of its energy window and the window's length",
        "energy.hex   the centre-lane energies of the acquired root over the windows,",
        "             in the order of ``peaks.hex``",
        "listed.hex   the number of listed misses, then the number of each measurement",
        "             that stands off the peak sample as a listed miss",
        "===========  ==================================================================",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/unit_track")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for case in all_cases():
        row = write_case(out, case)
        rows.append(row)
        print(f"{case.name:10s} word 0x{row['result'].freq_word:04x} refined {row['result'].refined_sample} "
              f"measurements {len(row['tracked'])} SSBs {len(row['peaks'])} off peak {len(row['misses'])} "
              f"worst {row['worst']:+d} energy words {row['words']}")
    (out / "README.rst").write_text(readme(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
