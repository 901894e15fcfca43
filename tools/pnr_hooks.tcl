# Steps that need the place-and-route tool's own commands or options. The stages in flow/ call them by these
# names, so that another tool needs only another copy of this file.

# Buffer the nets of inputs held by case analysis (scan_en), which plain repair leaves alone
proc buffer_held_inputs {} {
  repair_design -case_ports
}

# Detailed route that stops after the given number of seconds with its violations left
proc detailed_route_bounded {report seconds} {
  detailed_route -output_drc $report -verbose 1 -droute_time_limit $seconds
}

# Mend the last violations on the standing wires; returns the violations left
proc mend_route {} {
  return [finish_route]
}
