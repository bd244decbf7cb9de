# Layout tool settings

# Set the optimization effort of the repair steps
# The layout tool takes low, normal, high or top. A tool without such a setting keeps the body empty.
proc set_repair_effort {level} {
  set_effort $level
}
