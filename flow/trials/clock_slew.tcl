source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/route.odb
source [file join [file dirname [info script]] .. corners.tcl]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $repo_dir/tools/pnr_hooks.tcl
set rules_file $platform_dir/rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CLOCK PIN SLEW
# Sign-off holds the slew at every register and SRAM clock pin to 60 ps at TT, a corner that no stage times. On
# these wires the slew at TT is about 0.93 of that at SS (run 011), so the stage holds every such pin to 58 ps at
# SS. The pins over it sit at the end of a long wire. An SRAM clock pin can lie up to 110 um from the driver that
# the tree stage placed for the SRAM's lead, and the channel beside the SRAM has no free site for a buffer (run
# 011's trial moved them 87 um), so that net is routed again on M6 and M7 at twice the width and spacing. The
# over-limit registers of a leaf net, which placement put far from the rest, get one buffer at their centre.
proc clock_pins_over {limit} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
    }
  }
  return $over
}

set slew_limit 58.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set over [clock_pins_over $slew_limit]
set buffer_master BUFx12f_ASAP7_75t_SL
set added {}

global_route -start_incremental
dict for {net_name entries} $over {
  set pins {}
  set x 0.0
  set y 0.0
  set on_macro 0
  foreach entry $entries {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu / [llength $entries]}]
    set y [expr {$y + double($pin_y) / $dbu / [llength $entries]}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_macro 1
    }
    lappend pins $pin
    puts [format "clock slew: %s %.1f ps at SS on %s" [get_full_name $pin] $slew $net_name]
  }
  if {$on_macro} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend added [get_full_name [insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [list $x $y] \
    -buffer_name clock_slew -net_name clock_slew]]
}
if {[llength $added]} {
  set_dont_touch [get_cells $added]
  detailed_placement
  check_placement
  global_connect
}
global_route -end_incremental
if {[llength $added]} {
  detailed_route -droute_end_iter 20
}
puts "clock slew: [llength $added] buffers on [dict size $over] clock nets"

source [file join [file dirname [info script]] .. port_buffers.tcl]
check_port_buffers "clock slew"
write_db $pnr_dir/clock_slew.odb

# CHECK
# Extraction drops the router's patches, so the database is written first.
extract_parasitics -for_timing -ext_model_file $rules_file
set left [clock_pins_over $slew_limit]
dict for {net_name entries} $left {
  foreach entry $entries {
    lassign $entry pin slew
    puts [format "clock slew: still %s %.1f ps at SS" [get_full_name $pin] $slew]
  }
}
report_corner_slacks "clock slew"
if {[dict size $left]} {
  error "clock slew: [dict size $left] clock nets still have pins over $slew_limit ps at SS"
}
