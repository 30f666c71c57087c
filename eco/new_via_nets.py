#!/usr/bin/env python3
"""Nets of the revision's new mcon vias, against the base's final DEF.

A metal-only change lands every new mcon via on li1 inside a cell pin, so the
li1 of those nets differs from the base's while every base shape stays. This
lists each net that has an mcon via (L1M1) in the revision's DEF at a place
where the base's DEF has none on that net, one name a line, for the revision's
frozen check to name as its exceptions. It fails on a DEF without a NETS
section and on a revision with no such net.
"""
import argparse
import re
import sys

VIA = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+\S+)?\s*\)\s+(L1M1\w*)")


def mcon_vias(path):
    nets = {}
    inside = False
    name = None
    seen_section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                seen_section = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                nets.setdefault(name, set())
            if name is None:
                continue
            for x, y, via in VIA.findall(line):
                nets[name].add((int(x), int(y), via))
    if not seen_section:
        sys.exit(f"new_via_nets: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="the base revision's final DEF")
    parser.add_argument("revision", help="the revision's final DEF")
    args = parser.parse_args()
    base = mcon_vias(args.base)
    revision = mcon_vias(args.revision)
    changed = sorted(name for name, vias in revision.items() if vias - base.get(name, set()))
    if not changed:
        sys.exit("new_via_nets: the revision has no new mcon via")
    for name in changed:
        print(name)


if __name__ == "__main__":
    main()
