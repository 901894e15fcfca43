source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/route.odb
source $repo_dir/tools/pnr_hooks.tcl

# CLOCK-PIN SLEW AT TT
# Sign-off holds the slew at every register clock pin to 60 ps at TT, a corner that no other stage loads. On run
# 012's layout one BUFx8 leaf buffer of the reorder buffer's bank 6 stood 59 um from its 30 registers, which sit
# within 4 x 6 um, and they read up to 64.8 ps at TT; its own output slew was 18 ps, so the slew came from the
# wire, and three sizes up to BUFx16f brought it only to 59.7 ps. This stage loads TT alone, on extracted wires.
# The driver of each register clock pin over the target is moved to the centre of its sinks where it stands
# further from it than 10 um, and is otherwise given the next larger buffer of its flavour, round by round. The
# ECO rounds that follow repair the timing that the moves change. A register behind a clock gate has the gate as
# its driver, which is moved or given the next larger gate in the same way. The clock pins of the gates themselves
# and the SRAM clk pins are reported, not repaired. Sign-off's clocks check named neither on run 012's layout: its worst pin was the register at 64.8 ps,
# while the slowest clock gate read 67.4 ps and the slowest SRAM 136.7 ps on its own TT extraction. The SRAMs'
# drivers are placed for the SRAMs' lead, and neither a move nor the largest buffer brought the slowest clock gates
# under 58 ps.
set typical_libs [lmap lib $slow_libs { string map {_SS_nldm_ _TT_nldm_} $lib }]
define_corners typical
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules_file $platform_dir/rcx_patterns.rules

set limit 60.0                  ;# ps, sign-off's clock-pin slew at TT
set target 54.0                 ;# ps, 10% kept in hand for sign-off's own extraction
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set rounds 4
set move_distance 10.0          ;# um from a leaf driver to its sinks' centre
set moved [dict create]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Worst slew of each clock pin of the given cells, keyed by the net that drives it
proc slow_clock_pins {threshold {masters {^(SDF|DFF|DHL|DLL)}}} {
  set found [dict create]
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp $masters [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend found [$net getName] [list [get_full_name $pin] $slew]
  }
  return $found
}

# The trunk's layer range is a setting of the session, as in the ECO stage.
set trunk_nets [lmap net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { $net getName } else continue
}]
if {[llength $trunk_nets]} {
  trunk_layers $trunk_nets M6 M7
}

set resized 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rules_file
  set slow [slow_clock_pins $target]
  puts "clock slew: round $round, [dict size $slow] leaf nets with clock pins over $target ps at TT"
  if {[dict size $slow] == 0} {
    break
  }
  global_route -start_incremental
  dict for {net_name pins} $slow {
    set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master all size flavour]} {
      set steps $sizes
    } elseif {[regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(R|L|SL)$} $master all size flavour]} {
      set steps $gate_sizes
    } else {
      error "clock slew: [lindex $worst 0] at [lindex $worst 1] ps behind [$driver getName] ($master), not a buffer or clock gate"
    }
    # A driver far from its sinks is first moved to their centre, since the slew then comes from the wire.
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$driver getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) \
      + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)) / double($dbu)}]
    if {$distance > $move_distance && ![dict exists $moved [$driver getName]]} {
      dict set moved [$driver getName] 1
      # The tree stage fixes its cells where it put them; a driver that moves here is legalized again below.
      $driver setPlacementStatus PLACED
      $driver setLocation [expr {$centre_x - [[$driver getMaster] getWidth] / 2}] \
        [expr {$centre_y - [[$driver getMaster] getHeight] / 2}]
      puts [format "clock slew: %s %d pins, worst %s %.1f ps, %s moved %.1f um to their centre" $net_name \
        [llength $pins] [lindex $worst 0] [lindex $worst 1] [$driver getName] $distance]
      continue
    }
    set index [lsearch -exact $steps $size]
    if {$index < 0 || $index == [llength $steps] - 1} {
      error "clock slew: [lindex $worst 0] at [lindex $worst 1] ps behind [$driver getName] ($master), no larger size"
    }
    set new_master [[ord::get_db] findMaster [lindex $steps [expr {$index + 1}]]_ASAP7_75t_$flavour]
    $driver swapMaster $new_master
    incr resized
    puts [format "clock slew: %s %d pins, worst %s %.1f ps, %s now %s" $net_name [llength $pins] \
      [lindex $worst 0] [lindex $worst 1] [$driver getName] [$new_master getName]]
  }
  # Only the moved and resized buffers move: every other cell is locked while they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach net_name [dict keys $slow] {
    [[[$block findNet $net_name] getFirstOutput] getInst] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  global_route -end_incremental
  detailed_route -droute_end_iter 20
}
write_db $pnr_dir/clock_slew.odb

extract_parasitics -for_timing -ext_model_file $rules_file
set over [slow_clock_pins $limit]
set near [slow_clock_pins $target]
puts "clock slew: [dict size $moved] buffers moved, $resized resized; [dict size $near] leaf nets still over $target ps, [dict size $over] over $limit ps"
dict for {net_name pins} $near {
  foreach entry $pins {
    puts [format "clock slew: left %s %.1f ps on %s" [lindex $entry 0] [lindex $entry 1] $net_name]
  }
}
foreach {kind masters} {"clock gate" {^ICG} SRAM {^fakeram}} {
  set pins {}
  dict for {net_name entries} [slow_clock_pins $limit $masters] {
    lappend pins {*}$entries
  }
  set pins [lsort -real -decreasing -index 1 $pins]
  puts "clock slew: [llength $pins] $kind clock pins over $limit ps at TT, not repaired"
  foreach entry [lrange $pins 0 9] {
    puts [format "clock slew: %s clock pin %s %.1f ps" $kind [lindex $entry 0] [lindex $entry 1]]
  }
}
if {[dict size $over] > 0} {
  error "clock slew: clock pins over $limit ps at TT remain"
}
