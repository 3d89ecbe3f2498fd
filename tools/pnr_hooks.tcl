# ============================================================================
# pnr_hooks.tcl  Options of the place-and-route tool's own
# ============================================================================

# Clock tree
# The tree builder spends skew on data paths unless it is bounded, and the
# port budgets need the port registers near the mean arrival.
set ::hook_tree_options {-max_skew 20 -no_inverters}
