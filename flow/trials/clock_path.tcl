source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count 4
read_db $::env(DB)
source [file join [file dirname [info script]] .. corners.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival {pin} {
  sta::with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text all late]} {
    return $late
  }
  return -1
}

# CLOCK PATH WALK
# From each register clock pin in PINS back to the port: every cell, where it stands and the late arrival at
# its input on the clock path, at the slow corner on placement estimates.
foreach start $::env(PINS) {
  puts "CLOCK PATH $start"
  lassign [split $start /] instance_name pin_name
  set inst [$block findInst $instance_name]
  set iterm [$inst findITerm $pin_name]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    lassign [$inst getLocation] x y
    set pin [[$iterm getMTerm] getName]
    puts [format "  %-70s %-24s at %6.1f,%6.1f  %s=%.1f  fanout=%d" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin [late_arrival "[$inst getName]/$pin"] \
      [llength [$net getITerms]]]
    if {$driver eq ""} {
      puts "  port net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[[$input getNet] getSigType] eq "CLOCK" || [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
          break
        }
      }
    }
  }
}
exit
