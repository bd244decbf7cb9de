# Layout tool settings

# Set the optimization effort of the repair steps
# The layout tool takes low, normal, high or top. A tool without such a setting keeps the body empty.
proc set_repair_effort {level} {
  set_effort $level
}

# Give the options that bound the clock tree's skew
proc clock_skew_options {bound} {
  return [list -max_skew $bound]
}

# Give the options that stop a detailed route after a time limit
proc route_time_options {seconds} {
  return [list -droute_time_limit $seconds]
}
