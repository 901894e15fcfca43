source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/macros.odb

set block [ord::get_db_block]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# PORTS BY BUS
set bus_bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]$} $name -> bus index]} {
    dict lappend bus_bits $bus [list $index $name]
  } else {
    dict lappend bus_bits $name [list 0 $name]
  }
}

proc bits {bus {first 0} {count -1}} {
  global bus_bits
  set names [lmap pair [lsort -integer -index 0 [dict get $bus_bits $bus]] { lindex $pair 1 }]
  if {$count < 0} {
    set count [llength $names]
  }
  return [lrange $names $first [expr {$first + $count - 1}]]
}

# Pins go in the given order from the low end of the stretch to the high end, evenly spaced,
# alternating over the layers, each on the nearest track of its layer.
set placed {}
proc place_pin_row {ports edge layers low high} {
  global placed
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {($high - $low) / [llength $ports]}]
  set position [expr {$low + $step / 2}]
  set count 0
  foreach port $ports {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {south north}} {
      lassign [$grid getGridPatternX 0] origin lines spacing
    } else {
      lassign [$grid getGridPatternY 0] origin lines spacing
    }
    set track [expr {round(($position * [$block getDbUnitsPerMicron] - $origin) / double($spacing))}]
    set along [micron [expr {$origin + $track * $spacing}]]
    switch $edge {
      south { set location [list $along [micron [$die yMin]]] }
      north { set location [list $along [micron [$die yMax]]] }
      west { set location [list [micron [$die xMin]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    dict set placed $port $edge
    set position [expr {$position + $step}]
    incr count
  }
}

# OUTLINE, KEEP-OUT AND TIERS
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set keepout_box [[lindex [$block getBlockages] 0] getBBox]
set keepout_x0 [micron [$keepout_box xMin]]
set keepout_x1 [micron [$keepout_box xMax]]
set keepout_y0 [micron [$keepout_box yMin]]
set lower_top 0.0
set upper_bottom [micron [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[micron [$box yMin]] < $keepout_y0} {
    set lower_top [expr {max($lower_top, [micron [$box yMax]])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [micron [$box yMin]])}]
  }
}
set margin [expr {(1.0 - $pin_edge_spread) / 2}]

# SOUTH: PHY LANES
# Each lane's pins take the middle of its eighth: receive bits with the lane clock amid them, then transmit.
set lane_pitch [expr {($core_x1 - $core_x0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [concat \
    [bits rx_data [expr {32 * $lane}] 16] \
    [bits rx_clk $lane 1] [bits rx_rst_n $lane 1] \
    [bits rx_data [expr {32 * $lane + 16}] 16] \
    [bits tx_data [expr {32 * $lane}] 32]]
  set low [expr {$core_x0 + ($lane + $margin) * $lane_pitch}]
  set high [expr {$core_x0 + ($lane + 1 - $margin) * $lane_pitch}]
  place_pin_row $ports south $south_pin_layer $low $high
}

# NORTH: FLIT LINKS
# Both links stand over the keep-out's column, where the link-in buffer and the drain output sit.
set middle [expr {($keepout_x0 + $keepout_x1) / 2}]
set half [expr {($keepout_x1 - $keepout_x0) / 2}]
place_pin_row [concat [bits link_in_data] [bits link_in_valid] [bits link_in_credit]] north $north_pin_layers \
  [expr {$keepout_x0 + $margin * $half}] [expr {$middle - $margin * $half}]
place_pin_row [concat [bits link_out_data] [bits link_out_valid] [bits link_out_credit]] north $north_pin_layers \
  [expr {$middle + $margin * $half}] [expr {$keepout_x1 - $margin * $half}]

# WEST: TEST, CLOCKS AND APB
# Between the tiers, where no macro blocks the horizontal layers: scan at the south end, the core clock
# and reset in the middle, APB with its clock at the north end.
set ports [concat \
  [bits scan_clk] [bits test_mode] [bits scan_en] [bits scan_in] [bits scan_out] \
  [bits core_clk] [bits core_rst_n] \
  [bits pclk] [bits presetn] [bits paddr] [bits psel] [bits penable] [bits pwrite] \
  [bits pwdata] [bits prdata] [bits pready] [bits pslverr]]
set low [expr {$lower_top + $macro_halo}]
set high [expr {$upper_bottom - $macro_halo}]
set length [expr {$high - $low}]
place_pin_row $ports west $west_pin_layers [expr {$low + $margin * $length}] [expr {$high - $margin * $length}]

# Every signal port must have found its place above.
foreach bus [dict keys $bus_bits] {
  foreach pair [dict get $bus_bits $bus] {
    if {![dict exists $placed [lindex $pair 1]]} {
      error "pins: port [lindex $pair 1] has no place"
    }
  }
}
puts "pins: [dict size $placed] ports placed"

write_db $pnr_dir/pins.odb
