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

# Repair timing and limits on a routed design: extract, repair, route the touched nets, judge the round
proc repair_on_routes {rules_file hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -droute_end_iter 20]
}

