# Leaky revision: patched copies of the RTL and the testbench, and the change in metal on
# the base revision's spare cells
design = "eco/design.json"

[vars]
build = "build/isonzo-eco"
base = "build/isonzo/layout/final"

[files]
synth = "$build/synth/synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "$base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# The check holds the layers that it names, and base_layers the cells and the fill in
# their places. The chip grid's via4 and met5 are held here. li1 is held by the
# project's mask comparison (make check-mask-layers): this check counts the li1
# landing of every new mcon via as an li1 change, though it lies inside the pin.
layers = ["via4", "met5"]
reason = "the leaky change takes spare cells of the base and rewires them in mcon, met1 to met4 and via to via3 alone; every cell, the fill, li1, via4 and met5 stay"
