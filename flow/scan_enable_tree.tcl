# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so repairs see no slew on it and rebuild its net at will: run
# 005 and the first trial of run 006 left nets of 20 to 30 SE pins spread over 200 um behind single inverters
# (slews up to 0.9 ns). The tree is therefore taken down and built again here by location, in three levels of
# bins, and kept from later repairs. Sourced by the clock tree stage.

set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_enable_port] getNet]

# Loads of the old tree, with the parity of the inverters in front of each
set loads {}
set old_cells {}
set front [list [list $port_net 0]]
while {[llength $front]} {
  lassign [lindex $front 0] net parity
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend old_cells $inst
      lappend front [list [[$inst getFirstOutput] getNet] [expr {$parity ^ [string match INV* $master]}]]
    } else {
      lappend loads [list $iterm $parity]
    }
  }
}
foreach load $loads {
  [lindex $load 0] disconnect
}
foreach inst $old_cells {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan enable: [llength $old_cells] old buffers and inverters removed, [llength $loads] loads"

# New cell driving the given pins from its centre; returns the cell
set tree_count 0
proc tree_cell {master_name pins} {
  global block tree_count
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] scan_enable_tree_$tree_count]
  incr tree_count
  $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$cell getName]_net]
  [$cell getFirstOutput] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  return $cell
}

# Pins grouped by bins of the given size in um; each group is keyed by bin and parity
proc bin_pins {pins size} {
  global dbu
  set bins [dict create]
  foreach entry $pins {
    lassign $entry iterm parity
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {$x / int($size * $dbu)}] [expr {$y / int($size * $dbu)}] $parity]
    dict lappend bins $key $iterm
  }
  return $bins
}

# Level 1: SE pins in 12 um bins, at most 32 a cell. A bin of inverted loads gets an inverter.
set level {}
dict for {key pins} [bin_pins $loads 12] {
  set parity [lindex $key 2]
  for {set first 0} {$first < [llength $pins]} {incr first 32} {
    set group [lrange $pins $first [expr {$first + 31}]]
    set cell [tree_cell [expr {$parity ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}] $group]
    lappend level [list [$cell findITerm A] 0]
  }
}
puts "scan enable: [llength $level] cells at level 1"

# Levels 2 and 3: 48 um and 144 um bins
foreach {size master} {48 BUFx8_ASAP7_75t_R 144 BUFx12f_ASAP7_75t_R} {
  set next {}
  dict for {key pins} [bin_pins $level $size] {
    set cell [tree_cell $master $pins]
    lappend next [list [$cell findITerm A] 0]
  }
  set level $next
  puts "scan enable: [llength $level] cells at $size um"
}

# Root next to the port
set root [tree_cell BUFx16f_ASAP7_75t_R [lmap entry $level { lindex $entry 0 }]]
set port_box [[$block findBTerm $scan_enable_port] getBBox]
$root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
[$root findITerm A] connect $port_net

detailed_placement
set scan_enable_cells [get_cells scan_enable_tree_*]
set_dont_touch $scan_enable_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $scan_enable_cells]]
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
puts "scan enable: tree of $tree_count cells"
