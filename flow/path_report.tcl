source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_script
estimate_parasitics -placement

set block [ord::get_db_block]
set report_file [setting_from_env PATH_REPORT $pnr_dir/path_report.txt]
set path_count 50
set far_distance 80.0           ;# um between the registers of a path that counts as a placement fault
set wire_share 0.5              ;# share of the data path spent in wires and repeaters, likewise

# Location in um of a pin's instance or of a port
proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] port]
  }
  set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] register]
}

# Register name without its bit and the synthesis suffix
proc register_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    set name [join [lrange [split $name /] 0 end-1] /]
  }
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Hierarchy of a register, for the RTL owner
proc module_of {register} {
  set parts [split $register .]
  return [join [lrange $parts 0 end-1] .]
}

# WORST PATHS
# One path for each endpoint, the worst first, over every path group.
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                    -sort_by_slack -slack_max 0] {
  lappend ends [list [get_property $path_end slack] $path_end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]

set out [open $report_file w]
puts $out [format "%-4s %8s %-14s %6s %5s %6s %7s %7s  %s" \
  rank slack class levels reps um logic_ps wire_ps "start -> end"]
set counts {}
set rank 0
foreach entry $ends {
  lassign $entry slack path_end
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set start_time [get_property [lindex $points 0] arrival]

  # Stages: each output pin after the start; wire time runs from an output pin to the next input pin
  set levels 0
  set repeaters 0
  set logic_time 0.0
  set wire_time 0.0
  set previous_time $start_time
  set previous_output 1
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr repeaters
        set wire_time [expr {$wire_time + $time - $previous_time}]
      } else {
        incr levels
        set logic_time [expr {$logic_time + $time - $previous_time}]
      }
    } else {
      set wire_time [expr {$wire_time + $time - $previous_time}]
    }
    set previous_time $time
  }

  lassign [pin_location $start_pin] start_x start_y start_kind
  lassign [pin_location $end_pin] end_x end_y end_kind
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set data_time [expr {$previous_time - $start_time}]
  if {$start_kind eq "port" || $end_kind eq "port"} {
    set class port_budget
  } elseif {$distance > $far_distance || $wire_time > $wire_share * $data_time} {
    set class placement
  } else {
    set class rtl_depth
  }
  dict incr counts $class
  incr rank
  set start_register [register_of $start_pin]
  set end_register [register_of $end_pin]
  puts $out [format "%-4d %8.1f %-14s %6d %5d %6.0f %7.0f %7.0f  %s -> %s" $rank $slack $class $levels \
    $repeaters $distance $logic_time $wire_time $start_register $end_register]
  puts $out [format "%52s at (%.0f, %.0f) -> (%.0f, %.0f), module %s" "" $start_x $start_y $end_x $end_y \
    [module_of $end_register]]
}
puts $out "classes: $counts"
close $out
puts "path report: $report_file, classes $counts"
