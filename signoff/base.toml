# Base revision: files of the frozen layout
[files]
synth = "build/cir_top/synth/synth.v"
def = "build/cir_top/final/final.def"
gds = "build/cir_top/final/final.gds"
