# Sourced by cts.tcl with the placed design loaded and the SRAM clock pins taken off the clock nets.

set trunk_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set trunk_stage_max 100.0       ;# um of wire a trunk buffer drives at most, near the root
# A far branch is a line of its own, with one load on each stage. At SS on the layer's own width of M6, a line of
# BUFx12f takes 0.37 ps/um at 100 um a stage and 0.36 at 130 um, against 0.39 for BUFx16f and 0.44 for BUFx24 at
# 100 um (flow/trials/repeater_chain.py, the slower edge). Stages of at most 115 um keep the slew at a line's end
# near 50 ps.
set line_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set line_stage_max 115.0        ;# um of wire a line buffer drives at most
set tap_registers_max 2000      ;# registers of one tap, above which a region is cut in two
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
proc trunk_route {x0 y0 x1 y1 {arrive across}} {
  global keepout trunk_clearance
  lassign $keepout kx0 ky0 kx1 ky1
  # Of routes of equal length the first is taken, so routes along the keep-out's edges come first: branches
  # that run the same way then share their legs, and their buffers. A line into an upper channel comes in on
  # the tap's own row instead: its last leg up the channel took the tracks of the tap's mid net, which then
  # went round over the macros (upper channel 1 of run 018, 128 um of wire for a 72 um spine).
  set candidates {}
  if {$arrive eq "row"} {
    lappend candidates [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y1]
  }
  foreach y [list [expr {$ky0 - $trunk_clearance}] [expr {$ky1 + $trunk_clearance}]] {
    lappend candidates [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
  }
  foreach x [list [expr {$kx0 - $trunk_clearance}] [expr {$kx1 + $trunk_clearance}]] {
    lappend candidates [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
  }
  foreach y [list $y0 $y1] {
    lappend candidates [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
  }
  foreach x [list $x0 $x1] {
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

# CELLS FIXED ON SITES
# A trunk cell placed where the rows are full was legalized up to 42 um away from its point (the taps of the
# upper-tier channels in the tree of run 015). Each trunk cell is therefore put on the free site nearest its
# point and fixed there before the next legalization, which then moves the ordinary cells out of its way. Sites
# taken by fixed cells are kept per row.
set site_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  lappend site_rows [list $row_y $row_x [expr {$row_x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] \
    [$row getOrient] [$site getHeight]]
}
set site_rows [lsort -integer -index 0 $site_rows]
set site_taken [dict create]
proc take_sites {row_y x0 x1} {
  global site_taken
  dict lappend site_taken $row_y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_sites [$box yMin] [$box xMin] [$box xMax]
  }
}
proc sites_free {row_y x0 x1} {
  global site_taken
  if {![dict exists $site_taken $row_y]} {
    return 1
  }
  foreach span [dict get $site_taken $row_y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}
proc fix_on_site {inst x y} {
  global site_rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set best ""
  set best_cost 1e18
  foreach row [lsort -real -index 0 [lmap row $site_rows { list [expr {abs([lindex $row 0] - $py)}] {*}$row }]] {
    lassign $row dy row_y row_x0 row_x1 site_width orient height
    if {$dy >= $best_cost} {
      break
    }
    set start [expr {$row_x0 + round(double($px - $width / 2 - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 800} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      set x0 [expr {$start + $shift}]
      set cost [expr {$dy + abs($x0 + $width / 2 - $px)}]
      if {$cost >= $best_cost} {
        if {$step > 1} {
          break
        }
        continue
      }
      if {$x0 < $row_x0 || $x0 + $width > $row_x1} {
        continue
      }
      if {![legal_point [micron $x0] [micron [expr {$row_y + $height / 2}]]] || \
          ![legal_point [micron [expr {$x0 + $width}]] [micron [expr {$row_y + $height / 2}]]]} {
        continue
      }
      if {[sites_free $row_y $x0 [expr {$x0 + $width}]]} {
        set best [list $x0 $row_y $orient]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} {
    error "clock trunk: no free site near $x $y for [$inst getName]"
  }
  lassign $best x0 row_y orient
  $inst setOrient $orient
  $inst setLocation $x0 $row_y
  $inst setPlacementStatus FIRM
  take_sites $row_y $x0 [expr {$x0 + $width}]
}

# Frees the sites of a fixed cell that is about to be removed or resized
proc release_sites {inst} {
  global site_taken
  set box [$inst getBBox]
  set row_y [$box yMin]
  if {[dict exists $site_taken $row_y]} {
    dict set site_taken $row_y [lsearch -all -inline -not -exact [dict get $site_taken $row_y] [list [$box xMin] [$box xMax]]]
  }
}

# Gives a fixed cell another master and fixes it again on free sites at the same point
proc swap_fixed {inst master} {
  set box [$inst getBBox]
  release_sites $inst
  $inst swapMaster $master
  fix_on_site $inst [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [$box yMin]]
}

proc add_fixed_buffer {name master x y input_net} {
  set net [add_clock_buffer $name $master $x $y $input_net]
  fix_on_site [[ord::get_db_block] findInst $name] $x $y
  return $net
}

# ROOT NET AND CLOCK MUX
set core_port [$block findBTerm core_clk]
set core_port_net [$core_port getNet]
set clock_mux [[lindex [$core_port_net getITerms] 0] getInst]
set core_root_net [[$clock_mux getFirstOutput] getNet]
puts "clock trunk: clock mux [$clock_mux getName] ([[$clock_mux getMaster] getName]) drives [$core_root_net getName]"

# The synthesized mux is an OA222 that holds the consensus term of both clocks, and took 40 ps at SS in its SLVT
# flavour. An AO22 with the select and its inverse selects the same clock in 32 ps: the select is held constant in
# each mode, so the consensus term, which only keeps the output steady while the select changes, is not needed.
# The nets are found by their roles: the port net and the scan clock's net on two inputs each, test_mode on one
# and its inverse on the last.
set mux_nets [dict create]
foreach iterm [$clock_mux getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend mux_nets [[$iterm getNet] getName] [[$iterm getMTerm] getName]
  }
}
set select_net [[$block findBTerm test_mode] getNet]
set scan_net ""
set inverse_net ""
dict for {name pins} $mux_nets {
  if {$name eq [$core_port_net getName] || $name eq [$select_net getName]} {
    continue
  }
  if {[llength $pins] == 2} {
    set scan_net [$block findNet $name]
  } else {
    set inverse_net [$block findNet $name]
  }
}
if {[[$clock_mux getMaster] getName] ne "OA222x2_ASAP7_75t_R" || [dict size $mux_nets] != 4 || $scan_net eq "" || \
    $inverse_net eq "" || [llength [dict get $mux_nets [$core_port_net getName]]] != 2 || \
    [llength [dict get $mux_nets [$select_net getName]]] != 1} {
  error "clock trunk: the clock mux [$clock_mux getName] is not the OA222 of two clocks, test_mode and its inverse"
}
set new_mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL] clock_mux_core_clk]
foreach {pin net} [list A1 $core_port_net A2 $inverse_net B1 $scan_net B2 $select_net Y $core_root_net] {
  [$new_mux findITerm $pin] connect $net
}
$new_mux setLocation {*}[$clock_mux getLocation]
$new_mux setPlacementStatus PLACED
odb::dbInst_destroy $clock_mux
set clock_mux $new_mux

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

# CLUSTERS
# Points {x y item} cut in halves at the median of their longer side until a part holds at most count points
# and spans at most span um in x plus y
proc cluster_points {points count span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_points [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [cluster_points [lrange $sorted $half end] $count $span]
}

proc cluster_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc iterm_point {iterm} {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  list [micron $x] [micron $y] $iterm
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [nearest_legal $x $y] x y
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Whether a cell lies inside the placement region of its group, or has none
proc in_own_region {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return 1
  }
  set box [$inst getBBox]
  foreach boundary [[$group getRegion] getBoundaries] {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && \
        [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

# CLOCK GATES AT THEIR REGISTERS
# The gates, like the leaf and mid buffers below, are fixed on the free sites nearest their points: legalized in
# the full rows of a bank channel, a gate had moved 40 um from its registers.
# A gate drives its registers directly, at the same depth as a leaf buffer. Where its registers are too many or
# too far apart for one net (a lane's payload gate has 32 registers spread over 217 um), the gate is copied, and
# each copy stands at the centre of its share of the registers. The copies take the same enable and test enable.
# Every gate takes a strong cell, whose clock pin loads the tree no more than the weakest one.
set gate_sinks_max 16
set gate_span_max 30.0          ;# um, x plus y
set gate_copies 0
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach iterm [$core_root_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set points [lmap load [$gated_net getITerms] { if {[$load isInputSignal]} { iterm_point $load } else continue }]
  if {![llength $points]} {
    continue
  }
  $gate swapMaster $gate_master
  set clusters [cluster_points $points $gate_sinks_max $gate_span_max]
  # A gate held in a placement region keeps the group of registers nearest to where placement put it, inside
  # its region, and the copies, which belong to no region, take the others.
  if {[$gate getGroup] ne "NULL" && [llength $clusters] > 1} {
    lassign [lmap value [lrange [$gate getLocation] 0 1] { micron $value }] gate_x gate_y
    set nearest [lsort -real -index 0 [lmap cluster $clusters {
      lassign [cluster_centre $cluster] cx cy
      list [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}] $cluster
    }]]
    set clusters [lmap entry $nearest { lindex $entry 1 }]
  }
  # A gate held in a placement region is fixed only where its sites fall inside the region; otherwise it is left
  # to the legalizer, which keeps it inside.
  fix_on_site $gate {*}[nearest_legal {*}[cluster_centre [lindex $clusters 0]]]
  if {![in_own_region $gate]} {
    release_sites $gate
    $gate setPlacementStatus PLACED
    place_at $gate {*}[cluster_centre [lindex $clusters 0]]
  }
  set copy_index 0
  foreach cluster [lrange $clusters 1 end] {
    incr copy_index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy_index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$gated_net getName]_copy$copy_index]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach point $cluster {
      set load [lindex $point 2]
      $load disconnect
      $load connect $copy_net
    }
    fix_on_site $copy {*}[nearest_legal {*}[cluster_centre $cluster]]
    incr gate_copies
  }
}
detailed_placement
puts "clock trunk: $gate_copies copies of clock gates, each gate at the centre of its registers"

set region_sinks {}
foreach iterm [$core_root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  dict lappend region_sinks [sink_region [micron $x] [micron $y]] $iterm
}

# A band with more registers than one tap should drive is cut in two at the median of its sinks from west to
# east, and again while a part is still too large. A gate counts with its registers.
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [llength [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]]
  }
  return 1
}
set split 1
while {$split} {
  set split 0
  foreach region [dict keys $region_sinks] {
    set iterms [dict get $region_sinks $region]
    set weight 0
    foreach iterm $iterms {
      incr weight [sink_weight $iterm]
    }
    if {$weight <= $tap_registers_max} {
      continue
    }
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] $iterm }]]
    set half [expr {[llength $sorted] / 2}]
    dict set region_sinks ${region}a [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
    dict set region_sinks ${region}b [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
    dict unset region_sinks $region
    set split 1
  }
}

# TAPS
# Each tap stands at the middle of its region's sinks' bounding box, on the channel's middle line in a channel, so
# that its way to the farthest sink is shortest. At the mean of the sinks, the tap of retry bank 7 stood 61 um
# from its farthest registers, next to which its line had passed.
set taps {}
foreach region [lsort [dict keys $region_sinks]] {
  set xs {}
  set ys {}
  set iterms [dict get $region_sinks $region]
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs [micron $x]
    lappend ys [micron $y]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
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
# A buffer at the port drives the mux beside it, and a line carries the mux output to the root in equal stages.
set trunk_nets {}
set trunk_cells {}
set mux_input_iterms [lmap iterm [$core_port_net getITerms] { if {[$iterm getInst] eq $clock_mux} { set iterm } else continue }]
# The port buffer drives only the mux beside it, and a BUFx6f does that 5 ps sooner than a BUFx16f at SS.
set port_buffer_net [add_fixed_buffer clock_port_buffer_core_clk [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] \
  $port_x $port_y $core_port_net]
lappend trunk_nets [$port_buffer_net getName]
lappend trunk_cells clock_port_buffer_core_clk
foreach iterm $mux_input_iterms {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
set dbu [$block getDbUnitsPerMicron]
lassign [nearest_legal [expr {$port_x + 3}] $port_y] mux_x mux_y
fix_on_site $clock_mux $mux_x $mux_y


set root_iterms [lmap iterm [$core_root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
foreach iterm $root_iterms {
  $iterm disconnect
}
lassign [trunk_route $mux_x $mux_y $root_x $root_y] feed_route feed_length
# The feed serves the near root alone, in stages of at most trunk_stage_max um.
set feed_stages [expr {max(1, int(ceil($feed_length / $trunk_stage_max)))}]
set net $core_root_net
lappend trunk_nets [$core_root_net getName]
for {set stage 0} {$stage < $feed_stages} {incr stage} {
  lassign [route_stop $feed_route [expr {$stage * $feed_length / $feed_stages}]] x y
  set net [add_fixed_buffer clock_feed_$stage [expr {$stage ? $line_master : $trunk_buffer_master}] $x $y $net]
  lappend trunk_nets [$net getName]
  lappend trunk_cells clock_feed_$stage
}
puts [format "clock trunk: mux at (%.1f, %.1f), mux to near root %.1f um in %d stages" $mux_x $mux_y $feed_length $feed_stages]

# BRANCHES
# Taps whose branch from the root point is at most near_limit um long hang on the near root, which stands at the
# root point at the end of the feed, and their branches share their buffers where their routes run together: a
# buffer stands every trunk_stage_max um from the near root, the last at most tap_reach um before the tap, and a
# buffer reuses the one that its parent already drives within trunk_merge um. A far tap gets a line of its own
# from the pin: a split buffer beside the root, which stands beside the mux, and line buffers at equal steps of
# at most line_stage_max um, so that every stage of the line drives one load. Shared buffers with several long
# stages on their output took 52 to 62 ps a stage of 73 to 99 um in the tree of run 015, on placement estimates.
set trunk_merge 8.0             ;# um between two stage points that share one buffer
set first_stop 100.0            ;# um from the root to the first buffer of a near branch
set stop_least 25.0             ;# um between the last two buffers at least
set tap_reach 50.0              ;# um of wire at most between a near branch's last buffer and its tap
# The far lines start at the pin: a root beside the mux drives their split buffers, so that the way to a far tap
# spends no stage on the feed and the root sees the mux's sharp edge. The feed then serves only the near root.
lassign [nearest_legal [expr {$mux_x + 3}] $mux_y] pin_root_x pin_root_y
set root_net [add_fixed_buffer clock_root $trunk_root_master $pin_root_x $pin_root_y $core_root_net]
lappend trunk_nets [$root_net getName]
lappend trunk_cells clock_root
set near_limit 150.0            ;# um of branch up to which a tap hangs on the near root
set near_net [add_fixed_buffer clock_root_near $trunk_root_master $root_x $root_y $net]
lappend trunk_nets [$near_net getName]
lappend trunk_cells clock_root_near
set tap_nets {}
set branch_nets {}
set branch_cells {}
set node_point [dict create clock_root [list $pin_root_x $pin_root_y] clock_root_near [list $root_x $root_y]]
set node_net [dict create clock_root [$root_net getName] clock_root_near [$near_net getName]]
set node_children [dict create clock_root {} clock_root_near {}]
set node_count 0
dict for {region tap} $taps {
  lassign [trunk_route $root_x $root_y {*}$tap] route length
  set names {}
  if {$length > $near_limit} {
    set arrive [expr {[dict exists $upper_spans $region] ? "row" : "across"}]
    lassign [trunk_route $pin_root_x $pin_root_y {*}$tap $arrive] route length
    set parent clock_split_$region
    set net [add_fixed_buffer $parent $line_master $pin_root_x $pin_root_y $root_net]
    dict lappend node_children clock_root $parent
    dict set node_children $parent {}
    dict set node_net $parent [$net getName]
    lappend trunk_nets [$net getName]
    lappend trunk_cells $parent
    lappend names $parent
    set stages [expr {max(1, int(ceil($length / $line_stage_max)))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
      lassign [route_stop $route [expr {$stage * $length / $stages}]] x y
      set name clock_line_${region}_$stage
      set net [add_fixed_buffer $name $line_master $x $y $net]
      dict lappend node_children $parent $name
      dict set node_children $name {}
      dict set node_net $name [$net getName]
      lappend trunk_nets [$net getName]
      lappend trunk_cells $name
      lappend names $name
      set parent $name
    }
  } else {
    set stops {}
    for {set along $first_stop} {$along < $length - $tap_reach} {set along [expr {$along + $trunk_stage_max}]} {
      lappend stops $along
    }
    set last [expr {[llength $stops] ? [lindex $stops end] : 0.0}]
    if {$length - $tap_reach - $last > $stop_least} {
      lappend stops [expr {$length - $tap_reach}]
    }
    set parent clock_root_near
    foreach along $stops {
      lassign [route_stop $route $along] x y
      set found ""
      foreach child [dict get $node_children $parent] {
        if {[string match clock_tap_* $child]} {
          continue
        }
        lassign [dict get $node_point $child] cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $trunk_merge} {
          set found $child
          break
        }
      }
      if {$found eq ""} {
        set found clock_trunk_$node_count
        incr node_count
        set net [add_fixed_buffer $found $trunk_buffer_master $x $y [$block findNet [dict get $node_net $parent]]]
        dict set node_point $found [list $x $y]
        dict set node_net $found [$net getName]
        dict set node_children $found {}
        dict lappend node_children $parent $found
        lappend trunk_nets [$net getName]
        lappend trunk_cells $found
      }
      lappend names $found
      set parent $found
    }
  }
  set net [$block findNet [dict get $node_net $parent]]
  dict set branch_nets $region [$net getName]
  dict set branch_cells $region $names
  set tap_net [add_fixed_buffer clock_tap_$region $trunk_root_master {*}$tap $net]
  dict lappend node_children $parent clock_tap_$region
  lappend trunk_cells clock_tap_$region
  foreach iterm [dict get $region_sinks $region] {
    $iterm connect $tap_net
  }
  dict set tap_nets $region [$tap_net getName]
  puts [format "clock trunk: tap %-7s at (%.1f, %.1f), %5d sinks, branch %.1f um, %d buffers on its way" $region \
    {*}$tap [llength [dict get $region_sinks $region]] $length [llength $names]]
}
set strong 0
dict for {node children} $node_children {
  if {[string match clock_trunk_* $node] && [llength $children] > 1} {
    swap_fixed [$block findInst $node] $trunk_root_master
    incr strong
  }
}
puts [format "clock trunk: %d shared trunk buffers, %d of them driving more than one stage; root drives %d, near root %d" \
  $node_count $strong [llength [dict get $node_children clock_root]] [llength [dict get $node_children clock_root_near]]]
if {![llength [dict get $node_children clock_root_near]]} {
  set near_name [$near_net getName]
  odb::dbInst_destroy [$block findInst clock_root_near]
  odb::dbNet_destroy $near_net
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $near_name]
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells clock_root_near]
}

# LEAF LEVELS
# Below each tap the registers that no gate drives are grouped into leaf nets, each with a buffer at its centre.
# Mid buffers drive the leaf buffers and the gates, so that every register is three stages behind its tap,
# whether gated or not. The tree builder's own trees took five levels below a tap of 338 registers.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set mid_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set leaf_sinks_max 28
set leaf_span_max 40.0          ;# um, x plus y
set mid_loads_max 12
set mid_span_max 80.0           ;# um, x plus y
set core_gates {}
set leaf_cells {}
dict for {region tap_net_name} $tap_nets {
  set tap_net [$block findNet $tap_net_name]
  lappend trunk_nets $tap_net_name
  set registers {}
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [iterm_point $iterm]
      lappend core_gates [[$iterm getInst] getName]
    } else {
      lappend registers [iterm_point $iterm]
    }
  }
  set leaf_count 0
  if {[llength $registers]} {
    foreach cluster [cluster_points $registers $leaf_sinks_max $leaf_span_max] {
      set name clock_leaf_${region}_$leaf_count
      set leaf_net [add_fixed_buffer $name $leaf_master {*}[nearest_legal {*}[cluster_centre $cluster]] $tap_net]
      foreach point $cluster {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $leaf_net
      }
      lappend loads [iterm_point [[$block findInst $name] findITerm A]]
      lappend leaf_cells $name
      incr leaf_count
    }
  }
  set mid_count 0
  foreach cluster [cluster_points $loads $mid_loads_max $mid_span_max] {
    set name clock_mid_${region}_$mid_count
    set mid_net [add_fixed_buffer $name $mid_master {*}[nearest_legal {*}[cluster_centre $cluster]] $tap_net]
    foreach point $cluster {
      [lindex $point 2] disconnect
      [lindex $point 2] connect $mid_net
    }
    lappend leaf_cells $name
    lappend trunk_nets [$mid_net getName]
    incr mid_count
  }
  puts [format "clock trunk: tap %-7s %d leaf buffers, %d gates and %d mid buffers" $region $leaf_count \
    [expr {[llength $loads] - $leaf_count}] $mid_count]
}

# LAYERS AND RULE
# The trunk wires cross the macros on M6 and M7. They take a rule of double width and spacing, which the later
# stages find them by, only once the tree stage has measured and balanced the tree: the placement estimate
# prices a net by its rule's width, while the router draws these wires at the layer's own width (every M6 and
# M7 segment of the routed trunk of run 014 is a taper), and the balance must be set on the delays that the
# routed wires will have.
trunk_layers $trunk_nets M6 M7
proc assign_trunk_rule {} {
  global trunk_nets
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
}

detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
