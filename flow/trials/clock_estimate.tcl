# Core clock arrivals of a tree, for the trunk trial (doc/clock_trunk.rst). Late arrivals at SS in functional mode.
# With ODB set it reads a saved stage's database in a new session and takes the placement estimate, as the next
# stage would; otherwise it loads LAYOUT_DEF and SPEF_FILE as the layout timing checks do. It prints, for each tap,
# the tap's output and the latest register reached through leaf buffers and through clock gates, then the
# window of all core_clk register clock pins and of the SRAM clock pins.
if {[info exists ::env(ODB)]} {
  source [file join [file dirname [info script]] .. settings.tcl]
  set_thread_count 4
  read_db $::env(ODB)
  source [file join $repo_dir flow corners.tcl]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_script
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $repo_dir/tools/pnr_hooks.tcl
  set_wire_rc -clock -layer M5
  set trunk_nets [lmap net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { $net getName } else continue
  }]
  if {[llength $trunk_nets]} {
    trunk_layers $trunk_nets M6 M7
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set source "estimate of $::env(ODB)"
} else {
  source [file join [file dirname [info script]] .. .. scripts timing_setup.tcl]
  set source "$def_file with $spef_file"
}

proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return ""
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock estimate: [$inst getName] has no output"
}
proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
set taps 0
set tap_latest [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clock_tap_(.*)$} [$inst getName] -> region]} {
    continue
  }
  incr taps
  set latest [dict create leaf "" gated ""]
  set front [list [list [[output_iterm $inst] getNet] leaf]]
  while {[llength $front]} {
    lassign [lindex $front 0] net kind
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend front [list [[output_iterm $load] getNet] gated]
        }
      } elseif {[string match BUF* $master]} {
        lappend front [list [[output_iterm $load] getNet] $kind]
      } elseif {[$iterm isClocked]} {
        set arrival [late [iterm_pin $iterm]]
        if {$arrival ne "" && ([dict get $latest $kind] eq "" || $arrival > [dict get $latest $kind])} {
          dict set latest $kind $arrival
          if {![dict exists $tap_latest $region] || $arrival > [lindex [dict get $tap_latest $region] 0]} {
            dict set tap_latest $region [list $arrival [iterm_pin $iterm]]
          }
        }
      }
    }
  }
  set shown [lmap kind {leaf gated} {
    expr {[dict get $latest $kind] eq "" ? "none" : [format %.1f [dict get $latest $kind]]}
  }]
  puts [format "ESTIMATE tap %-10s output %6.1f ps, latest register %6s ps through leaf buffers, %6s ps through gates" \
    $region [late [iterm_pin [output_iterm $inst]]] {*}$shown]
}
if {!$taps} {
  error "clock estimate: no clock_tap_ cell in the design"
}
set registers {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [late $pin]
  if {$arrival ne "" && ![string match */clk [get_full_name $pin]]} {
    lappend registers $arrival
  }
}
set srams {}
foreach pin [get_pins -quiet */clk] {
  set arrival [late $pin]
  if {$arrival ne ""} {
    lappend srams $arrival
  }
}
if {![llength $registers] || [llength $srams] != 24} {
  error "clock estimate: [llength $registers] register and [llength $srams] SRAM clock pins with an arrival"
}
set registers [lsort -real $registers]
set srams [lsort -real $srams]
set all [lsort -real [concat $registers $srams]]
puts [format "ESTIMATE %s" $source]
puts [format "ESTIMATE %d register clock pins %.1f to %.1f ps, 24 SRAM clock pins %.1f to %.1f ps; insertion %.1f ps, skew %.1f ps with the SRAM pins" \
  [llength $registers] [lindex $registers 0] [lindex $registers end] [lindex $srams 0] [lindex $srams end] \
  [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

# WAY TO THE LATEST REGISTER
# With WALK set, the way from the latest register clock pin back to the port: each cell, where it stands, the
# late arrival and slew at its clock input, and the wire length (x plus y) from its driver.
if {[info exists ::env(WALK)]} {
  set latest_pin ""
  set latest_arrival -1e9
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [late $pin]
    if {$arrival ne "" && $arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest_pin $pin
    }
  }
  # WALK names a tap to follow the way to that tap's latest register instead
  if {[dict exists $tap_latest $::env(WALK)]} {
    set latest_pin [lindex [dict get $tap_latest $::env(WALK)] 1]
  }
  set name [get_full_name $latest_pin]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set dbu [$block getDbUnitsPerMicron]
  puts "WALK latest register clock pin $name"
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set pin [iterm_pin $iterm]
    set wire ""
    if {$driver ne ""} {
      lassign [lrange [$driver getAvgXY] 1 2] dx dy
      set wire [format "%.1f um" [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]]
    }
    puts [format "WALK %-60s %-24s (%6.1f, %6.1f) arrival %6.1f slew %5.1f fanout %4d wire %s" \
      [get_full_name $pin] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [late $pin] [get_property $pin slew_max] [llength [$net getITerms]] $wire]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set iterm ""
    set iterm_arrival -1e9
    set clock_input [$inst findITerm CLK]
    foreach input [expr {$clock_input ne "NULL" ? [list $clock_input] : [$inst getITerms]}] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set arrival [late [iterm_pin $input]]
        if {$arrival ne "" && $arrival > $iterm_arrival} {
          set iterm $input
          set iterm_arrival $arrival
        }
      }
    }
    if {$iterm eq ""} {
      error "clock estimate: no clock input on [$inst getName]"
    }
  }
}
