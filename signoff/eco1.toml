# Revision eco1: the base with change order 1, as an ECO on the base layout
# The design description is written by make from the patched copy of the
# sources, so its RTL and bench are those of the revision.
design = "$build/eco1/design.json"

[files]
synth = "$build/eco1/synth/synth.v"
def = "$build/eco1/final/final.def"
gds = "$build/eco1/final/final.gds"

# The frozen base
# The ECO starts from the routed base layout and is a metal-only change on
# its spare cells. Its ports, pin shapes and order, outline, clock tree, the
# places of the base cells and the base layers (every cell, fill included)
# are kept, and so are Via4, Metal5 and the grid's top layers: the base
# routes every net that the change taps below Via4, and the change routes
# the nets that it touches there.
[frozen]
start = "$build/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the signed-off base: only spare cells are connected and only signal wires are routed again"

# Budgets of the change order
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

# Decks as at a release
# Over 10,000 cells a release leaves out the kit's extra rules, which run on
# one core each and take over half an hour here.
[decks]
extra_rules = false
