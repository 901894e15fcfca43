source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/place.odb
source [file join [file dirname [info script]] corners.tcl]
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

# CORE CLOCK TRUNK
source [file join [file dirname [info script]] clock_trunk.tcl]

# CLOCK TREES
# The core clock is built by the trunk script down to its registers. The tree builder builds the trees of the
# lane clocks and pclk from their muxes. A net behind a clock gate gets no tree unless it is listed, and a listed
# gate net is balanced on its own. The gated nets are therefore built first, and the roots in a second call,
# which counts the time behind each gate and so starts the gated branches early enough to end with the rest.
# No tree is delayed to spare hold cells on crossings, since the crossings carry no hold check.
# The trees are built from SLVT buffers, since the buffer delay is most of the insertion delay.
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq "core_clk"} {
      continue
    }
    foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
      lappend root_nets [[[[$iterm getInst] getFirstOutput] getNet] getName]
    }
  }
}
# The gates take the SLVT flavour of their cell, since in the RVT one a gate was the slowest stage of a gated
# branch (33 ps at SS driving one buffer).
set gated_nets {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    set fast_gate [[ord::get_db] findMaster [regsub {_(R|L)$} $master_name _SL]]
    if {$fast_gate ne "NULL"} {
      $inst swapMaster $fast_gate
    }
    if {[lsearch -exact $core_gates [$inst getName]] < 0} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set root_nets [lsort -unique $root_nets]
set gated_nets [lsort -unique $gated_nets]
puts "cts: trees on [llength $gated_nets] gated nets, then on [llength $root_nets] roots; [dict size $tap_nets] core clock taps"
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_skew 40
set sink_slew 75
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew $tree_skew -max_sink_slew $sink_slew -no_tree_balance
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew $tree_skew -max_sink_slew $sink_slew -no_tree_balance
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
    if {![llength $buffers]} {
      continue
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

# One strong buffer next to each clock port, scan_clk included, so that no port meets the clock mux directly.
# The core clock's port buffer is the trunk's first stage.
set port_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach port_name [concat pclk scan_clk [lmap lane [lsort -integer [dict keys $lane_roots]] { string cat "rx_clk\[$lane\]" }]] {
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

# CLOCK ARRIVALS
proc late_arrival {pin corner} {
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text all late]} {
    return $late
  }
  return ""
}

# Earliest, mean and latest late arrival at the given pins, at the slow corner, which is the latest of both
proc late_window {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set values [lsort -real $values]
  list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] [llength $values]
}

proc tap_windows {} {
  global tap_nets
  set windows {}
  dict for {region net} $tap_nets {
    dict set windows $region [late_window [register_clock_pins $net]]
  }
  return $windows
}

# DELAY CHAINS
# A chain of count buffers from a net to one load, built anew at each call
proc delay_chain {prefix master source_net load count x y} {
  set block [ord::get_db_block]
  $load disconnect
  for {set index 0} {[set inst [$block findInst ${prefix}_$index]] ne "NULL"} {incr index} {
    set output_net [[$inst findITerm Y] getNet]
    release_sites $inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  set net $source_net
  for {set index 0} {$index < $count} {incr index} {
    set net [add_fixed_buffer ${prefix}_$index $master $x $y $net]
  }
  $load connect $net
}

set balance_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_lead 10.0             ;# ps from the registers' earliest arrival to the SRAM clock pins' target

# SRAM CLOCK PINS
# Each macro is clocked through a driver beside its pin from the branch of its own channel, ahead of the tap's
# balance buffers, through a chain of delay buffers that starts at the tap. The chain's first buffer is the only
# load that it puts on the branch, so the drivers are hung before the taps are balanced, and their chains are set
# afterwards without moving the taps.
set macro_driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_drivers {}
foreach iterm $macro_clock_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set region [sink_region [micron $x] [micron $y]]
  # A region that was cut in parts gives the macro the part whose tap stands nearest
  if {![dict exists $branch_nets $region]} {
    set best_distance 1e18
    foreach part [dict keys $taps ${region}*] {
      lassign [dict get $taps $part] tap_x tap_y
      set distance [expr {abs($tap_x - [micron $x]) + abs($tap_y - [micron $y])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_part $part
      }
    }
    set region $best_part
  }
  set name sram_clock_driver_[llength $sram_drivers]
  set driver_net [add_fixed_buffer $name $macro_driver_master {*}[nearest_legal [micron $x] [micron $y]] \
    [$block findNet [dict get $branch_nets $region]]]
  $iterm connect $driver_net
  lappend sram_drivers [list $iterm $name $region]
  lassign [[$block findInst clock_tap_$region] getLocation] tap_x tap_y
  delay_chain sram_clock_delay_$name $balance_master [$block findNet [dict get $branch_nets $region]] \
    [[$block findInst $name] findITerm A] 1 [micron $tap_x] [micron $tap_y]
}

# TAP BALANCE
# The trees below the taps end at different times, since they differ in depth and their branches in length.
# Buffers between a branch and its tap bring each tap's latest register up to the latest of all, which leaves
# the skew of the widest tap. The step of a buffer is measured after the first round and the chains are set
# again, so that the balance holds to within one step.
set balance_step 15.0           ;# ps at SS of one balance buffer, first estimate
estimate_parasitics -placement
set first_windows [tap_windows]
set latest 0
dict for {region window} $first_windows {
  set latest [expr {max($latest, [lindex $window 2])}]
}
proc balance_tap {region count} {
  global block tap_nets branch_nets balance_master
  set tap [$block findInst clock_tap_$region]
  lassign [$tap getLocation] x y
  unset_dont_touch [get_cells clock_tap_$region]
  delay_chain clock_balance_$region $balance_master [$block findNet [dict get $branch_nets $region]] \
    [$tap findITerm A] $count [micron $x] [micron $y]
  set_dont_touch [get_cells clock_tap_$region]
}
set balance_counts {}
dict for {region window} $first_windows {
  lassign $window low mean high count
  set steps [expr {int(floor(($latest - $high) / $balance_step))}]
  puts [format "cts: tap %-7s %5d registers, late arrival %.1f to %.1f ps at SS, mean %.1f, %d balance buffers" \
    $region $count $low $high $mean $steps]
  balance_tap $region $steps
  dict set balance_counts $region $steps
}
detailed_placement
estimate_parasitics -placement
set balance_total 0
dict for {region window} [tap_windows] {
  set steps [dict get $balance_counts $region]
  set step $balance_step
  if {$steps > 0} {
    set step [expr {max(5.0, ([lindex $window 2] - [lindex [dict get $first_windows $region] 2]) / $steps)}]
  }
  set steps [expr {max(0, $steps + int(floor(($latest - [lindex $window 2]) / $step)))}]
  if {$steps != [dict get $balance_counts $region]} {
    balance_tap $region $steps
  }
  dict set balance_counts $region $steps
  puts [format "cts: tap %-7s %.1f ps a balance buffer, %d balance buffers" $region $step $steps]
  incr balance_total $steps
}
detailed_placement
estimate_parasitics -placement
set low_all 1e9
set high_all 0
dict for {region window} [tap_windows] {
  lassign $window low mean high count
  set low_all [expr {min($low_all, $low)}]
  set high_all [expr {max($high_all, $high)}]
  puts [format "cts: tap %-7s balanced, %.1f to %.1f ps at SS, mean %.1f" $region $low $high $mean]
}
puts [format "cts: %d balance buffers, taps' registers %.1f to %.1f ps at SS" $balance_total $low_all $high_all]

# SRAM CHAINS
# Delay buffers bring each SRAM clock pin into the registers' window, near its early edge, since an early SRAM
# clock helps both the read paths, which leave the macro 218 ps after its clock at SS, and the 50 ps hold of its
# inputs. The chain is set from the first measurement and set again with the measured step.
set register_window [late_window [lmap pin [register_clock_pins [$core_root_net getName]] {
  if {[string match */clk [get_full_name $pin]]} continue else { set pin }
}]]
set sram_target [expr {[lindex $register_window 0] + $sram_lead}]
puts [format "cts: core registers %.1f to %.1f ps at SS, SRAM clock pins aimed at %.1f ps" \
  [lindex $register_window 0] [lindex $register_window 2] $sram_target]
detailed_placement
estimate_parasitics -placement
set sram_bare {}
set sram_counts {}
foreach entry $sram_drivers {
  lassign $entry iterm name region
  set arrival [late_arrival [[$iterm getInst] getName]/clk slow]
  set steps [expr {max(1, 1 + int(round(($sram_target - $arrival) / $balance_step)))}]
  lassign [[$block findInst clock_tap_$region] getLocation] x y
  delay_chain sram_clock_delay_$name $balance_master [$block findNet [dict get $branch_nets $region]] \
    [[$block findInst $name] findITerm A] $steps [micron $x] [micron $y]
  dict set sram_bare $name $arrival
  dict set sram_counts $name $steps
}
detailed_placement
estimate_parasitics -placement
foreach entry $sram_drivers {
  lassign $entry iterm name region
  set bare [dict get $sram_bare $name]
  set steps [dict get $sram_counts $name]
  set step $balance_step
  if {$steps > 1} {
    set step [expr {max(5.0, ([late_arrival [[$iterm getInst] getName]/clk slow] - $bare) / ($steps - 1))}]
  }
  set new_steps [expr {max(1, 1 + int(round(($sram_target - $bare) / $step)))}]
  if {$new_steps != $steps} {
    lassign [[$block findInst clock_tap_$region] getLocation] x y
    delay_chain sram_clock_delay_$name $balance_master [$block findNet [dict get $branch_nets $region]] \
      [[$block findInst $name] findITerm A] $new_steps [micron $x] [micron $y]
  }
  dict set sram_counts $name $new_steps
}

global_connect
detailed_placement
estimate_parasitics -placement
dict for {region window} [tap_windows] {
  lassign $window low mean high count
  puts [format "cts: tap %-7s balanced again, %d balance buffers, %.1f to %.1f ps at SS" $region \
    [dict get $balance_counts $region] $low $high]
}
foreach entry $sram_drivers {
  lassign $entry iterm name region
  set macro [[$iterm getInst] getName]
  puts [format "cts: %s/clk on branch %s, %.1f ps at SS without delay buffers, %d delay buffers, %.1f ps at SS" \
    $macro $region [dict get $sram_bare $name] [dict get $sram_counts $name] [late_arrival $macro/clk slow]]
}

# Every cell placed by the script is fixed where it stands and kept from changes. The core clock's mux is only
# fixed, since the scan clock stage puts a delay line on its scan_clk input.
set hand_placed [lmap inst [$block getInsts] {
  if {[regexp {^(clock_port_buffer|sram_clock_driver|sram_clock_delay|clock_balance)_} [$inst getName]]} {
    $inst getName
  } else continue
}]
foreach name [concat [list [$clock_mux getName]] $hand_placed] {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $hand_placed]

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

# CLOCK TRUNK FIGURES
# Output arrival of every trunk cell, feed first and then branch by branch, with the distance from the cell
# before it
proc trunk_figures {names} {
  set block [ord::get_db_block]
  set previous ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set output "$name/[[[$inst getFirstOutput] getMTerm] getName]"
    set distance [expr {$previous eq "" ? 0.0 : (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / 1000.0}]
    puts [format "cts: stage %-28s %-20s at (%.1f, %.1f), %.1f um from the last, output %.1f ps at SS, %.1f ps at FF" \
      $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance \
      [late_arrival $output slow] [late_arrival $output fast]]
    set previous [list $x $y]
  }
}

set feed_cells [lsearch -all -inline -glob $trunk_cells clock_feed_*]
trunk_figures [concat clock_port_buffer_core_clk [list [$clock_mux getName]] $feed_cells clock_root]
dict for {region net} $tap_nets {
  set names [dict get $branch_cells $region]
  foreach inst [$block getInsts] {
    if {[string match clock_balance_${region}_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  trunk_figures [concat clock_root $names clock_tap_$region]
  lassign [late_window [register_clock_pins $net]] low mean high count
  puts [format "cts: tap %-7s %5d registers, %.1f to %.1f ps at SS, mean %.1f" $region $count $low $high $mean]
}

# PORT REGISTERS
# The port budgets count from the mean arrival at the core clock's registers.
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports {link_in_data[*] link_in_valid link_out_credit}] -endpoints_only] \
               [get_fanin -to [get_ports {tx_data[*] link_out_data[*] link_out_valid link_in_credit}] -startpoints_only]] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    continue
  }
  if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell]/CLK 1
  }
}
set core_register_pins [lsearch -all -inline -not -glob [lmap pin [register_clock_pins [$core_root_net getName]] \
  { get_full_name $pin }] */clk]
# The mean is taken over every tenth register, which keeps the report short.
foreach corner {slow fast} {
  set sum 0.0
  set count 0
  foreach pin [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7 skip8 skip9} $core_register_pins { set pin }] {
    set arrival [late_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set mean [expr {$sum / max(1, $count)}]
  set worst 0.0
  set worst_pin none
  foreach pin [dict keys $port_registers] {
    set arrival [late_arrival $pin $corner]
    if {$arrival eq ""} {
      puts "cts: no clock arrival at port register $pin"
      continue
    }
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  puts [format "cts: %s mean core register arrival %.1f ps, %d port registers, farthest %+.1f ps (%s)" $corner $mean \
    [dict size $port_registers] $worst $worst_pin]
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so only an explicit request buffers its net.
buffer_held_inputs
report_corner_slacks "cts before repair"

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
set setup_seconds [expr {[clock seconds] - $start}]

# HOLD REPAIR
# New cells are counted by the endpoint that they pad: an SRAM input pin or an RX input register.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The repair is held to 7% of the instances in new cells. Where setup is short before it, it pads every end, and
# the 15,700 cells that it put in on the first layout of this netlist overflowed the upper tier's channels at
# global route. The route stage and the routed ECO pad what is left, on routed wires.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 7 -warn_on_max_buffer_count

# SCAN ENABLE TREE, SECOND PASS
# Setup repair rebuilt parts of the scan enable tree with small inverters (one INVx1 drove 12 SE pins at 0.6 ns
# in run 005), since the held net carries no timing. The tree is buffered again and then kept from later repairs.
buffer_held_inputs
set scan_enable_cells {}
set scan_enable_nets {}
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend scan_enable_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend scan_enable_cells [$inst getName]
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
detailed_placement
check_placement
global_connect
set_dont_touch [get_nets $scan_enable_nets]
set_dont_touch [get_cells $scan_enable_cells]
puts "cts: scan enable tree of [llength $scan_enable_cells] buffers and inverters, [llength $scan_enable_nets] nets"
set hold_seconds [expr {[clock seconds] - $start}]
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers "cts"
assign_trunk_rule
write_db $pnr_dir/cts.odb

set rx_input_registers {}
dict for {lane iterms} $lane_input_pins {
  foreach iterm $iterms {
    dict set rx_input_registers [[$iterm getInst] getName] 1
  }
}
set counts {sram 0 rx_data 0 other 0}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set kind other
  set front [list $inst]
  set seen 0
  while {[llength $front] && $seen < 64} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    incr seen
    set output [$current getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        set kind sram
      } elseif {[dict exists $rx_input_registers [$load_inst getName]]} {
        set kind rx_data
      } elseif {![dict exists $before [$load_inst getName]]} {
        lappend front $load_inst
      }
    }
  }
  dict incr counts $kind
}
puts "cts: hold cells by endpoint: $counts"

# REPORTS
estimate_parasitics -placement
report_design_area
report_corner_slacks cts
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "cts: tree $tree_seconds s, with setup repair $setup_seconds s, with hold repair $hold_seconds s"
