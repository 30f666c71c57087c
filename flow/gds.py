"""Stream the final DEF to GDS with the kit's cell and SRAM layouts merged in."""
import argparse
import os

import klayout.db as db

# GDS layer and datatype of each routing layer of sky130: drawing 20 (44 for cuts), pin 16, label 5
ROUTING_LAYERS = {
    "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5


def to_kit_layers(layout):
    """Renumber the layers that the reader named after the LEF to the kit's GDS numbers."""
    targets = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, _, purpose = name.partition(".")
        if base not in ROUTING_LAYERS:
            raise SystemExit(f"layer {name} of the DEF has no GDS number here")
        layer, datatype = ROUTING_LAYERS[base]
        if purpose == "PIN":
            datatype = PIN_DATATYPE
        elif purpose == "LABEL":
            datatype = LABEL_DATATYPE
        elif purpose:
            raise SystemExit(f"layer {name} of the DEF has no GDS number here")
        targets.setdefault((layer, datatype), []).append(index)
    for (layer, datatype), indexes in targets.items():
        keep = indexes[0]
        layout.set_info(keep, db.LayerInfo(layer, datatype))
        for other in indexes[1:]:
            layout.copy_layer(other, keep)
            layout.delete_layer(other)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = db.LEFDEFReaderConfiguration()
    # Relative LEF paths would count from the DEF's folder.
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.labels_suffix = ".LABEL"
    config.produce_lef_pins = False
    config.produce_labels = True
    config.produce_lef_labels = False
    config.produce_fills = True
    config.produce_net_names = False
    config.produce_inst_names = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    to_kit_layers(layout)

    # The kit's layouts replace the LEF abstracts of the same name.
    abstracts = {cell.name for cell in layout.each_cell() if cell.name != args.top}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)
    missing = [name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty()]
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

    # Pins are copied from the pin datatype to drawing, where the decks look for metal.
    top = layout.cell(args.top)
    for name, (layer, datatype) in ROUTING_LAYERS.items():
        if datatype != 20:
            continue
        pins = layout.find_layer(db.LayerInfo(layer, PIN_DATATYPE))
        if pins is None:
            continue
        drawing = layout.layer(db.LayerInfo(layer, 20))
        top.shapes(drawing).insert(top.shapes(pins))

    # Cells that only the GDS files brought in are dropped.
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    layout.write(args.out)
    print(f"wrote {args.out}: top {args.top}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
