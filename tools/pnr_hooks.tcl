# Layout tool hooks

# Bound the tree's skew, which the tree builder otherwise spends on data paths
proc tree_options {skew} {
  list -max_skew $skew
}

# Stop a detailed route that has not closed in time
proc route_options {seconds} {
  list -droute_time_limit $seconds
}

# Extract the routed wires straight into the timer
proc extract_wires {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
