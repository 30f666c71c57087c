# Base revision: the sources and the flow of the repository as they stand
design = "design.json"

[vars]
build = "build/isonzo"

[files]
synth = "$build/synth/synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# The spare cell stage on the routed base: every base cell, the tree, the pins and the
# outline stay as the routed base has them.
[frozen]
start = "$build/layout/14_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the spare cells are new cells in empty sites, and their flops are new sinks of ungated core_clk leaves; the fill gives way to them and is put back"
