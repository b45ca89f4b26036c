# Base revision: the frozen RTL and its layout
design = "design.json"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"
