source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/scan_swap.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $repo_dir/tools/pnr_hooks.tcl

# GLOBAL PLACEMENT
set start [clock seconds]
global_placement -timing_driven -density $place_density
set global_seconds [expr {[clock seconds] - $start}]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
# Every data port meets one buffer next to its pin. Clock ports get theirs with the clock tree, and the held
# inputs (scan_en, test_mode) theirs with the scan enable tree.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
# The scan enable is held by case analysis in functional mode, so its net is buffered only on request.
estimate_parasitics -placement
buffer_held_inputs
detailed_placement

# SETUP REPAIR
# Ideal clocks, so hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
set place_seconds [expr {[clock seconds] - $start}]

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "place: global placement $global_seconds s, placement with repair $place_seconds s"

global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/place_congestion.rpt

write_db $pnr_dir/place.odb
write_def $pnr_dir/place.def
