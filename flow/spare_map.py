#!/usr/bin/env python3
"""Map of the spare cells over the congestion of the base's global route, as a PNG.

Reads the spare stage's sites file (die, macros, every spare cell's centre) and the
global router's congestion report of the base. Gcells over capacity are red, darker
the more tracks they lack; macros are grey; spare cells of the group beside the leaky
change are blue, those of the channel clusters green, and used spares (optional list)
black.
"""
import argparse
import re
import subprocess
import sys
import tempfile

import numpy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--used", help="file whose lines name used spares in their third word")
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this box of the die, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = None
    macros = []
    spares = []
    with open(args.sites) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] == "macro":
                macros.append([float(value) for value in words[2:6]])
            elif words[0] == "spare":
                spares.append((words[1], words[2], float(words[3]), float(words[4])))
            else:
                sys.exit(f"spare_map: cannot read '{line.strip()}' in {args.sites}")
    if die is None or not macros or not spares:
        sys.exit(f"spare_map: {args.sites} lacks the die, the macros or the spares")

    used = set()
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                match = re.match(r"ECO spare: \S+\s+\S+\s+(\S+)", line)
                if match:
                    used.add(match.group(1))

    scale = args.scale
    left, bottom, right, top = args.window if args.window else die
    width = int((right - left) * scale) + 1
    height = int((top - bottom) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour):
        x0, x1 = max(x0, left), min(x1, right)
        y0, y1 = max(y0, bottom), min(y1, top)
        if x0 > x1 or y0 > y1:
            return
        image[height - int((y1 - bottom) * scale) - 1:height - int((y0 - bottom) * scale),
              int((x0 - left) * scale):int((x1 - left) * scale) + 1] = colour

    overflow = []
    value = None
    with open(args.congestion) as handle:
        for line in handle:
            match = re.search(r"congestion:([0-9]+)", line)
            if match:
                value = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
            if match:
                if value is None:
                    sys.exit("spare_map: a gcell box without its figure")
                overflow.append(([float(group) for group in match.groups()], value))
                value = None
    if not overflow:
        sys.exit(f"spare_map: no congested gcell in {args.congestion}")
    worst = max(value for _, value in overflow)
    for macro in macros:
        box(*macro, (200, 200, 200))
    for (x0, y0, x1, y1), value in overflow:
        shade = int(220 - 170 * value / worst)
        box(x0, y0, x1, y1, (255, shade, shade))
    for name, master, x, y in spares:
        colour = (0, 0, 0) if name in used else (0, 70, 230) if re.match(r"spare_g", name) else (0, 150, 0)
        half = max(2.0, 1.0 / scale) if not args.window else 1.2
        box(x - half, y - half, x + half, y + half, colour)

    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(f"P6 {width} {height} 255\n".encode())
        ppm.write(image.tobytes())
        ppm.flush()
        subprocess.run(["convert", ppm.name, "-colors", "16", f"PNG8:{args.out}"], check=True)
    print(f"spare_map: {len(spares)} spares, {len(used)} used, {len(overflow)} congested gcells -> {args.out}")


if __name__ == "__main__":
    main()
