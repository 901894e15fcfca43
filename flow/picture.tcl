source [file join [file dirname [info script]] settings.tcl]

set def_file [setting_from_env PICTURE_DEF $pnr_dir/place.def]
set clock_picture_file [setting_from_env CLOCK_PICTURE_FILE ""]
set caption [setting_from_env PICTURE_CAPTION "Ogma-LLR, [file tail $def_file]"]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# UNITS
# Highlight group, legend colour and name pattern of each unit. The colours are those of the highlight groups.
set units {
  0 #00ff00 "receive lanes"    {g_lane*.u_rx_lane.*}
  1 #ffff00 "transmit striper" {u_tx_striper.*}
  2 #00ffff "window manager"   {u_window_manager.*}
  3 #ff00ff "reorder buffer"   {u_reorder_buffer.*}
  4 #ff0000 "retry buffer"     {u_retry_buffer.*}
  5 #008000 "APB registers"    {u_csr_apb.*}
}
set clock_group clock

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend logic $inst
  }
}

# Registers keep their unit in their names. Cells that drive clock nets are set apart and left uncoloured.
array set group_of {}
set named [dict create]
set unnamed {}
foreach inst $logic {
  set name [$inst getName]
  foreach {group colour label pattern} $units {
    if {[string match $pattern $name]} {
      set group_of($inst) $group
      dict incr named $group
      break
    }
  }
  if {[info exists group_of($inst)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set group_of($inst) $clock_group
      break
    }
  }
  if {![info exists group_of($inst)]} {
    lappend unnamed $inst
  }
}
foreach {group colour label pattern} $units {
  if {![dict exists $named $group]} {
    error "picture: no cell matches $pattern ($label)"
  }
}

# Synthesis flattened the gates between registers and gave them plain numbers. Each takes the unit that most of
# its neighbours on nets of up to 16 pins have, repeated until no more cells are settled.
while {[llength $unnamed] > 0} {
  set settled [dict create]
  set left {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 16} {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {[info exists group_of($other)] && $group_of($other) ne $clock_group} {
          dict incr votes $group_of($other)
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set settled $inst $best
  }
  if {[dict size $settled] == 0} {
    break
  }
  dict for {inst group} $settled {
    set group_of($inst) $group
  }
  set unnamed $left
}
puts "picture: [array size group_of] of [llength $logic] cells given a group, [llength $unnamed] not traced"

foreach inst [array names group_of] {
  if {$group_of($inst) ne $clock_group} {
    gui::highlight_inst [$inst getName] $group_of($inst)
  }
}

# FLOORPLAN PICTURE
# Wires would hide the cells, so nets and instance names are left out. The legend stands east of the die.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
set die_height [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
set legend_x [expr {$die_width + 12}]
set legend_y [expr {$die_height - 20}]
foreach {group colour label pattern} $units {
  gui::add_label $legend_x $legend_y $label "left center" $colour 14
  set legend_y [expr {$legend_y - 16}]
}
set legend_y [expr {$legend_y - 12}]
gui::add_label $legend_x $legend_y "TSV keep-out: purple box" "left center" white 12
set legend_y [expr {$legend_y - 16}]
gui::add_label $legend_x $legend_y "SRAM macros: pale blocks" "left center" white 12
set legend_y [expr {$legend_y - 16}]
gui::add_label $legend_x $legend_y "clock tree: not coloured" "left center" white 12
gui::add_label [expr {$die_width / 2}] -10 "south pins: lanes 0 to 7, rx and tx" "center" white 12
gui::add_label [expr {$die_width / 2}] [expr {$die_height + 8}] "north pins: flit links" "center" white 12
gui::add_label -6 [expr {$die_height / 2 + 8}] "west pins:" "right center" white 12
gui::add_label -6 [expr {$die_height / 2 - 8}] "APB, clocks, scan" "right center" white 12
gui::add_label 0 [expr {$die_height + 24}] $caption "left center" white 14

save_image -width 1100 -area [list -110 -24 [expr {$die_width + 190}] [expr {$die_height + 34}]] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Detailed view} true} \
  $picture_file

# CLOCK TREE PICTURE
# Only the nets from the core_clk port to the register and SRAM clock pins are drawn, through buffers, the clock
# mux and the clock gates.
if {$clock_picture_file ne ""} {
  gui::clear_highlights -1
  gui::clear_labels
  set tree_nets {}
  set frontier [list [$block findNet core_clk]]
  array set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[info exists seen($net)]} {
        continue
      }
      set seen($net) 1
      lappend tree_nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE" || ([[$iterm getMTerm] getSigType] eq "CLOCK"
            && ![string match {*ICG*} [[$inst getMaster] getName]])} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  puts "picture: core_clk tree of [llength $tree_nets] nets"
  foreach net $tree_nets {
    gui::highlight_net [$net getName] 1
  }
  gui::add_label 0 [expr {$die_height + 24}] "$caption: core_clk tree" "left center" white 14
  save_image -width 600 -area [list -10 -10 [expr {$die_width + 10}] [expr {$die_height + 34}]] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    $clock_picture_file
}
