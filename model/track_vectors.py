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
ROOT = Path(__file__).resolve().parent.parent

import isonzo_model as model  # noqa: E402
import test_model  # noqa: E402
from make_cases import LANE_HZ, PPM_HZ, TRACKING_REACH, clock_error, true_peak, write_hex  # noqa: E402
from scenario import Scenario  # noqa: E402

PERIOD_BINS = 144
SEARCH_BURSTS = 2
REFINE_BURSTS = 1
TRACKING_BURSTS = 30
DRIFT_PER_PPM = 0.0384
SNR_DB = 15.0
RMS_LSB = 250.0

# Energies are kept for this many samples on each side of an SSB's peak and of the
# model's tracked samples, so that the bench can follow an RTL that strays.
MARGIN = 6
CROSSING_MIDDLE = 15

WINDOW_SLOTS = 12


@dataclass
class TrackCase:
    name: str
    purpose: str
    config: model.Config
    scenario: Scenario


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


def drift_case(name, purpose, ppm, first_peak, seed):
    config = model.Config(period_bins=PERIOD_BINS, search_bursts=SEARCH_BURSTS, refine_bursts=REFINE_BURSTS,
                          scale_shift=15, lock_threshold=4, centre=centre_word(ppm))
    scenario = Scenario(period_bins=PERIOD_BINS, bursts=SEARCH_BURSTS + REFINE_BURSTS + 1 + TRACKING_BURSTS,
                        cell_id=3 * (50 + seed) + seed % 3, pss_start=2 * (first_peak - 129), snr_db=SNR_DB,
                        rms_lsb=RMS_LSB, seed=seed, clock_ppm=ppm,
                        drift_scale=clock_error(0.0, PERIOD_BINS)["drift_scale"])
    return TrackCase(name, purpose, config, scenario)


# Grid scenarios of the self-test by ppm, refine bursts, centre and tenths of a sample
GRID_CASES = (
    (1.0, 1, 0, 0), (1.0, 16, 256, 5), (2.0, 4, 0, 3), (2.0, 16, -256, 8),
    (5.0, 1, 0, 4), (5.0, 4, -256, 2), (10.0, 16, -256, 6), (10.0, 4, -256, 0),
    (10.0, 1, -256, 5), (-1.0, 4, 256, 5), (-1.0, 1, -256, 9), (-2.0, 1, 0, 1),
    (-2.0, 16, 0, 2), (-5.0, 16, 0, 1), (-5.0, 4, 256, 8), (-10.0, 16, 256, 7),
    (-10.0, 1, 256, 3),
)


def grid_case(ppm, refine_bursts, centre, tenths):
    item = next(item for item in test_model.grid_items() if item[1:] == (ppm, centre, refine_bursts, tenths))
    scenario, config = test_model.grid_scenario(item)
    side = {0: "c0", -256: "cm", 256: "cp"}[centre]
    name = f"grid_{'p' if ppm > 0 else 'm'}{abs(ppm):g}_r{refine_bursts}_{side}_f{tenths}"
    purpose = (f"{ppm:+g} ppm, {refine_bursts} refine burst{'s' if refine_bursts > 1 else ''}, "
               f"centre {centre:+d}, peak +0.{tenths} when tracking starts")
    return TrackCase(name, purpose, config, scenario)


# Start runs of the self-test by run, seed and whether only the PSS is sent
START_CASES = (("A", 1, False), ("A", 1, True), ("A", 3, False), ("A", 3, True), ("B", 3, False), ("C", 6, False))


def start_case(run, seed, pss_only):
    item = next(item for item in test_model.start_run_items() if item[:2] == (run, seed))
    scenario, config = test_model.start_run_scenario(item, pss_only)
    period_bins, ppm = test_model.START_RUNS[run][:2]
    name = f"start_{run.lower()}_s{seed}{'_pss' if pss_only else ''}"
    purpose = (f"run {run} seed {seed}, {ppm:+g} ppm at P = {period_bins}, peak {item[2]:.2f} when tracking "
               f"starts{', PSS alone' if pss_only else ''}")
    return TrackCase(name, purpose, config, scenario)


def all_cases():
    # first peaks spread over the fractions of a sample
    cases = []
    starts = {2.0: 301.30, 5.0: 302.45, 10.0: 303.60, -2.0: 304.75, -5.0: 305.90, -10.0: 307.05}
    for number, (ppm, first_peak) in enumerate(starts.items()):
        name = f"ppm_{'p' if ppm > 0 else 'm'}{abs(ppm):g}"
        cases.append(drift_case(name, f"{ppm:+g} ppm, {DRIFT_PER_PPM * ppm:+.4f} samples a burst", ppm, first_peak,
                                60 + number))
    for name, drift, seed in (("cross_down", -0.29, 70), ("cross_up", 0.34, 71)):
        direction = "down across sample 0" if drift < 0 else "up across sample 4P - 1"
        cases.append(drift_case(name, f"{drift:+.2f} samples a burst, {direction}", drift / DRIFT_PER_PPM,
                                crossing_peak(drift), seed))
    scenario, config = test_model.early_strobe_scenario(test_model.EARLY_STROBE_SEEDS[0])
    cases.append(TrackCase("early_strobe", "-1.73 ppm, lane +1 with twice the drift, 5 refine bursts", config,
                           scenario))
    scenario, config = test_model.late_drift_scenario(test_model.LATE_DRIFT_SEEDS[0])
    cases.append(TrackCase("late_drift", "+8.45 ppm, the centre word's drift 0.06 a burst short", config, scenario))
    cases += [grid_case(*settings) for settings in GRID_CASES]
    cases += [start_case(*settings) for settings in START_CASES]
    return cases


def centre_energies(config, scenario, result):
    """Centre-lane energies of the acquired root with the words that the model applied."""
    input_i, input_q = scenario.input_words()
    words = np.full(len(input_i), config.centre, dtype=np.int64)
    words[result.word_input:] = result.freq_word
    fe_i, fe_q = model.front_end(input_i, input_q, words)
    energies = model.search_energies(fe_i, fe_q, config.freq_hypotheses)
    return energies[result.root, (config.freq_hypotheses - 1) // 2]


def start_sample(config, result):
    """The median of the winning lane's refine sums, from which the filter starts."""
    samples = 4 * config.period_bins
    window_start = (4 * (result.winner_bin - 1)) % samples
    sums = [result.refine_sums[slot][result.lane] for slot in range(WINDOW_SLOTS)]
    total = sum(sums)
    part = 0
    for slot, value in enumerate(sums):
        part += value
        if 2 * part >= total:
            break
    sample = (window_start + slot) % samples
    if 256 * sample != result.start_position:
        raise RuntimeError(f"start sample {sample}, model start {result.start_position / 256}")
    return sample


def build(case):
    config, scenario = case.config, case.scenario
    result = model.run(config, *scenario.input_words(), scenario.bursts)
    samples = 4 * config.period_bins
    first_burst = config.search_bursts + config.refine_bursts + 1
    start, end = first_burst * samples, scenario.bursts * samples

    energies = centre_energies(config, scenario, result)
    again = model.track(energies, result.start_position, result.freq_word, first_burst, scenario.bursts, config)
    if again != result.tracking:
        raise RuntimeError(f"{case.name}: the energies do not give the model's tracking")

    # every SSB whose nearest sample lies in the tracking bursts, and any other that was measured
    first_peak = true_peak(scenario, 0)
    period = true_peak(scenario, 1) - first_peak
    tracked = [entry.burst * samples + entry.sample for entry in result.tracking]
    measured = [round((at - first_peak) / period) for at in tracked]
    ssbs = [ssb for ssb in range(scenario.bursts + 1) if start <= np.floor(true_peak(scenario, ssb) + 0.5) < end]
    ssbs = sorted(set(ssbs) | set(measured))

    windows = []
    for ssb in ssbs:
        peak = true_peak(scenario, ssb)
        near = [at for at, owner in zip(tracked, measured) if owner == ssb]
        low = max(int(np.floor(min([peak] + near))) - MARGIN, 0)
        high = min(int(np.ceil(max([peak] + near))) + MARGIN + 1, len(energies))
        windows.append((low, high))

    errors = [at - true_peak(scenario, ssb) for at, ssb in zip(tracked, measured)]
    return result, ssbs, tracked, measured, windows, errors, energies


# Strobing measurements more than TRACKING_REACH from their SSB's peak, by case and
# measurement number. Every one comes from a period shorter than an SSB (88, 60 and 87
# bins against 137): the next SSB's PSS lies under the last two symbols of the SSB
# before, whose SSS and PBCH move its correlation peak. The same scenarios with only the
# PSS sent have none (start_a_s1_pss is one of them).
LISTED_MISSES = {
    "grid_p1_r1_c0_f0": [10],
    "grid_p2_r4_c0_f3": [17, 18],
    "grid_p2_r16_cm_f8": [11, 24],
    "grid_p5_r1_c0_f4": [5, 26],
    "grid_m1_r4_cp_f5": [3],
    "grid_m2_r16_c0_f2": [7],
    "grid_m5_r16_c0_f1": [4],
    "grid_m10_r16_cp_f7": [6],
    "start_a_s1": [4],
    "start_b_s3": [5],
}


def evaluate(case):
    config, scenario = case.config, case.scenario
    result, ssbs, tracked, measured, windows, errors, energies = build(case)
    start = start_sample(config, result)
    missed = [number for number, (entry, error) in enumerate(zip(result.tracking, errors))
              if entry.strobe and abs(error) > TRACKING_REACH]

    # the peaks are written in 1/256 sample, which must not move a measurement across the reach
    for number, (entry, at, ssb) in enumerate(zip(result.tracking, tracked, measured)):
        written = abs(256 * at - int(np.floor(256 * true_peak(scenario, ssb) + 0.5))) / 256
        if entry.strobe and (written > TRACKING_REACH) != (number in missed):
            raise SystemExit(f"{case.name}: measurement {number} lies {written:.4f} sample from the written peak")

    setup = [config.period_bins, config.refine_bursts, result.refined_sample, result.freq_word,
             config.search_bursts + config.refine_bursts + 1, scenario.bursts, len(tracked), len(ssbs),
             start, config.lock_threshold, config.scale_shift]
    table = []
    words = []
    for ssb, (low, high) in zip(ssbs, windows):
        table += [int(np.floor(256 * true_peak(scenario, ssb) + 0.5)), low, high - low]
        words += [int(value) for value in energies[low:high]]
    settled = [error for entry, error in zip(result.tracking, errors) if entry.settled]
    return dict(case=case, result=result, ssbs=ssbs, tracked=tracked, missed=missed, setup=setup, peaks=table,
                energy=words, strobes=sum(entry.strobe for entry in result.tracking),
                worst=max(settled, key=abs) if settled else 0.0)


def write_case(out, row):
    folder = out / row["case"].name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "setup.hex", row["setup"])
    write_hex(folder / "tracked.hex", [entry.settled << 31 | entry.strobe << 30 | at
                                       for entry, at in zip(row["result"].tracking, row["tracked"])])
    write_hex(folder / "peaks.hex", row["peaks"])
    write_hex(folder / "energy.hex", row["energy"])
    listed = LISTED_MISSES.get(row["case"].name, [])
    write_hex(folder / "listed.hex", [len(listed)] + listed)


def unlisted(rows):
    """Cases whose missed measurements differ from their listed ones, and listed cases that do not exist."""
    faults = [f"{row['case'].name}: strobing measurements {row['missed']} lie more than {TRACKING_REACH} sample "
              f"from the peak, and {LISTED_MISSES.get(row['case'].name, [])} are listed"
              for row in rows if row["missed"] != LISTED_MISSES.get(row["case"].name, [])]
    names = {row["case"].name for row in rows}
    faults += [f"{name}: listed, but no such case" for name in LISTED_MISSES if name not in names]
    return faults


def readme(rows):
    all_strobe = all(entry.strobe == entry.settled for row in rows for entry in row["result"].tracking)
    lines = [
        "Tracking filter vectors",
        "=======================",
        "",
        "Generated by ``model/track_vectors.py``; do not edit. Regenerate with",
        "``python3 model/track_vectors.py --out tests/cases/unit_track``, whose pool of",
        "processes ``MODEL_PROCESSES`` can make smaller.",
        "",
        "Each case is a scenario acquired by the block model and followed through its",
        "tracking bursts. The drift and crossing cases have P = 144 bins, 2 search bursts,",
        f"1 refine burst and {TRACKING_BURSTS} tracking bursts at {SNR_DB:g} dB SNR. Their clock error",
        "stretches the period as ``make_cases.py`` does for short periods, so a burst",
        f"drifts by {DRIFT_PER_PPM} samples for each ppm, and their centre word is two lanes toward the",
        "carrier offset where that lies beyond the outer lanes, and 0 otherwise. The first",
        "peaks of the drift cases are spread over the fractions of a sample. The crossing",
        f"cases place the burst edge half way between tracking SSBs {CROSSING_MIDDLE} and {CROSSING_MIDDLE + 1}. The",
        "downward one starts in burst 1, so that no SSB begins before input 0, and its",
        "search burst 0 holds noise alone.",
        "",
        "``early_strobe`` and ``late_drift`` are the reference error cases of the model's",
        "self-test (seed 4 of the first and seed 3 of the second), and the ``grid_`` cases",
        "are scenarios of its tracking grid at P = 88, 10 dB and 30 tracking bursts, named",
        "by ppm, refine bursts, centre (0, -256 or +256) and the tenths of a sample of the",
        "peak when tracking starts. The ``start_`` cases are runs A, B and C of the",
        "self-test's starts at the end of the measure's range, named by run and seed, and",
        "those ending in ``_pss`` send only the PSS of each SSB. In run A the first",
        "measurement reads e = 255. The reference error and start cases have lock",
        "threshold 0 and scale_shift 17, so every settled measurement strobes.",
        "",
        "The first three measurements of every case only place the filter, are not",
        "settled and never strobe."
        + (" Every later measurement of these cases strobes." if all_strobe else ""),
        "",
        "The true peak of an SSB is where its PSS correlation peaks in the scenario",
        "(``true_peak`` in ``make_cases.py``). A strobing measurement more than",
        f"{TRACKING_REACH} sample from it misses the strobe rule, and each such measurement stands",
        "as a listed miss in ``LISTED_MISSES`` of the generator, which writes nothing when",
        "the model's misses differ from the list. Every listed miss lies in a case whose",
        "period is shorter than an SSB, where the next SSB's PSS lies under the last two",
        "symbols of the SSB before and their SSS and PBCH move its correlation peak. The",
        "same scenario with only the PSS sent has none (``start_a_s1_pss``). Worst gives",
        "the largest error of a settled measurement in samples.",
        "",
    ]
    header = ["case", "P", "R", "word", "refined", "start", "measurements", "strobes", "SSBs", "listed",
              "worst", "purpose"]
    table = [header]
    for row in rows:
        case, result = row["case"], row["result"]
        table.append([case.name, str(case.config.period_bins), str(case.config.refine_bursts),
                      f"0x{result.freq_word:04x}", str(result.refined_sample), f"{result.start_position / 256:.3f}",
                      str(len(row["tracked"])), str(row["strobes"]), str(len(row["ssbs"])), str(len(row["missed"])),
                      f"{row['worst']:+.3f}", case.purpose])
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
        "setup.hex    P, refine bursts R, refined sample, refined frequency word, first",
        "             tracking burst, bursts, number of measurements, number of SSBs,",
        "             start sample, lock threshold, scale_shift",
        "tracked.hex  one word a measurement: the model's settled flag in bit 31, its",
        "             strobe in bit 30 and the tracked sample in bits 27:0",
        "peaks.hex    three words an SSB: its true peak times 256, rounded, the first",
        "             sample of its energy window and the window's length",
        "energy.hex   the centre-lane energies of the acquired root over the windows,",
        "             in the order of ``peaks.hex``",
        "listed.hex   the number of listed misses, then the number of each measurement",
        "             that stands as a listed miss",
        "===========  ==================================================================",
        "",
        "The refined sample is the best (sample, lane) of the refinement, and the start",
        "sample the median of the winning lane's refine sums, from which the filter",
        "starts. The generator checks the start sample against the model's start.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests/cases/unit_track"))
    args = parser.parse_args()
    out = Path(args.out)
    rows = test_model.pool_map(evaluate, all_cases())
    for row in rows:
        print(f"{row['case'].name:20s} word 0x{row['result'].freq_word:04x} refined {row['result'].refined_sample} "
              f"measurements {len(row['tracked'])} strobes {row['strobes']} SSBs {len(row['ssbs'])} "
              f"missed {row['missed']} worst {row['worst']:+.3f} energy words {len(row['energy'])}")

    # nothing is written while a listed miss is out of date
    faults = unlisted(rows)
    if faults:
        print("\n".join(faults))
        return 1
    out.mkdir(parents=True, exist_ok=True)
    for row in rows:
        write_case(out, row)
    (out / "README.rst").write_text(readme(rows))
    print(f"{len(rows)} cases, {sum(row['strobes'] for row in rows)} strobing measurements, "
          f"{sum(len(row['missed']) for row in rows)} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
