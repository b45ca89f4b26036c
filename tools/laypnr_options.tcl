# Layout tool options

# Bound the skew of every clock tree
# Without a limit the tree builder spends skew on setup, which gave the
# core_clk tree 1.1 ns of skew.
dict set tool_options clock_tree_synthesis {-max_skew 0.15}

# Keep global routing on the real tracks
# An overfull die otherwise gets closer tracks on the upper layers, and global
# routing then passes with more wires than tracks. With the option it fails,
# so that the route stage stops before detailed routing.
dict set tool_options global_route {-keep_to_tracks}

# Change only the cells of failing paths on the global routes
# Without it the repair there also sized every cell together, mostly on
# paths that met: 14,109 cells resized and 61,000 um2 spent for the same
# end slack. The global routes read the worst paths about 0.25 ns below the
# extraction, and the routed rounds close what is left.
dict set tool_options repair_timing_global_routes {-few_cells}
