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

# ROOM AT THE CHANNEL MOUTHS
# Hold repair pads the paths into the reorder banks where the channels between facing banks open, and the routes
# into each channel cross the same spot. Global placement fills these mouths only to channel_mouth_density, and
# the limit is lifted once the cells stand, so that the later repairs find room there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reorder_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $reorder_bank_pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend reorder_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set reorder_boxes [lsort -integer -index 0 $reorder_boxes]
set mouths {}
foreach left [lrange $reorder_boxes 0 end-1] right [lrange $reorder_boxes 1 end] {
  lassign $left left_x0 left_y0 left_x1
  lassign $right right_x0 right_y0 right_x1
  if {$right_x0 - $left_x1 > round($channel_mouth_gap * $dbu)} {
    continue
  }
  set top [expr {min($left_y0, $right_y0)}]
  set x0 [expr {$left_x1 - round($channel_mouth_side * $dbu)}]
  set x1 [expr {$right_x0 + round($channel_mouth_side * $dbu)}]
  set y0 [expr {$top - round($channel_mouth_depth * $dbu)}]
  set mouth [odb::dbBlockage_create $block $x0 $y0 $x1 $top]
  $mouth setMaxDensity [expr {100.0 * $channel_mouth_density}]
  lappend mouths [list $mouth $x0 $y0 $x1 $top]
}
puts [format "place: %d channel mouths held to %.0f%% in global placement" [llength $mouths] \
  [expr {100.0 * $channel_mouth_density}]]

# GLOBAL PLACEMENT
set start [clock seconds]
global_placement -timing_driven -density $place_density
set global_seconds [expr {[clock seconds] - $start}]

foreach entry $mouths {
  lassign $entry mouth x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  puts [format "place: channel mouth %.1f to %.1f um at y %.1f to %.1f um, %.1f%% filled" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
  odb::dbBlockage_destroy $mouth
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
# Every data port meets one buffer next to its pin, and keeps it through every later repair (port_buffers.tcl).
# Clock ports get theirs with the clock tree, and the held inputs (scan_en, test_mode) theirs with the scan
# enable tree.
buffer_ports -inputs -outputs
source [file join [file dirname [info script]] port_buffers.tcl]
hold_port_buffers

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

check_port_buffers place
write_db $pnr_dir/place.odb
write_def $pnr_dir/place.def
