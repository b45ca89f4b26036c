# Base revision with the kit's extra DRC rules
# The same files as the base, for a run of the decks alone with the rules
# that a release of this size leaves out.
design = "design.json"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"

[decks]
extra_rules = true
