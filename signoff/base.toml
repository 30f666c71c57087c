# Base revision: the sources and the flow of the repository as they stand
design = "design.json"

[vars]
build = "build/isonzo"

[files]
synth = "$build/synth/synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"
