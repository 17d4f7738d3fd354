# Layout tool options beyond OpenROAD's

# Bound the tree builder's skew, which it otherwise spends on setup where that pays
proc tool_cts_options {max_skew} {
  return [list -max_skew $max_skew]
}
