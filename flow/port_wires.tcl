source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/clock_slew.odb
source $repo_dir/tools/pnr_hooks.tcl
source [file join [file dirname [info script]] port_buffers.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# INPUT BUFFERS BACK AT THEIR PINS
# The chip's timing model of the block holds each input's wire as one lumped load on the pin. Where the port's
# buffer stands far from the pin, the chip's driver then sees more delay than the distributed wire gives, and the
# model's hold slack reads better than flat timing: on run 016, by 2.1 to 3.4 ps at link_in_data ports whose
# buffers stood 40 to 61 um away, and by 1.4 to 1.7 ps at 30 um. Each input buffer further than 20 um from its pin
# is therefore moved next to it, and drives the long wire itself. The ECO rounds that follow repair the timing that
# the moves change.
set move_distance 20.0          ;# um from an input's pin to its buffer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {bterm inst} {
  global dbu
  lassign [pin_centre $bterm] pin_x pin_y
  lassign [inst_centre $inst] inst_x inst_y
  return [expr {(abs($pin_x - $inst_x) + abs($pin_y - $inst_y)) / double($dbu)}]
}

set far {}
foreach name [data_port_names] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [port_buffer $block $name] inst problem
  if {$problem ne ""} {
    error "port wires: $problem"
  }
  if {$inst eq "unread"} {
    continue
  }
  set distance [pin_distance $bterm $inst]
  if {$distance > $move_distance} {
    lappend far [list $name $inst $distance]
  }
}
puts "port wires: [llength $far] input buffers further than $move_distance um from their pins"

# The trunk's layer range is a setting of the session, as in the clock-slew stage.
set trunk_nets [lmap net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { $net getName } else continue
}]
if {[llength $trunk_nets]} {
  trunk_layers $trunk_nets M6 M7
}

# MOVES
# Each buffer is put on its pin, clamped into the core, and only the moved buffers are legalized: every other
# cell is locked meanwhile. Where the rows near a pin are full (the south band holds each lane's input registers),
# the legalizer leaves the buffer about as far as before. Such a buffer stays where it stood, unless it came at
# least 5 um nearer. A buffer that moves can take the place of one that stays, so each round starts again from
# the placement as it was, with the buffers that stay locked there, until every buffer that moves gains.
set least_gain 5.0              ;# um
proc legalize_only {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

global_route -start_incremental
set starts [dict create]
foreach entry $far {
  lassign $entry name inst distance
  dict set starts [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
}

# The legalizer flips a cell that it moves to another row, so a cell goes back with its orientation.
proc put_back {inst} {
  global starts
  lassign [dict get $starts [$inst getName]] orient x y
  $inst setOrient $orient
  $inst setLocation $x $y
}

set movers $far
set back {}
set round 0
while {[llength $movers]} {
  incr round
  foreach entry $far {
    put_back [lindex $entry 1]
  }
  foreach entry $movers {
    lassign $entry name inst distance
    lassign [pin_centre [$block findBTerm $name]] pin_x pin_y
    set master [$inst getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
  legalize_only [lmap entry $movers { lindex $entry 1 }]

  set gained {}
  foreach entry $movers {
    lassign $entry name inst distance
    set now [pin_distance [$block findBTerm $name] $inst]
    if {$now > $move_distance && $now > $distance - $least_gain} {
      lappend back $inst
    } else {
      lappend gained $entry
    }
  }
  puts "port wires: round $round, [llength $gained] of [llength $movers] moved buffers gain"
  if {[llength $gained] == [llength $movers]} {
    break
  }
  set movers $gained
}
foreach inst $back {
  put_back $inst
}
check_placement
global_connect
global_route -end_incremental
detailed_route -droute_end_iter 20

set moved 0
foreach entry $far {
  lassign $entry name inst distance
  set now [pin_distance [$block findBTerm $name] $inst]
  if {$inst in $back} {
    puts [format "port wires: %s buffer %s stays at %.1f um, no room nearer the pin" $name [$inst getName] $now]
    if {$now > $distance + 1.0} {
      error "port wires: $name buffer [$inst getName] went back to [format %.1f $now] um from [format %.1f $distance] um"
    }
  } else {
    puts [format "port wires: %s buffer %s from %.1f to %.1f um" $name [$inst getName] $distance $now]
    incr moved
  }
}
check_port_buffers port_wires
puts "port wires: $moved buffers moved, [llength $back] left where they stood"
write_db $pnr_dir/port_wires.odb
