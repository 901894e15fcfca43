# Sourced by cts.tcl with the placed design loaded and the SRAM clock pins taken off the clock nets.

set trunk_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set trunk_stage_max 140.0       ;# um of wire a trunk buffer drives at most
set tap_sinks_max 3000          ;# sinks of one tap, above which a band is cut in two
set trunk_clearance 2.5         ;# um from the keep-out's edge to a trunk wire that runs along it

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_microns {box} {
  list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]
}

# GEOMETRY
set core_box [box_microns [$block getCoreArea]]
set keepout [box_microns [[lindex [$block getBlockages] 0] getBBox]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set retry_macros {}
set reorder_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp $retry_bank_pattern [$inst getName] -> bank half]} {
    dict set retry_macros $bank $half $inst
  } elseif {[regexp $reorder_bank_pattern [$inst getName] -> bank]} {
    dict set reorder_macros $bank $inst
  }
}
set macro_insts [dict values $reorder_macros]
dict for {bank halves} $retry_macros {
  lappend macro_insts {*}[dict values $halves]
}
set macro_boxes [lmap inst $macro_insts { box_microns [$inst getBBox] }]
set lower_top [lindex [box_microns [[dict get $retry_macros 0 low] getBBox]] 3]
set upper_bottom [lindex [box_microns [[dict get $reorder_macros 0] getBBox]] 1]
set lower_limit [expr {($lower_top + $keepout_y0) / 2}]

# Whether a cell may stand at a point: in the core, clear of the keep-out and of the macros with their halo
proc legal_point {x y} {
  global core_box keepout macro_boxes macro_halo
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x < $cx0 + 1 || $x > $cx1 - 1 || $y < $cy0 + 1 || $y > $cy1 - 1} {
    return 0
  }
  foreach box [concat [list $keepout] $macro_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 - $macro_halo && $x < $bx1 + $macro_halo && $y > $by0 - $macro_halo && $y < $by1 + $macro_halo} {
      return 0
    }
  }
  return 1
}

# Legal point nearest to a given one, searched on rings of 0.5 um
proc nearest_legal {x y} {
  for {set ring 0} {$ring < 200} {incr ring} {
    set step [expr {0.5 * $ring}]
    foreach {dx dy} [list 0 0 $step 0 -$step 0 0 $step 0 -$step $step $step -$step $step $step -$step -$step -$step] {
      if {[legal_point [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  error "clock trunk: no legal point near $x $y"
}

# A trunk wire may cross the macros on the upper layers but never the keep-out.
proc crosses_keepout {x0 y0 x1 y1} {
  global keepout
  lassign $keepout kx0 ky0 kx1 ky1
  expr {max($x0, $x1) > $kx0 && min($x0, $x1) < $kx1 && max($y0, $y1) > $ky0 && min($y0, $y1) < $ky1}
}

proc route_length {route} {
  set length 0.0
  foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
    if {$ax ne ""} {
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
  }
  return $length
}

proc route_clear {route} {
  foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
    if {$ax ne "" && [crosses_keepout $ax $ay $bx $by]} {
      return 0
    }
  }
  return 1
}

# Shortest route of three straight legs from one point to another that stays out of the keep-out
proc trunk_route {x0 y0 x1 y1} {
  global keepout trunk_clearance
  lassign $keepout kx0 ky0 kx1 ky1
  set candidates {}
  foreach y [list $y0 $y1 [expr {$ky0 - $trunk_clearance}] [expr {$ky1 + $trunk_clearance}]] {
    lappend candidates [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
  }
  foreach x [list $x0 $x1 [expr {$kx0 - $trunk_clearance}] [expr {$kx1 + $trunk_clearance}]] {
    lappend candidates [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
  }
  set best ""
  set best_length 1e18
  foreach route $candidates {
    set length [route_length $route]
    if {$length < $best_length && [route_clear $route]} {
      set best $route
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "clock trunk: no route from $x0 $y0 to $x1 $y1"
  }
  list $best $best_length
}

# Point at a given distance along a route
proc route_point {route distance} {
  for {set index 0} {$index + 3 < [llength $route]} {incr index 2} {
    lassign [lrange $route $index [expr {$index + 3}]] ax ay bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $leg || $index + 5 >= [llength $route]} {
      set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
      return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  lrange $route end-1 end
}

# Legal point on a route nearest to a given distance along it, so that a repeater never stands on a macro
proc route_stop {route distance} {
  set length [route_length $route]
  for {set offset 0.0} {$offset < $length} {set offset [expr {$offset + 0.5}]} {
    foreach along [list [expr {$distance - $offset}] [expr {$distance + $offset}]] {
      if {$along < 0 || $along > $length} {
        continue
      }
      lassign [route_point $route $along] x y
      if {[legal_point $x $y]} {
        return [list $x $y]
      }
    }
  }
  nearest_legal {*}[route_point $route $distance]
}

proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# ROOT NET AND CLOCK MUX
set core_port [$block findBTerm core_clk]
set core_port_net [$core_port getNet]
set clock_mux [[lindex [$core_port_net getITerms] 0] getInst]
set core_root_net [[$clock_mux getFirstOutput] getNet]
puts "clock trunk: clock mux [$clock_mux getName] ([[$clock_mux getMaster] getName]) drives [$core_root_net getName]"

# REGIONS
# A sink belongs to the bank channel below it in the lower tier, to the channel between the macros around it in
# the upper tier, and otherwise to the band on its side of the keep-out.
set bank_spans {}
dict for {bank halves} $retry_macros {
  lassign [box_microns [[dict get $halves low] getBBox]] low_x0 - low_x1
  lassign [box_microns [[dict get $halves high] getBBox]] high_x0 - high_x1
  dict set bank_spans bank$bank [list [expr {min($low_x0, $high_x0)}] [expr {max($low_x1, $high_x1)}] \
    [expr {(min($low_x1, $high_x1) + max($low_x0, $high_x0)) / 2}]]
}
set upper_spans {}
set previous_x1 [lindex $core_box 0]
foreach box [lsort -real -index 0 [lmap inst [dict values $reorder_macros] { box_microns [$inst getBBox] }]] {
  lassign $box x0 - x1
  if {$x0 - $previous_x1 > 1.0} {
    set name [expr {$previous_x1 < $keepout_x1 && $x0 > $keepout_x0 ? "column" : "upper[llength [lsearch -all [dict keys $upper_spans] upper*]]"}]
    dict set upper_spans $name [list $previous_x1 $x0 [expr {($previous_x1 + $x0) / 2}]]
  }
  set previous_x1 $x1
}

proc sink_region {x y} {
  global lower_limit upper_bottom bank_spans upper_spans keepout_x0 keepout_x1
  if {$y < $lower_limit} {
    set spans $bank_spans
  } elseif {$y >= $upper_bottom} {
    set spans $upper_spans
  } elseif {$x < ($keepout_x0 + $keepout_x1) / 2} {
    return west
  } else {
    return east
  }
  set best ""
  set best_distance 1e18
  dict for {name span} $spans {
    lassign $span x0 x1
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# CLOCK GATES AT THEIR REGISTERS
# Placement leaves some gates far from the registers behind them (a lane's payload gate at the west edge with
# registers spread over 217 um to the east), and the tree behind such a gate took five levels. Each gate of
# the core clock moves to the centre of its registers' bounding box, so that its tree reaches every register
# in the shortest way. A gate whose centre lies in another region stays, since its wide tree would then be the
# latest of the region that it joins (upper-tier channel 2 ended 30 ps later in a trial).
set gate_reach_max 100.0       ;# um from a gate to its farthest register, above which the gate moves
set moved_gates 0
foreach iterm [$core_root_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [lrange [$load getAvgXY] 1 2] x y
      lappend xs [micron $x]
      lappend ys [micron $y]
    }
  }
  if {![llength $xs]} {
    continue
  }
  lassign [nearest_legal [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] x y
  lassign [lrange [$iterm getAvgXY] 1 2] gate_x gate_y
  set gate_x [micron $gate_x]
  set gate_y [micron $gate_y]
  set reach 0.0
  foreach register_x $xs register_y $ys {
    set reach [expr {max($reach, abs($register_x - $gate_x) + abs($register_y - $gate_y))}]
  }
  if {$reach < $gate_reach_max || [sink_region $x $y] ne [sink_region $gate_x $gate_y]} {
    continue
  }
  $gate setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  incr moved_gates
}
detailed_placement
puts "clock trunk: $moved_gates clock gates moved to the centre of their registers"

set region_sinks {}
foreach iterm [$core_root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  dict lappend region_sinks [sink_region [micron $x] [micron $y]] $iterm
}

# A band with more sinks than one tap should drive is cut in two at the median of its sinks from west to east.
foreach region [dict keys $region_sinks] {
  set iterms [dict get $region_sinks $region]
  if {[llength $iterms] <= $tap_sinks_max || [dict exists $bank_spans $region] || [dict exists $upper_spans $region]} {
    continue
  }
  set sorted [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [$iterm getAvgXY] 1] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  dict set region_sinks ${region}0 [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
  dict set region_sinks ${region}1 [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
  dict unset region_sinks $region
}

# TAPS
# Each tap stands at the centre of its region's sinks, on the channel's middle line in a channel.
set taps {}
foreach region [lsort [dict keys $region_sinks]] {
  set sum_x 0.0
  set sum_y 0.0
  set iterms [dict get $region_sinks $region]
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + [micron $x]}]
    set sum_y [expr {$sum_y + [micron $y]}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {[dict exists $bank_spans $region]} {
    set x [lindex [dict get $bank_spans $region] 2]
  } elseif {[dict exists $upper_spans $region] && $region ne "column"} {
    set x [lindex [dict get $upper_spans $region] 2]
  }
  dict set taps $region [nearest_legal $x $y]
}

# ROOT
# The clock mux stays next to the pin, and a fed trunk carries its output to the root, where the branches divide.
# The root is the legal point, on a 4 um grid, whose longest way from the pin to a tap is shortest, and of those
# the one with the shortest branches. A root at the middle of the taps would send the clock east and back again to
# the taps near the pin, whose trees are the deepest.
lassign [box_microns [$core_port getBBox]] port_x0 port_y0 port_x1 port_y1
lassign [nearest_legal [expr {($port_x0 + $port_x1) / 2}] [expr {($port_y0 + $port_y1) / 2}]] port_x port_y
lassign $core_box cx0 cy0 cx1 cy1
set root_cost {1e18 1e18}
for {set x [expr {$cx0 + 3}]} {$x < $cx1} {set x [expr {$x + 4}]} {
  for {set y [expr {$cy0 + 3}]} {$y < $cy1} {set y [expr {$y + 4}]} {
    if {![legal_point $x $y]} {
      continue
    }
    set feed [lindex [trunk_route $port_x $port_y $x $y] 1]
    set reach 0.0
    set branch_max 0.0
    dict for {region tap} $taps {
      set branch [lindex [trunk_route $x $y {*}$tap] 1]
      set reach [expr {max($reach, $feed + $branch)}]
      set branch_max [expr {max($branch_max, $branch)}]
      if {$reach > [lindex $root_cost 0]} {
        break
      }
    }
    if {$reach < [lindex $root_cost 0] || ($reach == [lindex $root_cost 0] && $branch_max < [lindex $root_cost 1])} {
      set root_cost [list $reach $branch_max]
      set root [list $x $y]
    }
  }
}
lassign $root root_x root_y
puts [format "clock trunk: root at (%.1f, %.1f), longest way from the pin %.1f um, longest branch %.1f um" \
  $root_x $root_y {*}$root_cost]

# PIN TO ROOT
# A buffer at the port drives the mux beside it, and repeaters at even steps carry the mux output to the root.
set trunk_nets {}
set trunk_cells {}
set mux_input_iterms [lmap iterm [$core_port_net getITerms] { if {[$iterm getInst] eq $clock_mux} { set iterm } else continue }]
set port_buffer_net [add_clock_buffer clock_port_buffer_core_clk $trunk_buffer_master $port_x $port_y $core_port_net]
lappend trunk_nets [$port_buffer_net getName]
lappend trunk_cells clock_port_buffer_core_clk
foreach iterm $mux_input_iterms {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
set dbu [$block getDbUnitsPerMicron]
lassign [nearest_legal [expr {$port_x + 3}] $port_y] mux_x mux_y
$clock_mux setLocation [expr {round($mux_x * $dbu)}] [expr {round($mux_y * $dbu)}]
$clock_mux setPlacementStatus PLACED

# The mux took 68 ps at SS in its RVT flavour, the slowest stage of the trunk, so it takes the SLVT one.
set fast_mux [[ord::get_db] findMaster [regsub {_(R|L)$} [[$clock_mux getMaster] getName] _SL]]
if {$fast_mux ne "NULL"} {
  $clock_mux swapMaster $fast_mux
}

set root_iterms [lmap iterm [$core_root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
foreach iterm $root_iterms {
  $iterm disconnect
}
lassign [trunk_route $mux_x $mux_y $root_x $root_y] feed_route feed_length
set feed_stages [expr {max(1, int(ceil($feed_length / $trunk_stage_max)))}]
set net $core_root_net
lappend trunk_nets [$core_root_net getName]
for {set stage 0} {$stage < $feed_stages} {incr stage} {
  lassign [route_stop $feed_route [expr {$stage * $feed_length / $feed_stages}]] x y
  set net [add_clock_buffer clock_feed_$stage $trunk_buffer_master $x $y $net]
  lappend trunk_nets [$net getName]
  lappend trunk_cells clock_feed_$stage
}
puts [format "clock trunk: mux at (%.1f, %.1f), mux to root %.1f um in %d stages" $mux_x $mux_y $feed_length $feed_stages]

# BRANCHES
# A strong root buffer drives the first buffer of every branch beside it. Each branch has as many buffers as
# its length needs, at even steps along its route, and ends in the tap's buffer. The branches therefore differ
# in delay, and the tap balance below evens them out together with the trees.
set root_net [add_clock_buffer clock_root $trunk_root_master $root_x $root_y $net]
lappend trunk_nets [$root_net getName]
lappend trunk_cells clock_root
set tap_nets {}
set branch_nets {}
dict for {region tap} $taps {
  lassign [trunk_route $root_x $root_y {*}$tap] route length
  set branch_stages [expr {max(1, int(ceil($length / $trunk_stage_max)))}]
  set net $root_net
  for {set stage 0} {$stage < $branch_stages} {incr stage} {
    lassign [route_stop $route [expr {$stage * $length / $branch_stages}]] x y
    set name clock_trunk_${region}_$stage
    set net [add_clock_buffer $name $trunk_buffer_master $x $y $net]
    lappend trunk_nets [$net getName]
    lappend trunk_cells $name
  }
  dict set branch_nets $region [$net getName]
  set tap_net [add_clock_buffer clock_tap_$region $trunk_buffer_master {*}$tap $net]
  lappend trunk_cells clock_tap_$region
  foreach iterm [dict get $region_sinks $region] {
    $iterm connect $tap_net
  }
  dict set tap_nets $region [$tap_net getName]
  puts [format "clock trunk: tap %-7s at (%.1f, %.1f), %5d sinks, branch %.1f um in %d stages" $region {*}$tap \
    [llength [dict get $region_sinks $region]] $length $branch_stages]
}

# LAYERS AND RULE
# The trunk wires cross the macros on M6 and M7 at double width and spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
trunk_layers $trunk_nets M6 M7

detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
