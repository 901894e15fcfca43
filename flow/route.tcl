source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRIAL ROUTE
# Until the clock tree stage exists this route runs on ideal clocks, so it judges the floorplan's
# routability and not the final wiring.
global_route -allow_congestion -congestion_report_file $pnr_dir/route_congestion.rpt
set start [clock seconds]
detailed_route -output_drc $pnr_dir/route_drc.rpt -verbose 1
puts "route: detailed routing [expr {[clock seconds] - $start}] s"

write_db $pnr_dir/route.odb
