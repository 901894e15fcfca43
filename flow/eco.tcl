source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set mode [setting_from_env ECO_MODE func]
set input [setting_from_env ECO_INPUT route]
set output [setting_from_env ECO_OUTPUT eco]
read_db $pnr_dir/$input.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $repo_dir/tools/pnr_hooks.tcl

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

# ECO ON THE ROUTED DESIGN
# The last misses are repaired on extracted wires, and only the nets that the repair touches are routed again.
# Shift mode runs first, for the hold of the crossings and the scan outputs, which functional mode does not
# time; functional mode runs last, so that its setup, hold and slew have the final say.
set start [clock seconds]
set rules_file $platform_dir/rcx_patterns.rules
set before [llength [[ord::get_db_block] getInsts]]

# The scan enable tree was kept from the repairs of the tree stage. The place-and-route tool's timer gives the
# loads of a net held by case analysis almost no slew, where sign-off's gives their full slew (run 006: 669 SE pins
# over the 0.32 ns limit at SS, worst 1.187 ns, and six pins at 0.33 ns on the test_mode net). The functional
# round therefore frees scan_en and test_mode, which have no budget in this mode, and releases the scan enable
# tree, so that the slew repair sees and buffers them on the extracted wires. scan_clk stays held, since it is a
# clock. The repair keeps 10% of each slew limit in hand.
# In shift mode the APB and scan inputs reach registers whose scan_clk arrives well after the mean arrival that
# their budgets count from. Sign-off saw five such ends 0.1 to 5.5 ps short of hold at SS where this repair had
# met them with 3 ps in hand (run 008), so shift mode keeps 12 ps.
set hold_margin [dict get {func 3 shift 12} $mode]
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
repair_on_routes $rules_file $hold_margin $slew_margin

puts "eco $mode: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
puts "eco $mode: [expr {[clock seconds] - $start}] s"

# Extraction drops the router's patches, so the database is written first.
write_db $pnr_dir/$output.odb
extract_parasitics -for_timing -ext_model_file $rules_file
report_corner_slacks "eco $mode: after"
report_check_types -max_slew -max_capacitance -violators
