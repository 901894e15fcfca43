# Expects settings.tcl sourced and a block loaded. IR_SETTINGS may hold Tcl that changes the power grid
# settings for a trial (for example "dict set m5_strap pitch 2.7").

if {[info exists ::env(IR_SETTINGS)] && $::env(IR_SETTINGS) ne ""} {
  eval $::env(IR_SETTINGS)
  puts "grid: trial settings $::env(IR_SETTINGS)"
}

# RIP UP
# Supply wires and pins go, so that pdngen adds its own pins again. Signal wires stay, and where they now
# overlap a strap the IR analysis does not see them.
set grid_block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$grid_block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# REDRAW
# The flow's own grid script draws it, with the row end straps of the stage after the clock trees, so that the
# trial draws exactly what the flow would. Redraw in the place-and-route tool: OpenROAD's pdngen on the routed
# layout left out the M2 to M5 stacks of rails that touch a macro halo, which the flow has.
if {![info exists row_end_straps]} {
  set row_end_straps 1
}
source [file join $repo_dir flow power_grid.tcl]
