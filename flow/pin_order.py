#!/usr/bin/env python3
"""Pin order along each edge of the block, from a DEF, for the neighbouring blocks."""

import argparse
import re
import sys


def read_pins(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit("no PINS section in the DEF")
    pins = []
    for entry in section[1].split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not placed:
            raise SystemExit(f"pin {name[1]} has no layer or place")
        pins.append((name[1].replace("\\", ""), layer[1], int(placed[1]), int(placed[2])))
    return units, die, pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()

    units, die, pins = read_pins(open(args.def_file).read())
    if not pins:
        raise SystemExit("the DEF has no signal pins")
    lines = ["# edge  order  pin  layer  position_um (along the edge, from its west or south end)"]
    for edge in ("south", "west", "north", "east"):
        on_edge = [pin for pin in pins if edge_of(die, pin[2], pin[3]) == edge]
        along = 2 if edge in ("south", "north") else 3
        for order, (name, layer, *place) in enumerate(sorted(on_edge, key=lambda pin: pin[along])):
            lines.append(f"{edge}  {order}  {name}  {layer}  {place[along - 2] / units:.3f}")
    text = "\n".join(lines) + "\n"
    if args.out == "-":
        sys.stdout.write(text)
    else:
        open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
