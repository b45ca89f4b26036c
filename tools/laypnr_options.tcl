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
