# Usage: openroad -exit scripts/check_floorplan.tcl (DEF from the environment variable CHECK_DEF, else the
# placement stage's DEF). Exits with 1 on the first report of any failed rule.
source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file [setting_from_env CHECK_DEF $pnr_dir/place.def]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# TARGETS
# The specification's floorplan and scan figures, which the flow's settings must match.
set spec_utilization 0.63
set spec_aspect_ratio 1.6
set spec_die_area 108850.0       ;# um2 at most, fixed at RTL freeze
set spec_keepout {0.2 0.333333 0.4 0.55}  ;# width and height shares, centre x and y shares
set spec_highest_signal_layer M7
set spec_chains [expr {17 + $lanes}]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {rule ok detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[micron [$box xMax]] > $x0 && [micron [$box xMin]] < $x1 && [micron [$box yMax]] > $y0 && [micron [$box yMin]] < $y1}
}

proc inside {box x0 y0 x1 y1} {
  expr {[micron [$box xMin]] >= $x0 - 1e-6 && [micron [$box xMax]] <= $x1 + 1e-6
        && [micron [$box yMin]] >= $y0 - 1e-6 && [micron [$box yMax]] <= $y1 + 1e-6}
}

# SETTINGS
set keepout_setting [list $keepout_width_share $keepout_height_share $keepout_centre_x_share $keepout_centre_y_share]
set mismatches {}
lassign $die_size setting_width setting_height
if {$setting_width * $setting_height > $spec_die_area + 1e-6} {
  lappend mismatches "die $die_size"
}
if {abs($die_area_limit - $spec_die_area) > 1e-6} {
  lappend mismatches "outline limit $die_area_limit"
}
if {abs($aspect_ratio - $spec_aspect_ratio) > 1e-6} {
  lappend mismatches "aspect ratio $aspect_ratio"
}
foreach setting $keepout_setting spec $spec_keepout {
  if {abs($setting - $spec) > 1e-5} {
    lappend mismatches "keep-out $keepout_setting"
    break
  }
}
set spec_level [[[ord::get_db_tech] findLayer $spec_highest_signal_layer] getRoutingLevel]
foreach layer [concat [split $signal_layers -] [split $clock_layers -] $highest_signal_layer] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $spec_level} {
    lappend mismatches "routing layer $layer"
  }
}
if {$core_chains + [llength $single_chain_clocks] != $spec_chains} {
  lappend mismatches "[expr {$core_chains + [llength $single_chain_clocks]}] chains"
}
result settings [expr {[llength $mismatches] == 0}] "differ from the specification: [list $mismatches]"

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set ratio [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
set outline_ok [expr {abs($ratio - $spec_aspect_ratio) < 0.01 * $spec_aspect_ratio && $die_area <= $spec_die_area
  && abs($die_width - $setting_width) < 1e-3 && abs($die_height - $setting_height) < 1e-3}]
result outline $outline_ok [format "die %.3f x %.3f um (%.0f um2, at most %.0f), width over height %.4f (target %.2f),\
  frozen at %.3f x %.3f um" $die_width $die_height $die_area $spec_die_area $ratio $spec_aspect_ratio \
  $setting_width $setting_height]

# KEEP-OUT
# The rectangle follows from the die and the specification's shares; the layout's own may only be larger.
lassign $spec_keepout width_share height_share centre_x_share centre_y_share
set keepout_x0 [expr {($centre_x_share - $width_share / 2) * $die_width}]
set keepout_x1 [expr {($centre_x_share + $width_share / 2) * $die_width}]
set keepout_y0 [expr {($centre_y_share - $height_share / 2) * $die_height}]
set keepout_y1 [expr {($centre_y_share + $height_share / 2) * $die_height}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [micron [$box xMin]] <= $keepout_x0 && [micron [$box xMax]] >= $keepout_x1
      && [micron [$box yMin]] <= $keepout_y0 && [micron [$box yMax]] >= $keepout_y1} {
    set blocked 1
  }
}
result keepout_placement_blockage $blocked [format "hard blockage over %.3f %.3f %.3f %.3f" {*}$keepout]

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[micron [$box xMin]] <= $keepout_x0 && [micron [$box xMax]] >= $keepout_x1
      && [micron [$box yMin]] <= $keepout_y0 && [micron [$box yMax]] >= $keepout_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch $obstructed [$layer getName]] < 0} {
    lappend open_layers [$layer getName]
  }
}
result keepout_routing_obstruction [expr {[llength $open_layers] == 0}] "layers not obstructed: [list $open_layers]"

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
result keepout_instances [expr {[llength $intruders] == 0}] "[llength $intruders] instances in it [lrange $intruders 0 4]"

set rows_in 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr rows_in
  }
}
result keepout_rows [expr {$rows_in == 0}] "$rows_in rows cross it"

set wires_in 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire {*}$keepout]} {
        incr wires_in
      }
    }
  }
}
result keepout_power_grid [expr {$wires_in == 0}] "$wires_in supply shapes in it"

# UTILIZATION
# Cells and macros over the core less the keep-out. Taps and end caps are left out; repair buffers count.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set free_area [expr {$core_area - ($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
set lowest [expr {$spec_utilization - 0.01}]
set highest_utilization [expr {$spec_utilization + $utilization_growth_allowed}]
result utilization [expr {$utilization >= $lowest && $utilization <= $highest_utilization}] \
  [format "%.4f = (%.1f + %.1f) / %.1f um2, allowed %.2f to %.2f" $utilization $cell_area $macro_area $free_area \
    $lowest $highest_utilization]

# MACROS
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set lane_pitch [expr {($core_x1 - $core_x0) / $lanes}]
set macros {}
set bad_orient {}
set misplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![inside $box $core_x0 $core_y0 $core_x1 $core_y1]} {
    lappend misplaced "$name not fixed inside the core"
  } elseif {[regexp $retry_bank_pattern $name -> bank]} {
    set lane_x0 [expr {$core_x0 + $bank * $lane_pitch - 0.1}]
    set lane_x1 [expr {$core_x0 + ($bank + 1) * $lane_pitch + 0.1}]
    if {![inside $box $lane_x0 $core_y0 $lane_x1 $keepout_y0]} {
      lappend misplaced "$name outside lane $bank's eighth below the keep-out"
    }
  } elseif {[regexp $reorder_bank_pattern $name -> bank]} {
    if {$core_y1 - [micron [$box yMax]] > $macro_grid_y || [overlaps $box $keepout_x0 0 $keepout_x1 $die_height]} {
      lappend misplaced "$name not against the north edge beside the keep-out"
    }
  } else {
    lappend misplaced "$name belongs to no bank"
  }
}
result macro_count [expr {[llength $macros] == 3 * $lanes}] "[llength $macros] macros"
result macro_orientation [expr {[llength $bad_orient] == 0}] "N or FN only; others: [list $bad_orient]"
result macro_arrangement [expr {[llength $misplaced] == 0}] "[list $misplaced]"
set overlapping {}
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlaps [$second getBBox] [micron [[$first getBBox] xMin]] [micron [[$first getBBox] yMin]] \
        [micron [[$first getBBox] xMax]] [micron [[$first getBBox] yMax]]]} {
      lappend overlapping [$first getName]
    }
  }
}
result macro_overlap [expr {[llength $overlapping] == 0}] "[llength $overlapping] macros overlap another"

# PINS
# South: lane i's PHY pins in lane i's eighth. North: the flit links. West: everything else.
set wrong_side {}
set wrong_layer {}
set highest $spec_level
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        lappend wrong_layer "$name [[$box getTechLayer] getName]"
      }
    }
  }
  set box [$pin getBBox]
  set x [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2}]
  set y [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2}]
  if {[regexp {^(rx_data|tx_data)\\?\[([0-9]+)\\?\]$} $name -> bus bit]} {
    set lane [expr {$bit / 32}]
  } elseif {[regexp {^(rx_clk|rx_rst_n)\\?\[([0-9]+)\\?\]$} $name -> bus lane]} {
  } else {
    set lane -1
  }
  if {$lane >= 0} {
    set lane_x0 [expr {$core_x0 + $lane * $lane_pitch}]
    set lane_x1 [expr {$lane_x0 + $lane_pitch}]
    if {$y > 1.0 || $x < $lane_x0 || $x > $lane_x1} {
      lappend wrong_side "$name not in lane $lane's eighth of the south edge"
    }
  } elseif {[string match link_* $name]} {
    if {$y < $die_height - 1.0} {
      lappend wrong_side "$name not on the north edge"
    }
  } elseif {$x > 1.0} {
    lappend wrong_side "$name not on the west edge"
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "signal pins above $spec_highest_signal_layer: [lrange $wrong_layer 0 4]"

# ROUTING LAYERS
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
      incr high_wires
    }
  }
}
result routing_layers [expr {$high_wires == 0}] "$high_wires signal wire segments above $spec_highest_signal_layer"

# SCAN
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_swap_pattern $master] && ![string match *${scan_swap_skip}* [$inst getName]]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  }
}
result scan_swap [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain] plain flops left [lrange $plain 0 2]"

set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# A chain runs from scan_in[k] through SI and QN of each flop to scan_out[k]. Repair may have put buffers
# or inverters between two links, so the search goes through them; repair also takes the clock inverters
# (CKINVDC) as repeaters on data nets.
set repeater_pattern {^(BUF|INV|CKINV|HB[0-9])}

proc fanout_through_repeaters {net} {
  global repeater_pattern
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp $repeater_pattern [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count $spec_chains
set chained {}
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set in_name "$scan_in_port\[$index\]"
  set out_name "$scan_out_port\[$index\]"
  set in_term [$block findBTerm $in_name]
  if {$in_term eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    lappend chain_faults "chain $index has no scan ports"
    continue
  }
  set net [$in_term getNet]
  set clocks {}
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next ""
    foreach load [fanout_through_repeaters $net] {
      lassign $load kind object
      if {$kind eq "flop" && [dict exists $scan_flops [$object getName]]} {
        set next $object
      } elseif {$kind eq "port" && $object eq $out_name} {
        set ended 1
      }
    }
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      break
    }
    dict set chained [$next getName] $index
    if {[dict exists $domain [$next getName]]} {
      dict set clocks [dict get $domain [$next getName]] 1
    }
    set last [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    lappend chain_faults "chain $index is not stitched"
    continue
  }
  if {!$ended} {
    lappend chain_faults "chain $index does not end at its scan output"
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $index spans clocks [dict keys $clocks]"
  }
  if {[string match $synchronizer_first_stage $last]} {
    lappend chain_faults "chain $index ends on the synchronizer stage $last"
  }
}
result scan_chains [expr {[llength $chain_faults] == 0 && [dict size $chained] == [dict size $scan_flops]}] \
  "[dict size $chained] of [dict size $scan_flops] scan flops in $chain_count chains; [lrange $chain_faults 0 4]"

puts "floorplan check: $failures rules failed"
exit [expr {$failures > 0}]
