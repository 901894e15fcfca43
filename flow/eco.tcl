source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set mode [setting_from_env ECO_MODE func]
set input [setting_from_env ECO_INPUT route]
set output [setting_from_env ECO_OUTPUT eco]
read_db $pnr_dir/$input.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $repo_dir/tools/pnr_hooks.tcl

# ECO ON THE ROUTED DESIGN
# The last misses are repaired on extracted wires, and only the nets that the repair touches are routed again.
# Shift mode runs first, for the hold of the crossings and the scan outputs, which functional mode does not
# time; functional mode runs last, so that its setup, hold and slew have the final say.
set start [clock seconds]
set rules_file $platform_dir/rcx_patterns.rules
set before [llength [[ord::get_db_block] getInsts]]

set hold_margin 3
repair_on_routes $rules_file $hold_margin

puts "eco $mode: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
puts "eco $mode: [expr {[clock seconds] - $start}] s"

# Extraction drops the router's patches, so the database is written first.
write_db $pnr_dir/$output.odb
extract_parasitics -for_timing -ext_model_file $rules_file
report_corner_slacks "eco $mode: after"
report_check_types -max_slew -max_capacitance -violators
