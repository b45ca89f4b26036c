# Layout tool options

# Bound the skew of every clock tree
# Without a limit the tree builder spends skew on setup, which gave the
# core_clk tree 1.1 ns of skew.
dict set tool_options clock_tree_synthesis {-max_skew 0.15}
