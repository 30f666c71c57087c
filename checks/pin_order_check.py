#!/usr/bin/env python3
"""Holds the pins of a DEF to the designed order of the neighbours' buses."""
import argparse
import re
import sys
from pathlib import Path


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Edge and pins bit 0 first, west to east on the south edge and south to north on
# the west edge. Each group keeps one pitch, whichever the pin stage was given.
PIN_GROUPS = [
    ("front end samples", "south", ["fe_valid"] + bits("fe_i", 12) + bits("fe_q", 12)),
    ("frequency word", "south", ["fe_freq_load"] + bits("fe_freq_word", 16)),
    ("core clock and reset", "south", ["core_rst_n", "core_clk"]),
    ("packets in", "west", bits("pkt_in_data", 32) + ["pkt_in_valid", "pkt_in_ready"]),
    ("packets out", "west", ["pkt_rst_n", "pkt_clk"] + bits("pkt_out_data", 32) + ["pkt_out_valid", "pkt_out_ready"]),
]
PITCH_TOLERANCE = 0.005


def read_pins(path):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"no PINS section in {path}")
    pins = {}
    for item in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if name and placed:
            pins[name.group(1).replace("\\", "")] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    return die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    die, pins = read_pins(args.def_file)
    failures = 0
    for group, edge, names in PIN_GROUPS:
        missing = [name for name in names if name not in pins]
        if missing:
            print(f"FAIL  {group}: {', '.join(missing)} not placed")
            failures += 1
            continue
        off_edge = [name for name in names
                    if (edge == "south" and abs(pins[name][1] - die[1]) > 1.0) or (edge == "west" and abs(pins[name][0] - die[0]) > 1.0)]
        axis = 0 if edge == "south" else 1
        positions = [pins[name][axis] for name in names]
        pitch = round(positions[1] - positions[0], 3)
        if pitch <= 0:
            print(f"FAIL  {group}: {names[1]} is not beyond {names[0]} on the {edge} edge")
            failures += 1
            continue
        wrong = [(names[index], names[index + 1], second - first)
                 for index, (first, second) in enumerate(zip(positions, positions[1:]))
                 if abs(second - first - pitch) > PITCH_TOLERANCE]
        detail = f"{group}: {len(names)} pins on the {edge} edge from {positions[0]:.2f} to {positions[-1]:.2f} um"
        if off_edge:
            detail += f", {off_edge[0]} is not on the {edge} edge"
        if wrong:
            first, second, step = wrong[0]
            detail += f", {first} to {second} is {step:.3f} um against the first step of {pitch} um ({len(wrong)} steps off)"
        passed = not wrong and not off_edge
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {detail}{' at a pitch of ' + str(pitch) + ' um' if passed else ''}")
    print(f"{failures} groups out of the designed order")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
