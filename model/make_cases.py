#!/usr/bin/env python3
"""Writes the top-level test cases under tests/cases from the scenario and the block model."""

import argparse
import os
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

# One BLAS thread is enough for the small matrices of the SSB synthesis, and it
# keeps the run on one core of the shared machine.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

# no bytecode caches beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
ROOT = Path(__file__).resolve().parent.parent

from isonzo_model import (FREQ_HYPOTHESES, LANE_STEP_WORD, SETTLE_MEASUREMENTS, Config, bin_words,  # noqa: E402
                          lane_offsets, nco_words, run)
from scenario import Scenario  # noqa: E402

LANE_HZ = 7500.0
PPM_HZ = 2200.0
FULL_PERIOD_BINS = 9600
STATE_TRACKING = 6


@dataclass
class Case:
    name: str
    purpose: str
    config: Config
    scenario: Scenario


def clock_error(offset_hz, period_bins):
    """Clock error that gives the offset, with the period error stretched so that
    one short burst drifts as far as a 20 ms burst does."""
    return dict(clock_ppm=-offset_hz / PPM_HZ, drift_scale=FULL_PERIOD_BINS / period_bins)


def short_period(period_bins, bursts, offset_hz=0.0, **settings):
    return Scenario(period_bins=period_bins, bursts=bursts, **clock_error(offset_hz, period_bins), **settings)


def lane_case(m):
    name = "lane_0" if m == 0 else f"lane_{'m' if m < 0 else 'p'}{abs(m)}"
    residual = 300.0 if m <= 0 else -300.0
    return Case(
        name, f"offset of lane {m:+d} (design review R8)",
        Config(period_bins=160, search_bursts=1, refine_bursts=1, scale_shift=15, lock_threshold=4, cadence=22),
        short_period(160, 5, offset_hz=m * LANE_HZ + residual, cell_id=3 * (40 + 17 * (m + 3)) + (m + 3) % 3,
                     pss_start=120 + 6 * (m + 3), snr_db=15.0, rms_lsb=250.0, seed=40 + m))


def all_cases():
    cases = [
        Case("workload", "sustained input at the fastest cadence",
             Config(period_bins=200, search_bursts=4, refine_bursts=2, scale_shift=15, lock_threshold=8, cadence=21),
             short_period(200, 10, offset_hz=8000.0, cell_id=301, pss_start=410, snr_db=20.0, rms_lsb=400.0,
                          seed=11)),
        Case("acquire", "full acquisition, one capture a pass",
             Config(period_bins=256, search_bursts=2, refine_bursts=1, capture_bursts=1, scale_shift=16,
                    lock_threshold=2, cadence=22),
             short_period(256, 9, offset_hz=-7000.0, cell_id=517, ssb_index=1, half_frame=1, pss_start=600,
                          snr_db=10.0, rms_lsb=200.0, seed=3)),
        Case("drift", "+10 ppm reference, peak followed over many short bursts (design review R1)",
             Config(period_bins=144, search_bursts=2, refine_bursts=1, scale_shift=15, lock_threshold=4, cadence=22,
                    centre=(-2 * LANE_STEP_WORD) & 0xFFFF),
             Scenario(period_bins=144, bursts=28, clock_ppm=10.0, drift_scale=FULL_PERIOD_BINS / 144,
                      cell_id=2, pss_start=24, snr_db=15.0, rms_lsb=250.0, seed=5)),
        Case("lane2", "offset of two lanes, through tracking (design review R2)",
             Config(period_bins=160, search_bursts=2, refine_bursts=1, scale_shift=15, lock_threshold=4, cadence=23),
             short_period(160, 10, offset_hz=15000.0, cell_id=100, pss_start=90, snr_db=12.0, rms_lsb=250.0,
                          seed=6)),
        Case("lowsnr", "one capture alone picks a wrong cell group, two capture bursts a pass (design review R4)",
             Config(period_bins=256, search_bursts=2, refine_bursts=1, capture_bursts=2, scale_shift=16,
                    lock_threshold=1, cadence=22),
             short_period(256, 12, offset_hz=2500.0, cell_id=731, ssb_index=2, half_frame=0, pss_start=1050,
                          snr_db=-7.0, rms_lsb=200.0, seed=102)),
        Case("timing", "half a decimated sample of timing error and two paths (design review R5)",
             Config(period_bins=256, search_bursts=2, refine_bursts=1, capture_bursts=1, scale_shift=16,
                    lock_threshold=2, cadence=22),
             short_period(256, 9, offset_hz=-1200.0, cell_id=908, ssb_index=3, half_frame=1, pss_start=801,
                          snr_db=10.0, rms_lsb=200.0, paths=[(0.0, 1.0), (3.0, 0.5 * np.exp(2.0j))], seed=8)),
        # Seven bursts would give both captures, but at seven and eight the START after the
        # testbench's core reset falls between an even and an odd input, and the testbench
        # lets that odd input through, which completes a search sample ahead of the scenario.
        Case("reacquire", "22 kHz offset, searched around a centre 15 kHz up, acquired twice in a row (R7)",
             Config(period_bins=256, search_bursts=2, refine_bursts=1, capture_bursts=1, scale_shift=16,
                    lock_threshold=2, cadence=22, centre=2 * LANE_STEP_WORD),
             short_period(256, 9, offset_hz=22000.0, cell_id=44, ssb_index=0, half_frame=1, pss_start=450,
                          snr_db=10.0, rms_lsb=200.0, seed=9)),
    ]
    cases += [lane_case(m) for m in lane_offsets(FREQ_HYPOTHESES)]
    cases += [
        Case("residual", "1.75 kHz off the nearest lane, full acquisition",
             Config(period_bins=256, search_bursts=2, refine_bursts=1, capture_bursts=1, scale_shift=16,
                    lock_threshold=2, cadence=22),
             short_period(256, 10, offset_hz=LANE_HZ + 1750.0, cell_id=250, ssb_index=1, half_frame=0,
                          pss_start=1250, snr_db=10.0, rms_lsb=200.0, seed=10)),
        Case("weak", "weak cell: one refine burst picks a wrong lane and sample, four find them",
             Config(period_bins=160, search_bursts=4, refine_bursts=4, scale_shift=13, lock_threshold=1, cadence=22),
             short_period(160, 11, offset_hz=LANE_HZ + 1000.0, cell_id=612, pss_start=500, snr_db=-9.5,
                          rms_lsb=250.0, seed=118)),
        Case("saturate", "strong cell, bins held by the block exponent",
             Config(period_bins=200, search_bursts=6, refine_bursts=1, scale_shift=15, lock_threshold=32,
                    cadence=22),
             short_period(200, 10, offset_hz=-3000.0, cell_id=1001, pss_start=300, snr_db=25.0, rms_lsb=400.0,
                          seed=12)),
    ]
    return cases


# Leaky revision: the saturate scenario again, once for each value of the leak field
LEAK_NAMES = ("none", "quarter", "eighth", "sixteenth")
LEAK_SHARES = ("no loss", "a quarter", "an eighth", "a sixteenth")


def eco_cases():
    base = next(case for case in all_cases() if case.name == "saturate")
    return [Case(f"eco_leak_{name}", f"leaky revision, leak field {leak} ({name})",
                 replace(base.config, leak=leak), base.scenario)
            for leak, name in enumerate(LEAK_NAMES)]


def true_peak(scenario, ssb):
    """Absolute decimated sample (fractional) at which the PSS correlation of SSB ssb peaks."""
    # the window of sample t opens on the half-band output centred on input 2t - 258, the PSS start
    return scenario.ssb_start(ssb) / 2 + 129


# A strobing measurement may take either sample where the peak lies within 0.1 sample
# of the half-way point, so a tracked sample more than 0.6 sample from the peak breaks
# the strobe rule.
TRACKING_REACH = 0.6


def tracking_misses(scenario, config, result):
    """Settled entries off their SSB's peak or without a strobe, SSBs skipped or measured twice."""
    samples = 4 * config.period_bins
    first_peak = true_peak(scenario, 0)
    period = true_peak(scenario, 1) - first_peak

    def nearest(ssb):
        return int(np.floor(true_peak(scenario, ssb) + 0.5))

    # SSBs whose nearest sample lies in the tracking bursts
    start = (config.search_bursts + config.refine_bursts + 1) * samples
    end = scenario.bursts * samples
    first = int(np.floor((start - first_peak) / period))
    while nearest(first) < start:
        first += 1
    last = int(np.ceil((end - first_peak) / period))
    while nearest(last) >= end:
        last -= 1
    if not result.tracking:
        return [f"no tracking entry, SSBs {first} to {last} expected"]

    def ssb_of(entry):
        return round((entry.burst * samples + entry.sample - first_peak) / period)

    misses = []
    previous = first - 1
    # an SSB just before the first tracking burst may be taken at its first sample
    if ssb_of(result.tracking[0]) == first - 1 and true_peak(scenario, first - 1) > start - TRACKING_REACH:
        previous -= 1
    for number, entry in enumerate(result.tracking):
        at = entry.burst * samples + entry.sample
        ssb = ssb_of(entry)
        peak = true_peak(scenario, ssb)
        if entry.settled != (number >= SETTLE_MEASUREMENTS):
            misses.append(f"burst {entry.burst}: measurement {number} {'' if entry.settled else 'not '}settled")
        if entry.settled:
            if abs(at - peak) > TRACKING_REACH:
                misses.append(f"burst {entry.burst}: tracked sample {entry.sample}, true peak "
                              f"{peak - entry.burst * samples:.2f}, error {at - peak:+.3f}")
            if not entry.strobe:
                misses.append(f"burst {entry.burst}: no strobe")
        elif entry.strobe:
            misses.append(f"burst {entry.burst}: strobe before the filter settles")
        if ssb <= previous:
            misses.append(f"burst {entry.burst}: SSB {ssb} measured again")
        misses += [f"burst {entry.burst}: SSB {skipped} skipped" for skipped in range(previous + 1, ssb)]
        previous = max(previous, ssb)
    misses += [f"SSB {skipped} not tracked by the end" for skipped in range(previous + 1, last + 1)]
    return misses


# Misses of the strobe rule that stand listed, by case, each with its cause. Any
# other miss fails, and so does a listed line that no longer comes.
LISTED_MISSES = {}


def split_listed(name, misses, listed_misses=LISTED_MISSES):
    """The listed misses of a case or test, and the lines that fail it."""
    listed = listed_misses.get(name, [])
    failures = [line for line in misses if line not in listed]
    failures += [f"listed miss no longer seen: {line}" for line in listed if line not in misses]
    return [line for line in misses if line in listed], failures


def intent_misses(case, result):
    """What keeps a case from testing what it is meant to test."""
    config, scenario = case.config, case.scenario
    misses = []
    centre_lane = (config.freq_hypotheses - 1) // 2
    centre_hz = (config.centre - 0x10000 if config.centre & 0x8000 else config.centre) * LANE_HZ / LANE_STEP_WORD
    lane = centre_lane + int(np.round((scenario.carrier_offset_hz - centre_hz) / LANE_HZ))
    if result.root != scenario.cell_id % 3:
        misses.append(f"root {result.root}, scenario {scenario.cell_id % 3}")
    if result.lane != lane:
        misses.append(f"lane {result.lane}, scenario {lane}")
    peak = true_peak(scenario, 0)
    if abs(result.winner_bin - int(peak // 4)) > 1:
        misses.append(f"winner bin {result.winner_bin}, SSB in bin {int(peak // 4)}")
    misses += tracking_misses(scenario, config, result)
    if config.capture_bursts:
        if result.cell_id != scenario.cell_id:
            misses.append(f"cell ID {result.cell_id}, scenario {scenario.cell_id}")
        if result.ssb_index != scenario.ssb_hypothesis:
            misses.append(f"SSB index {result.ssb_index}, scenario {scenario.ssb_hypothesis}")
    if case.name == "lowsnr":
        if int(np.argmax(result.sss_energies[0])) == scenario.cell_id // 3:
            misses.append("the first capture alone already finds the cell group")
    if case.name == "weak":
        single = run(replace(config, refine_bursts=1), *scenario.input_words(), scenario.bursts)
        if (single.lane, single.refined_sample) == (result.lane, result.refined_sample):
            misses.append("one refine burst already finds the lane and sample")
    if case.name == "saturate" and result.exponent == 0:
        misses.append("the block exponent stays 0")
    if case.name.startswith("eco_leak_") and config.leak:
        plain = run(replace(config, leak=0), *scenario.input_words(), scenario.bursts)
        if np.array_equal(plain.bins_energy, result.bins_energy):
            misses.append("the leak leaves every bin as it is without it")
    return misses


def expect_words(config, result):
    captured = config.capture_bursts > 0
    word1 = STATE_TRACKING | captured << 9 | captured << 10 | result.exponent << 12 | result.root << 16 \
        | result.lane << 20
    mask1 = 0x7 | 1 << 9 | 1 << 10 | 0xF << 12 | 0x3 << 16 | 0x7 << 20
    word2 = result.winner_bin | result.winner_energy << 16
    mask2 = 0x3FFF | 0x3F << 16
    word3 = (result.cell_id << 16) if captured else 0
    mask3 = (0x3FF << 16) if captured else 0
    word4 = result.ssb_index if captured else 0
    mask4 = 0x7 if captured else 0
    words = [word1, mask1, word2, mask2, word3, mask3, word4, mask4, result.freq_word, result.word_input,
             len(result.tracking)]
    samples = 4 * config.period_bins
    for entry in result.tracking:
        words.append(entry.strobe << 31 | (entry.burst * samples + entry.sample))
    return words


def write_hex(path, words):
    path.write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def write_case(out, case):
    start = time.time()
    config, scenario = case.config, case.scenario
    input_i, input_q = scenario.input_words()
    result = run(config, input_i, input_q, scenario.bursts)

    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    word0, word1 = config.configure_words()
    write_hex(folder / "setup.hex", [len(input_i), word0, word1, config.centre, config.cadence, scenario.bursts])
    write_hex(folder / "input.hex", ((input_i & 0xFFFF) << 16) | (input_q & 0xFFFF))
    write_hex(folder / "expect.hex", expect_words(config, result))
    write_hex(folder / "bins.hex", bin_words(result.bins_energy, result.bins_root))
    memories = {"caps.hex": result.capture_words, "fft.hex": result.fft_words, "comb.hex": result.comb_words}
    for name, words in memories.items():
        if config.capture_bursts:
            write_hex(folder / name, words)
        else:
            (folder / name).unlink(missing_ok=True)
    return result, time.time() - start


def offset_text(scenario):
    return f"{scenario.carrier_offset_hz / 1000:+.2f}"


def summary(rows):
    header = ["case", "P", "S/R/C", "bursts", "cell", "SSB", "kHz", "SNR dB", "root", "lane", "bin",
              "energy", "exp", "word", "cell found", "SSB found", "strobes"]
    table = [header]
    for case, result in rows:
        config, scenario = case.config, case.scenario
        strobes = sum(entry.strobe for entry in result.tracking)
        captured = config.capture_bursts > 0
        table.append([
            case.name, str(config.period_bins),
            f"{config.search_bursts}/{config.refine_bursts}/{config.capture_bursts}", str(scenario.bursts),
            str(scenario.cell_id), str(scenario.ssb_hypothesis), offset_text(scenario), f"{scenario.snr_db:g}",
            str(result.root), str(result.lane), str(result.winner_bin), str(result.winner_energy),
            str(result.exponent), f"0x{result.freq_word:04x}",
            str(result.cell_id) if captured else "-", str(result.ssb_index) if captured else "-",
            f"{strobes}/{len(result.tracking)}"])
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)) for row in table[1:]]
    lines.append(rule)
    return [line.rstrip() for line in lines]


FILE_NOTES = """
Files
-----

Every file holds one 32-bit word of 8 hex digits a line. ``nco.hex`` is shared
by the cases and holds the 1,024 entries of the front end's NCO table, cosine in
bits 31:16 and sine in bits 15:0 (Q14). Each case folder holds:

==========  ===================================================================
file        words
==========  ===================================================================
setup.hex   input count, CONFIGURE words 0 and 1, START centre word, input
            cadence in core cycles, bursts
input.hex   one received input a line, I in bits 31:16 and Q in bits 15:0
            (8 units per fe LSB), before the front end's frequency correction
expect.hex  STATUS words 1 to 4, each followed by its mask, the refined
            ``fe_freq_word``, the input from which it applies, the number of
            tracking bursts, then one word a tracking burst with the expected
            strobe in bit 31 and ``burst * 4P + u`` in bits 27:0
bins.hex    the P/4 bin words after the search, bin ``b`` in byte ``b mod 4``
            of word ``b / 4``
caps.hex    ``u_cap0`` words 0 to 511, then ``u_cap1`` words 0 to 511
fft.hex     ``u_fft`` words 0 to 255
comb.hex    ``u_comb`` words 0 to 343
==========  ===================================================================

The last three files belong to the cases that capture, and give the memories as
the last burst of the DMRS pass leaves them. In a capture memory, word
``(l mod 2) * 256 + r`` of symbol ``l`` holds RE ``r`` for ``r`` up to 239, and
above that the symbol's raw input ``r``, sign-extended from 12 to 16 bits.
``u_fft`` holds the transform of symbol 3 in natural order. ``u_comb`` holds the
SSS energies of ``N_ID1`` 0 to 335 summed over the SSS pass, then the DMRS
energies of i_SSB 0 to 7 summed over the DMRS pass, each saturating at
2^32 - 1. The testbench reads all of these words back at the end of the case and
compares each of them.

The model captures on every settled tracking measurement, from the first one
whose capture start (the input after sample ``u - 130``) comes at or after the
input from which the refined word applies, with the SSS pass first. The first
three tracking measurements only place the filter, so they neither strobe nor
capture.
This holds while each capture is processed within its burst, which the periods of
256 bins of these cases allow (about 45,000 core cycles a burst at a cadence of 22).
"""


def write_summary(out, rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "Generated by ``model/make_cases.py``; do not edit. Regenerate with",
        "``python3 model/make_cases.py --out tests/cases``.",
        "",
        "Each case is a scenario of ``bursts`` periods of P bins and the expected",
        "results of the block model. S/R/C are the search, refine and capture bursts,",
        "cell and SSB give the scenario's cell ID and SSB index (half-frame bit in",
        "bit 2), kHz is the carrier offset before the front end, root and lane are the",
        f"acquired N_ID2 and lane index ({(FREQ_HYPOTHESES - 1) // 2} is the centre lane), bin and energy the",
        "search winner, exp the block exponent and word the refined ``fe_freq_word``.",
        "The strobes column counts the tracking bursts that expect ``ts_strobe`` out of",
        "all tracking bursts, whose first three never strobe.",
        "",
    ]
    lines += summary(rows)
    width = max(len(case.name) for case, _ in rows)
    rule = "=" * width + "  " + "=" * max(len(case.purpose) for case, _ in rows)
    lines += ["", "The cases test the following:", "", rule, "case".ljust(width) + "  purpose", rule]
    lines += [case.name.ljust(width) + "  " + case.purpose for case, _ in rows]
    lines += [rule]
    lines += FILE_NOTES.splitlines()
    lines.append("")
    (out / "README.rst").write_text("\n".join(lines))


def write_eco_note(out, case):
    leak = case.config.leak
    lines = [
        case.name,
        "=" * len(case.name),
        "",
        "Generated by ``model/make_cases.py --eco``; do not edit. The scenario and",
        f"configuration are those of the ``saturate`` case with the leak field at {leak}",
        f"({LEAK_SHARES[leak]}), for the leaky revision of the bin update. The files have",
        "the same form as those of the other cases.",
        "",
    ]
    (out / case.name / "README.rst").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests/cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--eco", action="store_true", help="write the leaky revision's cases alone")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not args.eco:
        write_hex(out / "nco.hex", nco_words())

    cases = eco_cases() if args.eco else all_cases()
    if args.only:
        cases = [case for case in cases if case.name in args.only]
    rows = []
    failed = []
    for case in cases:
        result, seconds = write_case(out, case)
        if args.eco:
            write_eco_note(out, case)
        rows.append((case, result))
        listed, misses = split_listed(case.name, intent_misses(case, result))
        for miss in listed:
            print(f"{case.name}: listed miss: {miss}")
        for miss in misses:
            print(f"{case.name}: {miss}")
        if misses:
            failed.append(case.name)
        print(f"{case.name:10s} {seconds:6.2f} s  root {result.root} lane {result.lane} bin {result.winner_bin} "
              f"energy {result.winner_energy} exp {result.exponent} word 0x{result.freq_word:04x} "
              f"cell {result.cell_id} ssb {result.ssb_index} "
              f"strobes {sum(entry.strobe for entry in result.tracking)}/{len(result.tracking)}")
    if not args.only and not args.eco:
        write_summary(out, rows)
    if failed:
        print(f"cases that miss their purpose: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
