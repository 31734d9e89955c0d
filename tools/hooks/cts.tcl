# Clock tree options of the layout tool

# Bound the skew of the tree, so that the builder does not spend it on timing
set tree_options {-max_skew 30}

# Even out the register tree before the SRAM branches are built
proc cts_after_tree {} {
    repair_clock_tree -max_skew 30 -no_timing
}
