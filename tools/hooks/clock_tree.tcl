#==============================================================================
# clock_tree.tcl : laypnr's tree builder with bounded skew
#==============================================================================

# Without -max_skew the tree builder spends skew on timing, which moves port
# registers away from the mean arrival that the port budgets count from.
proc build_clock_tree {buffers root max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root \
    -max_skew $max_skew -max_slew $max_slew
}
