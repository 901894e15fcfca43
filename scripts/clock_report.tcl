# Usage: openroad -exit scripts/clock_report.tcl, with the environment of timing_setup.tcl.
# Prints skew and insertion delay of every clock tree at one corner and mode, and the clock slew where the SDC
# limits it. Exits with 1 when a tree is missing or over a limit.
source [file join [file dirname [info script]] timing_setup.tcl]

# In shift mode scan_en holds every clock gate open by its test enable, and the timer then passes no clock edge
# through the gate, which left the registers behind the gates without an arrival. The arrival does not depend on
# the enable, so the report frees scan_en.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable_port]
}

set skew_limit [setting_from_env CLOCK_SKEW_LIMIT_PS 60]
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT_PS 380]
set insertion_clocks {core_clk}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend insertion_clocks "rx_clk\[$lane\]"
}
set functional_clocks [concat $insertion_clocks pclk]

# CLOCK SLEW LIMIT
# Taken from set_max_transition -clock_path in the mode's SDC or the files that it sources from its folder.
set slew_limit ""
set sdc_files [list $mode_sdc]
set sdc_text ""
while {[llength $sdc_files]} {
  set file [lindex $sdc_files 0]
  set sdc_files [lrange $sdc_files 1 end]
  set handle [open $file]
  set text [read $handle]
  close $handle
  append sdc_text $text\n
  foreach {line name} [regexp -all -inline -line {^\s*source\s.*?(\S+\.sdc)\]?\s*$} $text] {
    if {[file pathtype $name] ne "absolute"} {
      set name [file join [file dirname $file] $name]
    }
    lappend sdc_files $name
  }
}
foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text] {
  if {![regexp {set_max_transition\s+([0-9.]+)\s} $line -> value]} {
    error "clock slew limit not understood: $line"
  }
  if {$slew_limit eq "" || $value < $slew_limit} {
    set slew_limit $value
  }
}

# REGISTER CLOCK PINS
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}

# A top-level port has no net in the pin query, but its net carries its name.
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  return $net
}

proc net_loads {pin} {
  set net [net_of $pin]
  if {$net eq ""} {
    return {}
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  return $loads
}

proc cell_output {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no output"
}

# Top-level port that drives a pin, through buffers and inverters, or nothing
proc port_behind {pin} {
  while {1} {
    set net [net_of $pin]
    if {$net eq ""} {
      return ""
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [get_full_name $port]
    }
    set next ""
    foreach driver [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $driver]
      if {[get_property $driver direction] eq "output" && [regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        foreach input [get_pins -of_objects $cell] {
          if {[get_property $input direction] eq "input"} {
            set next $input
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set pin $next
  }
}

# TREES
# Each clock multiplexer behind a clock port roots one tree, named after the functional clock port that it selects.
# In shift mode the same trees carry scan_clk, and every scan chain stays within one of them. Buffers between the
# port and the multiplexers are passed, and a multiplexer may have been cloned.
set trees [dict create]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set front [list $port]
    set muxes {}
    while {[llength $front]} {
      set driver [lindex $front 0]
      set front [lrange $front 1 end]
      foreach load [net_loads $driver] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
          lappend front [cell_output $cell]
        } else {
          lappend muxes $cell
        }
      }
    }
    foreach mux $muxes {
      set name ""
      foreach input [get_pins -of_objects $mux] {
        set source [port_behind $input]
        if {[lsearch -exact $functional_clocks $source] >= 0} {
          set name $source
        }
      }
      if {$name eq ""} {
        error "clock port [get_full_name $port] reaches [get_full_name $mux], which selects no functional clock"
      }
      dict lappend trees $name [cell_output $mux]
    }
  }
}

set failures 0
proc result {ok line} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $line"
  if {!$ok} {
    incr failures
  }
}

foreach name [lsort [dict keys $trees]] {
  set roots [lsort -unique [dict get $trees $name]]
  set label "$corner $mode $name"

  # Walk from the roots through buffers, inverters and clock gates down to the clock pins.
  set front $roots
  set tree_pins $roots
  set sinks {}
  set macros 0
  set other_loads 0
  set root_sinks 0
  set buffers 0
  set largest_leaf 0
  while {[llength $front]} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    set leaf_sinks 0
    foreach load [net_loads $driver] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      lappend tree_pins $load
      if {[string match ICG* $master] || [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        if {![string match ICG* $master]} {
          incr buffers
        }
        set output [cell_output $cell]
        lappend tree_pins $output
        lappend front $output
      } elseif {[dict exists $sink_pins [get_full_name $load]] || [string match fakeram* $master]} {
        lappend sinks $load
        incr leaf_sinks
        if {[string match fakeram* $master]} {
          incr macros
        }
      } else {
        incr other_loads
      }
    }
    set largest_leaf [expr {max($largest_leaf, $leaf_sinks)}]
    if {[lsearch -exact $roots $driver] >= 0} {
      incr root_sinks $leaf_sinks
    }
  }

  set root_names [join [lmap root $roots { get_full_name $root }] ", "]
  if {[llength $sinks] == 0} {
    result 0 "clock_tree $label: no clock pins reached from $root_names"
    continue
  }

  # Clock arrivals at the sinks, rising edge, late. A pin that the clock does not reach has none.
  set earliest 1e9
  set latest -1e9
  set unclocked {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$latest < $earliest} {
    lassign {0 0 none none} earliest latest earliest_pin latest_pin
  }
  set skew [expr {$latest - $earliest}]
  set limits_ok [expr {$skew <= $skew_limit}]
  set insertion_note "not limited"
  if {$mode eq "func" && [lsearch -exact $insertion_clocks $name] >= 0} {
    set limits_ok [expr {$limits_ok && $latest <= $insertion_limit}]
    set insertion_note "limit $insertion_limit"
  }
  set figures [format "%d sinks (%d macros), insertion %.1f ps (%s), skew %.1f ps (limit %g), earliest %s, latest %s, %d buffers, largest leaf net %d sinks, %d sinks on the root net" \
    [llength $sinks] $macros $latest $insertion_note $skew $skew_limit $earliest_pin $latest_pin $buffers $largest_leaf $root_sinks]
  if {$other_loads > 0} {
    append figures ", $other_loads other loads"
  }

  # Without a single buffer between the multiplexer and the clock pins no tree was built for this clock.
  if {[llength $unclocked] > 0} {
    result 0 "clock_tree $label: [llength $unclocked] clock pins without a clock arrival, for example [lindex $unclocked 0]; $figures"
  } elseif {$buffers == 0} {
    result 0 "clock_tree $label: no clock tree, no buffer behind $root_names; $figures"
  } else {
    result $limits_ok "clock_tree $label: $figures"
  }

  if {$slew_limit ne ""} {
    set worst 0
    set worst_pin ""
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    result [expr {$worst <= $slew_limit}] [format "clock_slew %s: worst %.1f ps at %s over %d pins (limit %g)" \
      $label $worst $worst_pin [llength $tree_pins] $slew_limit]
  }
}

if {$slew_limit eq ""} {
  puts "NOTE clock_slew $corner $mode: the SDC sets no clock slew limit, so the clock slew is not checked"
}
set expected [llength $functional_clocks]
if {[dict size $trees] != $expected} {
  result 0 "clock_report $corner $mode: [dict size $trees] trees found, $expected expected"
}
if {$failures == 0} {
  puts "PASS clock_report $corner $mode: [dict size $trees] trees"
} else {
  puts "FAIL clock_report $corner $mode: $failures failures"
  exit 1
}
