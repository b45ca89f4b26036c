# Revision eco1: the base with change order 1, as an ECO on the base layout
# The design description is written by make from the patched copy of the
# sources, so its RTL and bench are those of the revision.
design = "$build/eco1/design.json"

[files]
synth = "$build/eco1/synth/synth.v"
def = "$build/eco1/final/final.def"
gds = "$build/eco1/final/final.gds"
