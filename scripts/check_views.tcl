# Usage: openroad -exit scripts/check_views.tcl, with VIEW_SIDE (flat or model), CORNER (SS, TT or FF),
# VIEW_SDC and REPORT, and LAYOUT_DEF and SPEF_FILE (flat) or MODEL_LIB, MODEL_LEF and MODEL_WRAPPER (model).
# Writes the worst setup and hold slack at every port that the view SDC gives a clock.
source [file join [file dirname [info script]] .. flow settings.tcl]
set side [setting_from_env VIEW_SIDE flat]
set corner [setting_from_env CORNER SS]
set view_sdc [setting_from_env VIEW_SDC $repo_dir/views/ogma_llr_func.sdc]
set report_file [setting_from_env REPORT ""]

set corner_libs [lmap lib $slow_libs { string map [list _SS_nldm_ _${corner}_nldm_] $lib }]
foreach file [concat $view_sdc $corner_libs] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# DESIGN
if {$side eq "flat"} {
  set def_file [setting_from_env LAYOUT_DEF $pnr_dir/final.def]
  set spef_file [setting_from_env SPEF_FILE $repo_dir/build/views/ogma_llr_$corner.spef]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_def $def_file
  read_spef $spef_file
} elseif {$side eq "model"} {
  read_lef $tech_lef
  read_lef [setting_from_env MODEL_LEF $repo_dir/views/ogma_llr.lef]
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_liberty [setting_from_env MODEL_LIB $repo_dir/views/ogma_llr_$corner.lib]
  read_verilog [setting_from_env MODEL_WRAPPER ""]
  link_design ogma_llr_wrapper
} else {
  error "unknown side $side"
}

# CONSTRAINTS
# The view SDC is run in a child interpreter: its clocks and case analysis are applied as written, and each
# port that it budgets gets its clock with no delay outside. Derates, uncertainty and exceptions are left out, as
# they are from the timing model, and so is the driving cell of the clock ports. The other inputs get the SDC's
# driving cell and the outputs its load.
set port_clocks [dict create]

proc record_port_delay {args} {
  global port_clocks
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set port_clocks [get_full_name $port] $clock 1
  }
}

proc pass_names {args} {
  return [lindex $args end]
}

set sdc [interp create]
foreach command {create_clock set_case_analysis get_ports get_clocks all_clocks all_inputs all_outputs} {
  interp alias $sdc $command {} $command
}
foreach command {set_input_delay set_output_delay} {
  interp alias $sdc $command {} record_port_delay
}
foreach command {get_pins get_cells get_lib_cells} {
  interp alias $sdc $command {} pass_names
}
foreach command {set_propagated_clock set_clock_uncertainty set_timing_derate set_max_delay set_false_path
                 set_driving_cell set_load} {
  interp alias $sdc $command {} pass_names
}
$sdc eval [list source $view_sdc]
interp delete $sdc
set_propagated_clock [all_clocks]
if {[dict size $port_clocks] == 0} {
  error "the view SDC gives no port a clock"
}

set driver_line [regexp -inline -line {^set_driving_cell .*$} [read [set channel [open $view_sdc]]]]
close $channel
set load_line [regexp -inline -line {^set_load .*$} [read [set channel [open $view_sdc]]]]
close $channel
if {![regexp {\-lib_cell (\S+) -pin (\S+)} [lindex $driver_line 0] -> driver_cell driver_pin]
    || ![regexp {^set_load (\S+)} [lindex $load_line 0] -> output_load]} {
  error "no driving cell or load in $view_sdc"
}
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs -no_clocks]
set_load $output_load [all_outputs]

dict for {name clocks} $port_clocks {
  set port [get_ports $name]
  set add {}
  foreach clock [dict keys $clocks] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $port
    } else {
      set_output_delay 0 -clock $clock {*}$add $port
    }
    set add -add_delay
  }
}

# SLACK AT THE PORTS
# A port that reaches no timed end reads a slack of 0 or INF, depending on the netlist, so it is written as none.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {[string is double -strict $slack] && abs($slack) > 1e-6 && abs($slack) < 1e20} {
    return $slack
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}

set lines {}
foreach name [lsort -dictionary [dict keys $port_clocks]] {
  set port [get_ports $name]
  lappend lines [format "%s %s %s %s" $name [join [dict keys [dict get $port_clocks $name]] ,] \
    [port_slack $port max] [port_slack $port min]]
}
set channel [open $report_file w]
puts $channel "# $side $corner"
puts $channel [join $lines "\n"]
close $channel
puts "check_views: $side $corner, [llength $lines] ports written to $report_file"
