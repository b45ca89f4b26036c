# Base revision: the frozen RTL and its layout
design = "design.json"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"

# Decks as at a release
# Over 10,000 cells a release leaves out the kit's extra rules, which run on
# one core each and take over half an hour here.
[decks]
extra_rules = false
