source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/cts.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
source $repo_dir/tools/pnr_hooks.tcl

# In shift mode scan_clk passes every clock mux into the functional trees, whose insertion delays differ by
# 300 ps or more: the lane and APB trees are small, the core tree spans the die. Flops of different trees then
# meet on the crossings, which are timed as scan_clk paths in this mode and missed hold by up to 190 ps in run
# 005. Each small tree's scan_clk branch therefore gets a delay line ahead of its mux, so that its flops see
# scan_clk when the core tree's flops do. The functional clocks do not pass these lines.

set block [ord::get_db_block]
set start [clock seconds]

# Late arrival of scan_clk at a pin, at the slow corner
proc late_arrival {pin} {
  sta::with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
  if {[regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text all late]} {
    return $late
  }
  return ""
}

# Mean late arrival at up to 400 flop clock pins behind a mux output
proc mean_register_arrival {net} {
  set pins {}
  foreach pin [get_fanout -from [get_nets [$net getName]] -endpoints_only] {
    if {[get_property $pin lib_pin_name] eq "CLK" && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  set step [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set arrival [late_arrival [get_full_name [lindex $pins $index]]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# CLOCK MUXES
# The muxes are the loads of the scan_clk port net that are neither buffers nor inverters, reached through its port
# buffer and any repair buffers or inverter pairs. Each clock has one mux, so anything else stops the stage.
set scan_pins [dict create]
set nets [list [list [[$block findBTerm scan_clk] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [list [[$inst getFirstOutput] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend nets [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "scan_clock: [$inst getName] takes scan_clk inverted"
    } else {
      dict lappend scan_pins [$inst getName] $iterm
    }
  }
}
if {[dict size $scan_pins] != $lanes + 2} {
  error "scan_clock: [dict size $scan_pins] loads of scan_clk, not one clock mux for each of [expr {$lanes + 2}] clocks"
}

proc measure_arrivals {} {
  global block scan_pins
  set arrivals [dict create]
  dict for {mux_name iterms} $scan_pins {
    set mux [$block findInst $mux_name]
    set arrival [mean_register_arrival [[$mux getFirstOutput] getNet]]
    if {$arrival eq ""} {
      error "scan_clock: no register arrival behind $mux_name"
    }
    dict set arrivals $mux_name $arrival
  }
  return $arrivals
}

estimate_parasitics -placement
set arrivals [measure_arrivals]
set first_arrivals $arrivals
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set target_mux [lindex [lsort -stride 2 -index 1 -real -decreasing $arrivals] 0]
dict for {mux_name arrival} $arrivals {
  set mux [$block findInst $mux_name]
  puts [format "scan_clock: %s drives %s, mean flop arrival %.1f ps" $mux_name [[$mux getFirstOutput] getNet] $arrival]
}
puts [format "scan_clock: latest tree %.1f ps" $target]

# DELAY LINES
# A line is a chain of buffers placed at its mux. Its length is set from the delay of one stage driving the next
# (about 30 ps at the slow corner) and corrected from the measured arrivals, since the first stage also takes
# over the long scan_clk wire to the mux.
set line_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set stage_delay 30.0
set tolerance 15.0
set line_count 0

proc build_line {mux_name iterms stages} {
  global block line_master line_count
  set mux [$block findInst $mux_name]
  set source_net [[lindex $iterms 0] getNet]
  lassign [$mux getLocation] x y
  set net $source_net
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $line_master scan_clock_delay_${line_count}_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block [$cell getName]_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr line_count
  return [list $source_net $cells]
}

proc remove_line {iterms line} {
  lassign $line source_net cells
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $source_net
  }
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

set stages [dict create]
set lines [dict create]
dict for {mux_name arrival} $arrivals {
  dict set stages $mux_name [expr {max(0, int(round(($target - $arrival) / $stage_delay)))}]
}
set built [dict create]
for {set round 1} {$round <= 6} {incr round} {
  dict for {mux_name count} $stages {
    set iterms [dict get $scan_pins $mux_name]
    if {[dict exists $lines $mux_name]} {
      remove_line $iterms [dict get $lines $mux_name]
      dict unset lines $mux_name
    }
    if {$count > 0} {
      dict set lines $mux_name [build_line $mux_name $iterms $count]
    }
    dict set built $mux_name $count
  }
  estimate_parasitics -placement
  set arrivals [measure_arrivals]
  set target [dict get $arrivals $target_mux]
  set changed 0
  dict for {mux_name arrival} $arrivals {
    set error [expr {$target - $arrival}]
    set count [dict get $stages $mux_name]
    puts [format "scan_clock: round %d, %s %d stages, %.1f ps (aim %.1f ps)" $round $mux_name $count $arrival $target]
    if {$round < 6 && abs($error) > $tolerance && ($count > 0 || $error > 0)} {
      dict set stages $mux_name [expr {max(0, $count + int(round($error / $stage_delay)))}]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

detailed_placement
check_placement
global_connect
set_dont_touch [get_cells scan_clock_delay_*]
estimate_parasitics -placement

# FIGURES
set arrivals [measure_arrivals]
dict for {mux_name arrival} $arrivals {
  puts [format "scan_clock: %s %d stages, mean flop arrival %.1f ps, was %.1f ps" $mux_name \
    [dict get $built $mux_name] $arrival [dict get $first_arrivals $mux_name]]
}
report_corner_slacks scan_clock
puts "scan_clock: [expr {[clock seconds] - $start}] s"
write_db $pnr_dir/cts_scan.odb
