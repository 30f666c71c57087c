#!/usr/bin/env python3
"""Derives the tracking filter's offset table from noise-free scenarios of the block model."""

import argparse
import os
import sys
from multiprocessing import Pool
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import isonzo_model as model  # noqa: E402
from make_cases import FULL_PERIOD_BINS, LANE_HZ, PPM_HZ, true_peak  # noqa: E402
from scenario import Scenario  # noqa: E402

PERIOD_BINS = 88
SEARCH_BURSTS = 2
TRACKING_BURSTS = 30
DRIFT_PER_PPM = 0.0384
# An offset |e| = 32 k reads as the median true offset of the measurements within
# KNOT_WIDTH of it, taken at samples up to OFFSET_REACH from the peak.
KNOT_WIDTH = 8
OFFSET_REACH = 1.6


def scenarios():
    """The tracking grid without noise: 1 to 10 ppm each way, 1 to 16 refine bursts,
    centres the lanes can reach from, and the peak at every tenth of a sample."""
    seed = 1
    for ppm in (1, 2, 5, 10, -1, -2, -5, -10):
        for refine in (1, 4, 16):
            for centre in (0, -256, 256):
                if abs(-ppm * PPM_HZ - centre * LANE_HZ / model.LANE_STEP_WORD) > 2.4 * LANE_HZ:
                    continue
                for tenth in range(10):
                    yield ppm, refine, centre, tenth / 10, seed
                    seed += 1


def measurements(key):
    ppm, refine, centre, fraction, seed = key
    first_tracking = SEARCH_BURSTS + refine + 1
    first_peak = 150 + fraction - DRIFT_PER_PPM * ppm * first_tracking
    scenario = Scenario(period_bins=PERIOD_BINS, bursts=first_tracking + TRACKING_BURSTS,
                        cell_id=3 * (20 + seed % 100) + seed % 3, pss_start=2 * (first_peak - 129), clock_ppm=ppm,
                        drift_scale=FULL_PERIOD_BINS / PERIOD_BINS, snr_db=300.0, rms_lsb=200.0, seed=seed)
    config = model.Config(period_bins=PERIOD_BINS, search_bursts=SEARCH_BURSTS, refine_bursts=refine,
                          scale_shift=17, lock_threshold=0, centre=centre & 0xFFFF)
    result = model.run(config, *scenario.input_words(), scenario.bursts)

    # centre-lane energies of the acquired root with the refined word applied
    input_i, input_q = scenario.input_words()
    words = np.full(len(input_i), config.centre, dtype=np.int64)
    words[result.word_input:] = result.freq_word
    energies = model.search_energies(*model.front_end(input_i, input_q, words), config.freq_hypotheses)
    centre_lane = energies[result.root, (config.freq_hypotheses - 1) // 2]

    rows = []
    samples = 4 * PERIOD_BINS
    for ssb in range(scenario.bursts + 1):
        peak = true_peak(scenario, ssb)
        if peak < first_tracking * samples + 2 or peak > len(centre_lane) - 3:
            continue
        for u in range(int(np.floor(peak)) - 2, int(np.floor(peak)) + 4):
            if abs(peak - u) > OFFSET_REACH:
                continue
            before, centre_energy, after = (int(centre_lane[u + k]) for k in (-1, 0, 1))
            difference = after - before
            spread = centre_energy + abs(difference)
            measured = max(-255, min(255, model.divide_toward_zero(256 * difference, spread))) if spread else 0
            offset = peak - u
            rows.append((abs(measured), -offset if measured < 0 else offset))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    with Pool(args.processes) as pool:
        rows = np.array([row for part in pool.map(measurements, list(scenarios())) for row in part])
    sizes, offsets = rows[:, 0], rows[:, 1]
    table = [0]
    for knot in range(32, 257, 32):
        near = np.abs(sizes - knot) <= KNOT_WIDTH
        table.append(int(round(256 * np.median(offsets[near]))))
    print(f"{len(rows)} measurements")
    print("derived   ", table)
    print("the model ", list(model.OFFSET_TABLE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
