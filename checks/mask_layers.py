#!/usr/bin/env python3
"""Compares two GDS files mask by mask: every layer but those that a metal-only change
may draw again (mcon, met1 to met4 and via to via3 of sky130) must be the same after
merging, and the differences on the others are counted."""
import argparse
import sys

import klayout.db as db

# layer numbers of mcon, met1, via, met2, via2, met3, via3 and met4 with their pin and
# label datatypes; via4 (71/44) and met5 (72) are the chip grid and are held
METAL_ONLY = {(67, 44), (68, 5), (68, 16), (68, 20), (68, 44), (69, 5), (69, 16), (69, 20), (69, 44),
              (70, 5), (70, 16), (70, 20), (70, 44), (71, 5), (71, 16), (71, 20)}
LI1 = (67, 20)


def region(layout, layer, store):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--make-bad", help="write a copy of --eco with one li1 box added, and stop")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    eco = db.Layout()
    eco.read(args.eco)
    if args.make_bad:
        box = eco.top_cell().bbox().center()
        eco.top_cell().shapes(eco.layer(*LI1)).insert(db.Box(box.x, box.y, box.x + 1000, box.y + 1000))
        eco.write(args.make_bad)
        print(f"mask layers: wrote {args.make_bad} with an li1 box at the centre")
        return
    base = db.Layout()
    base.read(args.base)
    if base.top_cell().name != eco.top_cell().name:
        sys.exit(f"FAIL top cells differ: {base.top_cell().name}, {eco.top_cell().name}")

    store = db.DeepShapeStore()
    store.threads = args.threads
    layers = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    if LI1 not in layers:
        sys.exit("FAIL no li1 in either layout")
    failed = 0
    for layer in layers:
        difference = region(base, layer, store) ^ region(eco, layer, store)
        area = difference.area() * base.dbu * base.dbu
        held = layer not in METAL_ONLY
        verdict = "FAIL" if held and not difference.is_empty() else "held" if held else "may change"
        print(f"{verdict:10} {layer[0]}/{layer[1]}: {difference.count()} shapes, {area:.3f} um2 differ")
        failed += verdict == "FAIL"
    if failed:
        sys.exit(f"FAIL {failed} held layers differ")
    print(f"mask layers: {sum(layer not in METAL_ONLY for layer in layers)} held layers equal, "
          f"{sum(layer in METAL_ONLY for layer in layers)} metal-only layers compared")


if __name__ == "__main__":
    main()
