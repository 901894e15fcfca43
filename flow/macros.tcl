source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Orientation N keeps the pins on the west edge, FN mirrors them to the east edge.
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-3s %9.3f %9.3f" [$inst getName] [expr {$orient eq "R0" ? "N" : "FN"}] $x $y]
}

# OUTLINE AND KEEP-OUT
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set keepout_box [[lindex [$block getBlockages] 0] getBBox]
set keepout_x0 [micron [$keepout_box xMin]]
set keepout_y0 [micron [$keepout_box yMin]]
set keepout_x1 [micron [$keepout_box xMax]]
set keepout_y1 [micron [$keepout_box yMax]]

# MACROS BY BANK
set retry {}
set reorder {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp $retry_bank_pattern [$inst getName] -> bank half]} {
    dict set retry $bank $half $inst
  } elseif {$master eq "fakeram7_256x256" && [regexp $reorder_bank_pattern [$inst getName] -> bank]} {
    dict set reorder $bank $inst
  }
}
if {[dict size $retry] != $lanes || [dict size $reorder] != $lanes} {
  error "macros: found [dict size $retry] retry and [dict size $reorder] reorder banks, expected $lanes of each"
}
set retry_width [micron [[$db findMaster fakeram_256x128] getWidth]]
set reorder_width [micron [[$db findMaster fakeram7_256x256] getWidth]]
set macro_height [micron [[$db findMaster fakeram_256x128] getHeight]]

# LOWER TIER
# Retry bank i sits over lane i's eighth of the south edge, as high under the keep-out as the halo allows,
# with the south band below it. Its two macros face each other across the bank's channel, and the backs
# of neighbouring banks abut.
set lower_y [expr {min([snap_down [expr {$keepout_y0 - $macro_halo - $macro_height}] $macro_grid_y],
                       [snap_down [expr {$core_y0 + $south_band_max}] $macro_grid_y])}]
set south_band [expr {$lower_y - $core_y0}]
if {$south_band < $south_band_min} {
  error [format "macros: south band of %.2f um under the lower tier, at least %.2f needed" $south_band $south_band_min]
}
set lane_pitch [expr {($core_x1 - $core_x0) / $lanes}]
for {set bank 0} {$bank < $lanes} {incr bank} {
  set west [expr {$core_x0 + [snap_down [expr {$bank * $lane_pitch}] $macro_grid_x]}]
  set east [expr {$core_x0 + [snap_down [expr {($bank + 1) * $lane_pitch}] $macro_grid_x]}]
  put_macro [dict get $retry $bank low] $west $lower_y MY
  put_macro [dict get $retry $bank high] [expr {$east - $retry_width}] $lower_y R0
}
puts [format "macros: lane pitch %.3f um, bank channel %.3f um, south band %.3f um" \
  $lane_pitch [expr {$lane_pitch - 2 * $retry_width}] $south_band]

# UPPER TIER
# Reorder banks stand against the north edge beside the keep-out, the first banks west of it and the rest
# east, in facing pairs. The odd bank of each side faces the keep-out across the space that the pairs
# leave. Its pins below the keep-out's top are reached only through that channel, and its registers share
# the column above the keep-out with the link-in buffer and the drain, so it gets the wider channel.
set upper_y [snap_down [expr {$core_y1 - $macro_height}] $macro_grid_y]
set west_banks $reorder_banks_west
set east_banks [expr {$lanes - $reorder_banks_west}]
set west_free [expr {$keepout_x0 - $core_x0 - $west_banks * $reorder_width}]
set east_free [expr {$core_x1 - $keepout_x1 - $east_banks * $reorder_width}]
set west_channel [snap_down $reorder_pair_channel $macro_grid_x]
set east_channel $west_channel
if {$west_free - ($west_banks / 2) * $west_channel < $west_channel / 2
    || $east_free - ($east_banks / 2) * $east_channel < $east_channel / 2} {
  error "macros: no room for $reorder_pair_channel um channels in the upper tier"
}

set x $core_x0
for {set bank 0} {$bank < $west_banks} {incr bank} {
  if {$bank % 2 == 0} {
    put_macro [dict get $reorder $bank] $x $upper_y MY
    set x [expr {$x + $reorder_width + $west_channel}]
  } else {
    put_macro [dict get $reorder $bank] $x $upper_y R0
    set x [expr {$x + $reorder_width}]
  }
}
set x [snap_down [expr {$core_x1 - $reorder_width}] $macro_grid_x]
for {set bank [expr {$lanes - 1}]} {$bank >= $west_banks} {incr bank -1} {
  if {($lanes - 1 - $bank) % 2 == 0} {
    put_macro [dict get $reorder $bank] $x $upper_y R0
    set x [expr {$x - $east_channel - $reorder_width}]
  } else {
    put_macro [dict get $reorder $bank] $x $upper_y MY
    set x [expr {$x - $reorder_width}]
  }
}
set west_lone_box [[dict get $reorder [expr {$west_banks - 1}]] getBBox]
set east_lone_box [[dict get $reorder $west_banks] getBBox]
set west_lone [expr {$keepout_x0 - [micron [$west_lone_box xMax]]}]
set east_lone [expr {[micron [$east_lone_box xMin]] - $keepout_x1}]
puts [format "macros: upper tier at %.3f um, pair channels %.3f um, lone channels %.3f um west and %.3f um east" \
  $upper_y $west_channel $west_lone $east_lone]

# Registers on a port's net, also behind up to two buffers or inverters
proc flops_on_net {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend flops $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          lappend flops {*}[flops_on_net [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

proc port_flops {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [flops_on_net $net 2]
}

# BANK REGISTERS
# The registers that load a bank's write pins or take its read data are held in a strip along its pins,
# sized for them alone, since other cells may not enter it. Without this the placer drew them towards the
# other end of their buses, and the pin wires then filled M6, the only horizontal layer over the macros.
proc group_instances {group pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
  }
  return $area
}

# A strip as tall as the macros for the cells that match the patterns, centred on the given x but
# kept between x0 and x1
proc bank_strip {name patterns centre x0 x1 y0} {
  global macro_height bank_strip_density macro_grid_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach pattern $patterns {
    set area [expr {$area + [group_instances $group $pattern]}]
  }
  set width [expr {ceil($area / $bank_strip_density / $macro_height / $macro_grid_x) * $macro_grid_x}]
  set left [expr {max($x0, min($x1 - $width, $centre - $width / 2))}]
  set right [expr {min($x1, $left + $width)}]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($y0 + $macro_height) * $dbu)}]
  puts [format "macros: %s holds %.1f um2 of cells in %.3f to %.3f um" $name $area $left $right]
}

proc bank_pattern {unit bank} {
  return "^${unit}\\.g_(bank|lane)\\\\?\\\[${bank}\\\\?\\\]\\."
}

# Retry bank: the middle of its channel, which both macros face
for {set bank 0} {$bank < $lanes} {incr bank} {
  set x0 [expr {[micron [[[dict get $retry $bank low] getBBox] xMax]] + $macro_halo}]
  set x1 [expr {[micron [[[dict get $retry $bank high] getBBox] xMin]] - $macro_halo}]
  bank_strip retry_bank_$bank [list [bank_pattern u_retry_buffer $bank]] [expr {($x0 + $x1) / 2}] $x0 $x1 $lower_y
}

# Reorder banks: the middle of a pair's channel, or along the pins of the lone bank of a side
set pin_edge {}
dict for {bank inst} $reorder {
  set box [$inst getBBox]
  dict set pin_edge $bank [expr {[$inst getOrient] eq "R0" ? [micron [$box xMin]] : [micron [$box xMax]]}]
}
for {set bank 0} {$bank + 1 < $west_banks} {incr bank 2} {
  lappend pairs [list $bank [expr {$bank + 1}]]
}
for {set bank [expr {$lanes - 1}]} {$bank - 1 > $west_banks} {incr bank -2} {
  lappend pairs [list [expr {$bank - 1}] $bank]
}
foreach banks $pairs {
  set x0 [expr {[dict get $pin_edge [lindex $banks 0]] + $macro_halo}]
  set x1 [expr {[dict get $pin_edge [lindex $banks 1]] - $macro_halo}]
  bank_strip reorder_bank_[join $banks _] [lmap bank $banks { bank_pattern u_reorder_buffer $bank }] \
    [expr {($x0 + $x1) / 2}] $x0 $x1 $upper_y
}
set west_lone [expr {$west_banks - 1}]
set x0 [expr {[dict get $pin_edge $west_lone] + $macro_halo}]
bank_strip reorder_bank_$west_lone [list [bank_pattern u_reorder_buffer $west_lone]] \
  0 $x0 [expr {$keepout_x0 - $macro_halo}] $upper_y
set x1 [expr {[dict get $pin_edge $west_banks] - $macro_halo}]
bank_strip reorder_bank_$west_banks [list [bank_pattern u_reorder_buffer $west_banks]] \
  $core_x1 [expr {$keepout_x1 + $macro_halo}] $x1 $upper_y

# DRAIN OUTPUT
# The bank select and link-out registers stand under the link-out pins, which take the east half of the
# keep-out's column. Left free, they followed the five east banks out of the column.
set pin_margin [expr {(1.0 - $pin_edge_spread) / 2}]
set half [expr {($keepout_x1 - $keepout_x0) / 2}]
set x0 [expr {$keepout_x0 + $half + $pin_margin * $half}]
set x1 [expr {$keepout_x1 - $pin_margin * $half}]
set region [odb::dbRegion_create $block drain_output]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region drain_output]
set area [group_instances $group {^u_reorder_buffer\.(select_|link_out_|u_select_gate|u_port_gate)}]
set depth [expr {ceil($area / $bank_strip_density / ($x1 - $x0) / $macro_grid_y) * $macro_grid_y}]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($core_y1 - $depth) * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
puts [format "macros: drain output holds %.1f um2 of cells in %.3f to %.3f um, %.2f um deep" $area $x0 $x1 $depth]

# SOUTH BAND
# The registers that load the receive pins or drive the transmit pins of a lane are held in the band under
# the lower tier, in that lane's eighth. Other cells may join them there.

set band_top [expr {$lower_y - $macro_halo}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set region [odb::dbRegion_create $block south_band_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($core_x0 + $lane * $lane_pitch) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($core_x0 + ($lane + 1) * $lane_pitch) * $dbu)}] [expr {round($band_top * $dbu)}]
  set group [odb::dbGroup_create $region south_band_$lane]
  set members 0
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    foreach inst [concat [port_flops "rx_data\[$bit\]"] [port_flops "tx_data\[$bit\]"]] {
      $group addInst $inst
      incr members
    }
  }
  puts [format "macros: south band of lane %d holds %d port registers" $lane $members]
}

# ROWS AND TAPS
tapcell \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $pnr_dir/macros.odb
