#!/usr/bin/env python3
"""The hand-off GDS against the abstract LEF: top cell, outline, and every pin's shape and label."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from boundary_views import lef_macro  # noqa: E402
from gds import LABEL_DATATYPE, PIN_DATATYPE, ROUTING_LAYERS  # noqa: E402


def lef_ports(path, macro):
    """Size in um and each pin's port rectangles as (layer, x0, y0, x1, y1) in um."""
    size, blocks = lef_macro(path, macro)
    pins = {}
    for name, block in blocks:
        rects = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", block, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, *map(float, words[1:5])))
        if not rects:
            raise SystemExit(f"FAIL gds: pin {name} of {path.name} has no port shape")
        pins[name] = rects
    if not size or not pins:
        raise SystemExit(f"FAIL gds: {path.name} has no size or no pins")
    return (float(size[0]), float(size[1])), pins


def layer_index(layout, layer, datatype):
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    return index


def remove_pin(layout, top, name, rects):
    """A bad GDS for the check's own test: the pin's shapes and labels taken out."""
    for layer, *_ in rects:
        number = ROUTING_LAYERS[layer][0]
        for datatype in (PIN_DATATYPE, LABEL_DATATYPE):
            index = layer_index(layout, number, datatype)
            if index is None:
                continue
            shapes = top.shapes(index)
            doomed = []
            for shape in shapes.each():
                box = shape.bbox()
                if (shape.is_text() and shape.text_string == name) or any(
                        box.overlaps(to_box(layout, rect)) for rect in rects if not shape.is_text()):
                    doomed.append(shape)
            for shape in doomed:
                shapes.erase(shape)


def to_box(layout, rect):
    _, x0, y0, x1, y1 = rect
    return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-pin", help="write a copy without this pin to --out, and stop")
    parser.add_argument("--out")
    args = parser.parse_args()

    size, pins = lef_ports(args.lef, args.top)
    layout = db.Layout()
    layout.read(args.gds)
    name = Path(args.gds).name

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL gds {name}: top cells {tops}, not {args.top}")
        return 1
    top = layout.cell(args.top)

    if args.remove_pin:
        if args.remove_pin not in pins:
            raise SystemExit(f"no pin {args.remove_pin} in {args.lef.name}")
        remove_pin(layout, top, args.remove_pin, pins[args.remove_pin])
        layout.write(args.out)
        print(f"wrote {args.out} without pin {args.remove_pin}")
        return 0

    faults = []
    outline = db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))
    if top.bbox() != outline:
        faults.append(f"bounding box {top.bbox()} differs from the LEF's SIZE {size[0]} by {size[1]}")

    # Pin shapes and labels of the top cell, by GDS layer
    shapes = {}
    labels = {}
    for layer, (number, _) in ROUTING_LAYERS.items():
        index = layer_index(layout, number, PIN_DATATYPE)
        if index is not None:
            shapes[layer] = db.Region(top.shapes(index))
        index = layer_index(layout, number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((layer, shape.text_string), []).append(shape.text_pos)

    checked = 0
    for pin, rects in sorted(pins.items()):
        for rect in rects:
            layer = rect[0]
            if layer not in ROUTING_LAYERS:
                faults.append(f"pin {pin}: layer {layer} has no GDS number")
                continue
            box = to_box(layout, rect)
            if not (db.Region(box) - shapes.get(layer, db.Region())).is_empty():
                faults.append(f"pin {pin}: no pin shape on {layer} over the LEF's {box}")
        if not any(to_box(layout, rect).enlarged(1, 1).contains(point)
                   for rect in rects for point in labels.get((rect[0], pin), [])):
            faults.append(f"pin {pin}: no label on its layer inside the LEF's port")
        checked += 1

    for fault in faults[:20]:
        print(f"FAIL gds {name}: {fault}")
    if faults:
        return 1
    print(f"PASS gds {name}: top cell {args.top}, box equal to the LEF's size {size[0]} by {size[1]} um, "
          f"{checked} of {len(pins)} pins with shape and label at the LEF's place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
