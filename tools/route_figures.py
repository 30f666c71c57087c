#!/usr/bin/env python3
"""Global-route figures of a layout build for the run records, from the logs of laypnr
(its GRT-9012 and GRT-1285 summaries) and of the project's edge-nets and read-paths
scripts. A missing log or summary is an error."""
import argparse
import re
import sys
from pathlib import Path


def need(pattern, text, what):
    found = re.findall(pattern, text)
    if not found:
        sys.exit(f"no {what} found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    logs = Path(args.build) / "logs"
    try:
        placed = (logs / "8_placed.log").read_text()
        route = (logs / "10_global_route.log").read_text()
        edges = (logs / "edge_nets.log").read_text()
        paths = (logs / "read_paths.log").read_text()
    except OSError as error:
        sys.exit(f"{args.name}: {error}")

    wire = need(r"HPWL after\s+([\d.]+)", placed, "placed wire length")[-1]
    routed = need(r"GRT-0018\] Total wirelength: (\d+)", route, "routed wire length")[0]
    passes = need(r"GRT-9012\] (\d+)% of the die asks for more than detailed routing can fill, up to (\d+)% near (\([\d., ]+\)) um.*?and (\d+) gcell edges short",
                  route, "congestion summary")
    stop = re.search(r"GRT-1285\] (\d+) nets must cross the edge of the area from \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\) um, "
                     r"but at these settings the router counts (\d+)", route)
    finished = "GRT-0116" not in route
    setup = need(r"Placed setup worst slack (-?[\d.]+) ns, TNS (-?[\d.]+) ns", paths, "placed slack")[0]
    reads = need(r"Read path (\S+)\s+slack\s+(-?[\d.]+) ns", paths, "read paths")
    worst_read = min(reads, key=lambda item: float(item[1]))
    crossings = need(r"Edge (\S+)\s+\([^)]*\) \([^)]*\) nets\s+(\d+) tracks\s+(\d+)", edges, "edge counts")

    print(f"Arrangement run {args.name}")
    print(f"  wire length: placed {float(wire) / 1e6:.2f} m, first global route {int(routed) / 1e6:.2f} m")
    for index, (share, tightest, where, short) in enumerate(passes):
        print(f"  pass {index + 1}: {short} gcell edges short, {share}% of the die over capacity, tightest {tightest}% near {where} um")
    print(f"  global route {'finished its repairs' if finished else 'stopped after the first pass'}")
    if stop:
        nets, x0, y0, x1, y1, tracks = stop.groups()
        print(f"  stopping edge: {nets} nets on {tracks} tracks, area ({x0}, {y0}) to ({x1}, {y1}) um")
    print("  nets/tracks: " + ", ".join(f"{name} {nets}/{tracks}" for name, nets, tracks in crossings))
    print(f"  placed setup at ss: worst {setup[0]} ns, total {setup[1]} ns; worst read path {worst_read[0]} {worst_read[1]} ns")


if __name__ == "__main__":
    main()
