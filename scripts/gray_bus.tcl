# Usage: openroad -exit scripts/gray_bus.tcl, with the environment of timing_setup.tcl (MODE func).
# Prints one line per Gray pointer bus between rx_clk and core_clk, and exits with 1 when any bus is over its
# limit or missing.
source [file join [file dirname [info script]] timing_setup.tcl]
package require json

set delay_limit [setting_from_env GRAY_DELAY_LIMIT_PS 600]
set spread_limit [setting_from_env GRAY_SPREAD_LIMIT_PS 120]
set buses {wr rd drop}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

# BUS REGISTERS
# Launch registers are the buses themselves; capture registers are the first stages of their synchronizers.
set launch [dict create]
set capture [dict create]
foreach cell [get_cells *_gray*] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^g_lane\[(\d+)\]\.u_rx_lane\.(wr|rd|drop)_gray\[(\d+)\]\$} $name -> lane bus bit]} {
    dict lappend launch "$lane $bus $bit" $cell
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_rx_lane\.u_(wr|rd|drop)_gray_sync\[(\d+)\]\.stage1\$} $name -> lane bus bit]} {
    dict lappend capture "$lane $bus $bit" $cell
  }
}

# MEASUREMENT
# The datapath delay runs from the launch clock pin to D; the spread compares the arrivals at D, launch clock
# latency included. The JSON report gives arrivals in seconds with four significant digits.
set failures 0
set measured 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach bus $buses {
    set bits {}
    set worst_delay -1e9
    set earliest 1e9
    set latest -1e9
    set clocks ""
    set problem ""
    for {set bit 0} {[dict exists $launch "$lane $bus $bit"] || [dict exists $capture "$lane $bus $bit"]} {incr bit} {
      set key "$lane $bus $bit"
      if {![dict exists $launch $key] || ![dict exists $capture $key]
          || [llength [dict get $launch $key]] != 1 || [llength [dict get $capture $key]] != 1} {
        set problem "bit $bit has no single launch and capture register"
        break
      }
      set clock_pin [pin_of [dict get $launch $key] CLK]
      set data_pin [pin_of [dict get $capture $key] D]
      sta::redirect_string_begin
      report_checks -from $clock_pin -to $data_pin -path_delay max -format json
      set text [sta::redirect_string_end]
      set checks [dict get [json::json2dict $text] checks]
      if {[llength $checks] != 1} {
        set problem "bit $bit: no timed path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
        break
      }
      set check [lindex $checks 0]
      set clock_arrival [expr {[dict get [lindex [dict get $check source_clock_path] end] arrival] * 1e12}]
      set data_arrival [expr {[dict get [lindex [dict get $check source_path] end] arrival] * 1e12}]
      set worst_delay [expr {max($worst_delay, $data_arrival - $clock_arrival)}]
      set earliest [expr {min($earliest, $data_arrival)}]
      set latest [expr {max($latest, $data_arrival)}]
      set clocks "[dict get $check source_clock] -> [dict get $check target_clock]"
      lappend bits $bit
    }
    set label "$corner g_lane\[$lane\] ${bus}_gray"
    if {$problem eq "" && [llength $bits] < 2} {
      set problem "[llength $bits] bits found"
    }
    if {$problem ne ""} {
      puts "FAIL gray_bus $label: $problem"
      incr failures
      continue
    }
    set spread [expr {$latest - $earliest}]
    set verdict [expr {$worst_delay <= $delay_limit && $spread <= $spread_limit ? "PASS" : "FAIL"}]
    puts [format "%s gray_bus %s %s: %d bits, delay %.1f ps (limit %g), spread %.1f ps (limit %g), arrivals %.1f to %.1f ps" \
      $verdict $label $clocks [llength $bits] $worst_delay $delay_limit $spread $spread_limit $earliest $latest]
    incr measured
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

set expected [expr {$lanes * [llength $buses]}]
if {$failures == 0 && $measured == $expected} {
  puts "PASS gray_bus $corner: $measured buses"
} else {
  puts "FAIL gray_bus $corner: $failures of $expected buses failed or missing"
  exit 1
}
