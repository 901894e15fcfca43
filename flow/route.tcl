source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/grid_ends.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $repo_dir/tools/pnr_hooks.tcl

# CLOCK TRUNK LAYERS
# The range of layers that keeps the trunk on M6 and M7 is a setting of the session, not of the database, so
# it is set again here from the trunk's routing rule, which the database keeps.
set trunk_nets [lmap net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { $net getName } else continue
}]
puts "clock trunk: [llength $trunk_nets] nets on M6 and M7"
if {[llength $trunk_nets]} {
  trunk_layers $trunk_nets M6 M7
}

# GLOBAL ROUTE
# No overflow is accepted: a route that needs it stops the flow here, before the long detailed route.
set start [clock seconds]
global_route -congestion_report_file $pnr_dir/route_congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $start}]

estimate_parasitics -global_routing
report_corner_slacks "route: global route"

# REPAIR ON GLOBAL ROUTES
# Wires now follow their routes, so hold cells and late paths are repaired once more, and only the touched nets
# are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $pnr_dir/route_congestion_incremental.rpt

# The incremental update reroutes only the nets of moved cells and those around their overflow, and can leave a
# gcell far over capacity for detailed routing, so the repaired design is routed once more in full. Overflow
# stops the flow here as well.
global_route -congestion_report_file $pnr_dir/route_congestion_repaired.rpt
global_connect
set repair_seconds [expr {[clock seconds] - $start}]

estimate_parasitics -global_routing
report_corner_slacks "route: after repair on global routes"

# DETAILED ROUTE
# The number of iterations is fixed, not the time, so that a run repeats exactly. Markers left after them are
# mended on the standing wires, and whatever remains is judged by the finish stage and sign-off.
set route_iterations 20
detailed_route -output_drc $pnr_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
set report [open $pnr_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers violations after detailed routing"
# Mending works on a few hundred markers; on thousands it only adds hours.
if {$markers > 0 && $markers < 1000} {
  set markers [mend_route]
  puts "route: $markers violations after mending"
}
set detail_seconds [expr {[clock seconds] - $start}]
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers "route"
write_db $pnr_dir/route.odb

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so the check is expected to
# find nothing; any finding stops the flow.
set antenna_violations [check_antennas -report_file $pnr_dir/antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations, see $pnr_dir/antenna.rpt"
}

puts "route: global route $global_seconds s, with repair $repair_seconds s, with detailed route $detail_seconds s"
