# Steps that need the place-and-route tool's own commands or options. The stages in flow/ call them by these
# names, so that another tool needs only another copy of this file.

# Buffer the nets of inputs held by case analysis (scan_en), which plain repair leaves alone
proc buffer_held_inputs {} {
  repair_design -case_ports
}

# Mend the last violations on the standing wires; returns the violations left
proc mend_route {} {
  return [finish_route]
}

# Repair timing and limits on a routed design: extract, repair, route the touched nets, judge the round.
# slew_margin is the share of each slew limit, in percent, that the slew repair keeps in hand.
proc repair_on_routes {rules_file hold_margin {slew_margin 0}} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_file] \
    -design_args [list -slew_margin $slew_margin] -route_args [list -droute_end_iter 20]
}


# Keep the given clock nets on a range of routing layers
proc trunk_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}

# Extract a layout whose wires may touch those of another net, as an edited trial layout can; the faults are
# reported and the parasitics kept
proc extract_allowing_faults {rules_file} {
  extract_parasitics -allow_connection_faults -ext_model_file $rules_file
}

# Count the routing rule violations of the standing wires, without routing; the report goes to report_file
proc count_route_violations {report_file} {
  detailed_route -check_only -output_drc $report_file
  set report [open $report_file]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $markers
}
