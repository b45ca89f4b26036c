# Revision eco2: the base with change order 2, as an ECO on the base layout
# The design description is written by make from the patched copy of the
# sources, so its RTL and bench are those of the revision.
design = "$build/eco2/design.json"

[files]
synth = "$build/eco2/synth/synth.v"
def = "$build/eco2/final/final.def"
gds = "$build/eco2/final/final.gds"
