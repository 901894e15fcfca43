source [file join [file dirname [info script]] .. settings.tcl]
# Trials run on four threads, so that two can run beside a sign-off.
set_thread_count 4
read_db $pnr_dir/place.odb
source [file join [file dirname [info script]] .. corners.tcl]
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $repo_dir/tools/pnr_hooks.tcl

# The platform's clock wire estimate is about 51 ohm/um, while the tree is routed mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Centre of an instance's pin in database units
proc iterm_centre {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# Register clock pins that a clock net reaches, through the tree and the clock gates
proc register_clock_pins {net_name} {
  set pins {}
  foreach pin [get_fanout -from [get_nets $net_name] -endpoints_only] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Earliest early and latest late clock arrival at the given pins, at one corner
proc arrival_window {pins corner} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach {all early late} [regexp -all -inline {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
    }
  }
  list $low $high
}

if {[info exists ::env(SWAP_ICG)]} {
  set new_master [[ord::get_db] findMaster $::env(SWAP_ICG)]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $new_master; incr swapped }
  }
  detailed_placement
  puts "trial: $swapped clock gates now $::env(SWAP_ICG)"
}

# CLOCK GATE CLONES
# Each core_clk gate whose registers spread is split by location into groups of at most CLONE_SINKS registers,
# one gate a group, placed at the group's centre.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap i $items { lindex $i 1 }]
  set ys [lmap i $items { lindex $i 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set key [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $key $items]
  set parts [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}
set clone_limit [expr {[info exists ::env(CLONE_SINKS)] ? $::env(CLONE_SINKS) : 0}]
set clone_master ""
if {[info exists ::env(CLONE_MASTER)] && $::env(CLONE_MASTER) ne ""} { set clone_master [[ord::get_db] findMaster $::env(CLONE_MASTER)] }
set clones 0
set split_gates 0
if {$clone_limit > 0} {
  set core_gates {}
  set core_clock_net ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set core_clock_net [[$inst findITerm clk] getNet]; break }
  }
  puts "trial: core clock net [$core_clock_net getName]"
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { continue }
    if {$clock_net ne $core_clock_net} { continue }
    lappend core_gates $inst
  }
  foreach inst $core_gates {
    set master [$inst getMaster]
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_centre $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] <= $clone_limit} { continue }
    incr split_gates
    set groups [split_groups $sinks $clone_limit]
    set index 0
    foreach group $groups {
      set sx 0; set sy 0
      foreach item $group { set sx [expr {$sx + [lindex $item 1]}]; set sy [expr {$sy + [lindex $item 2]}] }
      set cx [expr {int($sx / [llength $group])}]
      set cy [expr {int($sy / [llength $group])}]
      if {$index == 0} {
        set gate $inst
        if {$clone_master ne ""} { $gate swapMaster $clone_master }
      } else {
        set gate [odb::dbInst_create $block [expr {$clone_master ne "" ? $clone_master : $master}] "[$inst getName]_clone$index"]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} { [$gate findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  global_connect
  detailed_placement
  puts "trial: $split_gates core_clk gates split, $clones clones added, groups of at most $clone_limit"
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well apart from their registers. They are
# hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm
    set core_root [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# RX INPUT REGISTERS
# The registers that take rx_data stay on their lane's tree, in the one arrival window of the whole lane, and
# their hold is padded. They are only noted here, for the figures below.
set lane_roots {}
set lane_input_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set data {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend data "rx_data\[$bit\]"
  }
  set iterms {}
  foreach cell [get_cells -of_objects [get_fanout -from [get_ports $data] -endpoints_only]] {
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm CLK]
    dict set lane_roots $lane [[$iterm getNet] getName]
    lappend iterms $iterm
  }
  dict set lane_input_pins $lane $iterms
  puts "cts: lane $lane, [llength $iterms] RX input registers on root net [dict get $lane_roots $lane]"
}

# CORE CLOCK TAPS
# The core_clk registers and gates are split by a grid of tiles, and each tile gets a tap buffer at the centre of
# its sinks. The tree is built below the taps first and over them after.
set tap_columns [expr {[info exists ::env(TAP_COLUMNS)] ? $::env(TAP_COLUMNS) : 0}]
set tap_rows [expr {[info exists ::env(TAP_ROWS)] ? $::env(TAP_ROWS) : 0}]
set tap_nets {}
if {$tap_columns > 0} {
  set die [$block getDieArea]
  set tile_width [expr {double([$die xMax] - [$die xMin]) / $tap_columns}]
  set tile_height [expr {double([$die yMax] - [$die yMin]) / $tap_rows}]
  set root_net [$block findNet $core_root]
  set tiles {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [iterm_centre $iterm] x y
    set column [expr {min($tap_columns - 1, int(($x - [$die xMin]) / $tile_width))}]
    set row [expr {min($tap_rows - 1, int(($y - [$die yMin]) / $tile_height))}]
    dict lappend tiles "$column,$row" [list $iterm $x $y]
  }
  set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  dict for {tile items} $tiles {
    set sx 0; set sy 0
    foreach item $items { set sx [expr {$sx + [lindex $item 1]}]; set sy [expr {$sy + [lindex $item 2]}] }
    set name clock_tap_[string map {, _} $tile]
    set tap [odb::dbInst_create $block $tap_master $name]
    $tap setLocation [expr {int($sx / [llength $items])}] [expr {int($sy / [llength $items])}]
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$tap findITerm A] connect $root_net
    [$tap findITerm Y] connect $net
    lappend tap_nets ${name}_net
    puts "trial: tap $name with [llength $items] sinks"
  }
  detailed_placement
}

# CLOCK TREES
# The tree builder starts at the clock ports and balances the branches behind the clock gates against the rest.
# No tree is delayed to spare hold cells on crossings, since the crossings carry no hold check.
# The tree is built from SLVT buffers, since at 13 to 15 levels the buffer delay is most of the insertion delay.
# They are about 2,500 cells, a small part of the SLVT share.
set clock_buffers [expr {[info exists ::env(CLOCK_BUFFERS)] ? $::env(CLOCK_BUFFERS) : {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}}]
set tree_skew 40
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? [split $::env(TREE_OPTIONS)] : {}}]
set sink_slew 75
if {[llength $tap_nets]} {
  set build_mode [expr {[info exists ::env(BUILD_MODE)] ? $::env(BUILD_MODE) : "two"}]
  if {$build_mode eq "two"} {
    clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew $tree_skew \
      -max_sink_slew $sink_slew -no_tree_balance {*}$tree_options
    puts "trial: trees below the taps built"
    report_clock_latency -clock core_clk -digits 1
    clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew $tree_skew \
      -max_sink_slew $sink_slew -no_tree_balance {*}$tree_options
  } else {
    # gated nets: a gate's output gets a tree only if listed
    set core_gate_nets {}
    set other_gate_nets {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} { continue }
      set clock_net [[$inst findITerm CLK] getNet]
      set gated [[$inst findITerm GCLK] getNet]
      if {$clock_net eq "NULL" || $gated eq "NULL"} { continue }
      if {[lsearch -exact $tap_nets [$clock_net getName]] >= 0} {
        lappend core_gate_nets [$gated getName]
      } else {
        lappend other_gate_nets [$gated getName]
      }
    }
    set other_roots [lsort -unique [dict values $lane_roots]]
    set pclk_net [[[$block findInst {u_csr_apb.prdata\[9\]$_DFFE_PP_}] findITerm CLK] getNet]
    lappend other_roots [$pclk_net getName]
    puts "trial: [llength $core_gate_nets] core gate nets, [llength $other_gate_nets] other gate nets, other roots $other_roots"
    if {$build_mode eq "nogates"} { set core_gate_nets {} }
    clock_tree_synthesis -clk_nets [concat [list $core_root] $tap_nets $core_gate_nets] -buf_list $clock_buffers \
      -root_buf BUFx16f_ASAP7_75t_SL -max_skew $tree_skew -max_sink_slew $sink_slew -no_tree_balance {*}$tree_options
    puts "trial: core tree built"
    report_clock_latency -clock core_clk -digits 1
    if {$build_mode ne "one"} { write_db $pnr_dir/$::env(TRIAL).odb; exit }
    clock_tree_synthesis -clk_nets [concat $other_roots $other_gate_nets] -buf_list $clock_buffers \
      -root_buf BUFx16f_ASAP7_75t_SL -max_skew $tree_skew -max_sink_slew $sink_slew -no_tree_balance {*}$tree_options
  }
} else {
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew $tree_skew \
  -max_sink_slew $sink_slew -no_tree_balance {*}$tree_options
}
set tree_seconds [expr {[clock seconds] - $start}]

# CLOCK PORT NETS
# The tree builder treats each clock mux as a sink of its port and puts a root and a leaf buffer on the few
# microns between them, about 50 ps ahead of every register of the domain. The mux input is joined to the port
# again and those buffers are removed.
set port_buffers 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set port_net [$port getNet]
    set nets [list $port_net]
    set buffers {}
    set loads {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    foreach inst $buffers {
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr port_buffers
    }
  }
}
puts "cts: $port_buffers buffers taken off the clock port nets"

# One strong buffer next to each clock port, scan_clk included, so that no port meets the clock mux directly
set port_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach port_name [concat core_clk pclk scan_clk [lmap lane [lsort -integer [dict keys $lane_roots]] { string cat "rx_clk\[$lane\]" }]] {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $port_buffer_master clock_port_buffer_[regsub -all {[][]} $port_name {}]]
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
  $buffer_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffer_net
}

# SRAM CLOCK PINS ON THE TREE
# Each macro gets a driver of its own, tapped from the input net of the nearest buffer of the core clock tree
# whose arrival, with the driver and its wire to the macro pin, is 20 to 50 ps before the registers. That
# earns the SRAM input pins part of their 50 ps hold time. The nearest leaf buffer alone left the macros up to
# 90 ps late behind 90 um of wire, and a macro pin straight on a tree net slowed every register behind that net.
# Only buffers reached from the root through other buffers count, since a macro behind a clock gate would be
# gated with that gate's registers.
proc late_arrival {pin} {
  sta::with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text all late]} {
    return $late
  }
  return ""
}

estimate_parasitics -placement
set tree_buffers {}
set leaf_arrivals {}
set nets [list [$block findNet $core_root]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    lappend nets $output_net
    lappend tree_buffers [list $inst $net [late_arrival [$inst getName]/A]]
    foreach load [$output_net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend leaf_arrivals [late_arrival [$inst getName]/Y]
        break
      }
    }
  }
}
set leaf_arrivals [lsort -real $leaf_arrivals]
set register_arrival [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]
set sram_lead 20.0
set driver_delay 18.0
puts [format "cts: %d buffers on the core clock tree, leaf buffers' median output arrival %.1f ps at slow" \
  [llength $tree_buffers] $register_arrival]

set macro_driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_drivers {}
foreach iterm $macro_clock_pins {
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance 1e18
  set closest ""
  set closest_error 1e18
  foreach candidate $tree_buffers {
    lassign $candidate buffer input_net arrival
    if {$arrival eq ""} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) \
      / double($dbu)}]
    # Elmore delay of an M5 wire of 19 ohm/um and 0.2 fF/um into the 25 fF macro pin
    set wire_delay [expr {0.69 * 19.0 * $distance * (0.1 * $distance + 25.0) / 1000.0}]
    set estimate [expr {$arrival + $driver_delay + $wire_delay}]
    set lead [expr {$register_arrival - $estimate}]
    if {$lead >= $sram_lead && $lead <= $sram_lead + 30.0 && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
      set best_estimate $estimate
    }
    set error [expr {abs($register_arrival - $sram_lead - $estimate)}]
    if {$error < $closest_error} {
      set closest $candidate
      set closest_error $error
      set closest_estimate $estimate
      set closest_distance $distance
    }
  }
  if {$best eq ""} {
    set best $closest
    set best_distance $closest_distance
    set best_estimate $closest_estimate
  }
  lassign $best best_buffer best_net
  set macro [$iterm getInst]
  set driver [odb::dbInst_create $block $macro_driver_master sram_clock_driver_[llength $sram_drivers]]
  lappend sram_drivers $driver
  $driver setLocation {*}[lrange [$best_buffer getLocation] 0 1]
  $driver setPlacementStatus PLACED
  set driver_net [odb::dbNet_create $block [$driver getName]_net]
  $driver_net setSigType CLOCK
  [$driver findITerm A] connect $best_net
  [$driver findITerm Y] connect $driver_net
  $iterm connect $driver_net
  puts [format "cts: %s/clk on %s through %s, %.1f um from %s, about %.1f ps" [$macro getName] [$best_net getName] \
    [$driver getName] $best_distance [$best_buffer getName] $best_estimate]
}

global_connect
detailed_placement
set_dont_touch [get_cells {clock_port_buffer_* sram_clock_driver_*}]

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival at the registers once the tree stands, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK TREE FIGURES
report_clock_latency -digits 1
report_clock_skew -digits 1
foreach corner {slow fast} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [register_clock_pins [dict get $lane_roots $lane]]
    set inputs [lmap iterm [dict get $lane_input_pins $lane] { get_pins [[$iterm getInst] getName]/CLK }]
    lassign [arrival_window $pins $corner] low high
    lassign [arrival_window $inputs $corner] input_low input_high
    puts [format "cts: %s rx_clk%d flops %.1f to %.1f ps, RX input registers %.1f to %.1f ps" $corner $lane \
      $low $high $input_low $input_high]
  }
  lassign [arrival_window [lmap iterm $macro_clock_pins { get_pins [[$iterm getInst] getName]/clk }] $corner] low high
  puts [format "cts: %s SRAM clock pins %.1f to %.1f ps" $corner $low $high]
}

write_db $pnr_dir/$::env(TRIAL).odb
exit
