source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set mode [setting_from_env ECO_MODE func]
set input [setting_from_env ECO_INPUT route]
set output [setting_from_env ECO_OUTPUT eco]
read_db $pnr_dir/$input.odb
source [file join [file dirname [info script]] corners.tcl]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $repo_dir/tools/pnr_hooks.tcl
set rules_file $platform_dir/rcx_patterns.rules

# CONSTRAINTS ON EXTRACTED WIRES
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read. The
# wires are extracted first, so that the pick is made on the routed trees, as sign-off makes it on its own
# extraction. Read before extraction, the SDC took a register 25 to 30 ps later than the mean at the slow corner
# (run 008), and this repair met port hold that sign-off then missed.
extract_parasitics -for_timing -ext_model_file $rules_file
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_propagated_clock [all_clocks]
set budget_clock [dict get {func core_clk shift scan_clk} $mode]
puts "eco $mode: $budget_clock port budgets count from [get_full_name [lindex [at_mean_arrival $budget_clock] end]]"

# SCAN CLOCK BALANCE
# The delay lines of the tree stage were sized on estimated wires, and the routed trees drift from them (run 008:
# lanes 0 and 3 about 80 ps ahead of the core tree at the slow corner). The lane flops then launch so early into the
# core tree that the hold cells of shift mode take the setup slack of functional mode on the shared paths. Each tree
# more than 15 ps ahead of the core tree, which every other tree meets on crossings, therefore gets further stages
# ahead of its mux's scan_clk pins, which the functional clocks do not pass. The new nets are routed before the
# repair. Whole stages of about 32 ps can't bring every tree within 15 ps of the latest one, as the tree stage aims.
proc tree_arrival {mux} {
  set net [[$mux getFirstOutput] getNet]
  set pins {}
  foreach pin [get_fanout -from [get_nets [$net getName]] -endpoints_only] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend pins $pin
    }
  }
  set step [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    sta::with_output_to_variable text { report_arrival -scene slow -digits 2 [lindex $pins $index] }
    if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no scan_clk arrival behind [$mux getName]"
  }
  return [list [expr {$sum / $count}] [llength $pins]]
}

if {$mode eq "shift"} {
  set block [ord::get_db_block]
  # The muxes are found as in the scan clock stage, through buffers and inverter pairs.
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
        error "eco: [$inst getName] takes scan_clk inverted"
      } else {
        dict lappend scan_pins [$inst getName] $iterm
      }
    }
  }
  if {[dict size $scan_pins] != $lanes + 2} {
    error "eco: [dict size $scan_pins] loads of scan_clk, not one clock mux for each of [expr {$lanes + 2}] clocks"
  }

  set arrivals [dict create]
  set largest 0
  dict for {mux_name iterms} $scan_pins {
    lassign [tree_arrival [$block findInst $mux_name]] arrival flops
    dict set arrivals $mux_name $arrival
    if {$flops > $largest} {
      set largest $flops
      set core_arrival $arrival
    }
  }
  set stage_delay 32.0          ;# one BUFx4 line stage at the slow corner, as routed
  set tolerance 15.0
  set line_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set added 0

  global_route -start_incremental
  dict for {mux_name arrival} $arrivals {
    set stages 0
    if {$core_arrival - $arrival > $tolerance} {
      set stages [expr {max(1, int(round(($core_arrival - $arrival) / $stage_delay)))}]
    }
    puts [format "eco shift: %s tree at %.1f ps, core tree at %.1f ps, %d stages added" $mux_name $arrival \
      $core_arrival $stages]
    if {$stages == 0} {
      continue
    }
    set mux [$block findInst $mux_name]
    set iterms [dict get $scan_pins $mux_name]
    lassign [$mux getLocation] x y
    set net [[lindex $iterms 0] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set cell [odb::dbInst_create $block $line_master scan_clock_trim_${mux_name}_$stage]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block [$cell getName]_net]
      $net setSigType CLOCK
      [$cell findITerm Y] connect $net
      incr added
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {$added > 0} {
    detailed_placement
    check_placement
    global_connect
    global_route -end_incremental
    detailed_route -droute_end_iter 20
    set_dont_touch [get_cells scan_clock_trim_*]
    extract_parasitics -for_timing -ext_model_file $rules_file
    dict for {mux_name iterms} $scan_pins {
      puts [format "eco shift: %s tree now at %.1f ps, was %.1f ps" $mux_name \
        [lindex [tree_arrival [$block findInst $mux_name]] 0] [dict get $arrivals $mux_name]]
    }
    # The mean arrival has moved, so the budgets are taken again from the balanced trees.
    read_sdc $shift_sdc_file
    set_propagated_clock [all_clocks]
    puts "eco shift: scan_clk port budgets now count from [get_full_name [lindex [at_mean_arrival scan_clk] end]]"
  } else {
    global_route -end_incremental
  }
}

# CLOCK TRUNK LAYERS
# The range of layers that keeps the trunk on M6 and M7 is a setting of the session, not of the database, so
# it is set again here from the trunk's routing rule, which the database keeps.
set trunk_nets [lmap net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { $net getName } else continue
}]
puts "clock trunk: [llength $trunk_nets] nets on M6 and M7"
if {[llength $trunk_nets]} {
  trunk_layers $trunk_nets M6 M7
}

# GRAY BUS SPREAD
# The specification limits the bits of each Gray bus to 120 ps of arrival spread as well as 600 ps of delay, and no
# SDC command carries the spread: a bus can meet 600 ps with one bit on a long, weakly driven path and still spread
# too far. The functional round therefore first repairs with every bus held to 280 ps, which brings such a bit up to
# the others, then puts back the SDC's 600 ps and repairs again. The second repair takes the ends that the first
# one left when it stopped short on a Gray bit. The hand-off SDC keeps 600 ps.
set gray_bus_delay 280
set gray_bus_sdc_delay 600
proc gray_bus_limit {delay} {
  foreach bus {wr rd drop} {
    set_max_delay $delay -ignore_clock_latency -from [get_cells *u_rx_lane.${bus}_gray*] \
      -to [get_cells *u_${bus}_gray_sync*stage1*]
  }
}

# ECO ON THE ROUTED DESIGN
# The last misses are repaired on extracted wires, and only the nets that the repair touches are routed again.
# Shift mode runs first, for the hold of the crossings and the scan outputs, which functional mode does not
# time; functional mode runs last, so that its setup, hold and slew have the final say.
set start [clock seconds]
set before [llength [[ord::get_db_block] getInsts]]

# The scan enable tree was kept from the repairs of the tree stage. The place-and-route tool's timer gives the
# loads of a net held by case analysis almost no slew, where sign-off's gives their full slew (run 006: 669 SE pins
# over the 0.32 ns limit at SS, worst 1.187 ns, and six pins at 0.33 ns on the test_mode net). The functional
# round therefore frees scan_en and test_mode, which have no budget in this mode, and releases the scan enable
# tree, so that the slew repair sees and buffers them on the extracted wires. scan_clk stays held, since it is a
# clock. The repair keeps 10% of each slew limit in hand.
# Both modes keep 6 ps of hold in hand. With the budgets taken on extracted wires, this timer read the two ends that
# sign-off missed on run 008's layout about 7 ps worse than sign-off, but on run 009's layout it read a pclk to
# core_clk crossing in shift mode at FF 3.8 ps better (sign-off: -0.8 ps with 3 ps in hand).
set hold_margin 6
set slew_margin 0
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set tree_nets {}
  set tree_cells {}
  set nets [list [[$block findBTerm $scan_enable_port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend tree_cells [$inst getName]
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  unset_dont_touch [get_nets $tree_nets]
  unset_dont_touch [get_cells $tree_cells]
  unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
  puts "eco $mode: scan enable tree of [llength $tree_cells] cells and [llength $tree_nets] nets released"
  set slew_margin 10
}

# Sign-off holds the clock-pin slew at TT to 60 ps, and the leaf nets were sized for their sinks where the tree
# left them. Registers and clock gates are therefore locked during the repair, which would otherwise move them
# towards their data and stretch their leaf nets (run 007: one register 34 um, 70.6 ps at TT).
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend sinks $inst
  }
}
puts "eco $mode: [llength $sinks] clock sinks locked"
if {$mode eq "func"} {
  gray_bus_limit $gray_bus_delay
  repair_on_routes $rules_file $hold_margin $slew_margin
  gray_bus_limit $gray_bus_sdc_delay
  puts "eco $mode: Gray buses repaired to $gray_bus_delay ps, the SDC's $gray_bus_sdc_delay ps put back"
}
repair_on_routes $rules_file $hold_margin $slew_margin
foreach inst $sinks {
  $inst setPlacementStatus PLACED
}

puts "eco $mode: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
puts "eco $mode: [expr {[clock seconds] - $start}] s"

# Extraction drops the router's patches, so the database is written first.
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers "eco $mode"
write_db $pnr_dir/$output.odb
extract_parasitics -for_timing -ext_model_file $rules_file
report_corner_slacks "eco $mode: after"
report_check_types -max_slew -max_capacitance -violators
