# =============================================================================
# clock_tree_options.tcl
# Tree builder options of the place-and-route tool
# =============================================================================

# The builder spends skew on data paths unless a bound is given
lappend ::tree_options -max_skew $::tree_skew_ps
