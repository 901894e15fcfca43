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

# CLOCK TREES
# The tree builder starts at the clock ports and balances the branches behind the clock gates against the rest.
# No tree is delayed to spare hold cells on crossings, since the crossings carry no hold check.
# The tree is built from SLVT buffers, since at 13 to 15 levels the buffer delay is most of the insertion delay.
# They are about 2,500 cells, a small part of the SLVT share.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_skew 40
set sink_slew 75
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew $tree_skew \
  -max_sink_slew $sink_slew -no_tree_balance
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
