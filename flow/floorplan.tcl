source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lane_clocks [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^rx_clk\\?\[}]]
if {$lane_clocks != $lanes} {
  error "floorplan: the netlist has $lane_clocks lanes, the settings $lanes"
}

# AREA FROM THE NETLIST
# Flops are counted at the size of their scan twin, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp $scan_swap_pattern [$master getName] -> drive vt]
      && ![string match *${scan_swap_skip}* [$inst getName]]} {
    set twin [$db findMaster [format $scan_swap_target $drive $vt]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr swapped
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %.1f um2 of cells (%d flops at scan size), %.1f um2 in %d macros" \
  $cell_area $swapped $macro_area $macro_count]

# FROZEN DIE
set site [[$db findMaster $tap_master] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $die_size die_width die_height
if {$die_width * $die_height > $die_area_limit} {
  error [format "floorplan: die %.3f x %.3f um exceeds the outline of %.0f um2" $die_width $die_height $die_area_limit]
}

# The lower tier of macros must fit under the keep-out with a south band below it.
set macro_height 0.0
foreach name $macro_masters {
  set macro_height [expr {max($macro_height, double([[$db findMaster $name] getHeight]) / $dbu)}]
}
set tier_share [expr {$keepout_centre_y_share - $keepout_height_share / 2}]
set least_height [expr {($core_margin + $south_band_min + $macro_height + $macro_halo + $macro_grid_y) / $tier_share}]
if {$die_height < $least_height} {
  error [format "floorplan: die height %.2f um leaves no south band under the lower tier (%.2f um needed)" \
    $die_height $least_height]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $tracks_script

# TSV KEEP-OUT
# Snapped outwards to whole sites and rows, so that it is never smaller than the specification's.
set keepout_x0 [expr {floor(($keepout_centre_x_share - $keepout_width_share / 2) * $die_width / $site_width) * $site_width}]
set keepout_x1 [expr {ceil(($keepout_centre_x_share + $keepout_width_share / 2) * $die_width / $site_width) * $site_width}]
set keepout_y0 [expr {floor(($keepout_centre_y_share - $keepout_height_share / 2) * $die_height / $row_height) * $row_height}]
set keepout_y1 [expr {ceil(($keepout_centre_y_share + $keepout_height_share / 2) * $die_height / $row_height) * $row_height}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $keepout -layer [$layer getName]
  }
}

# Rows that cross the keep-out and its halo are split into their parts either side of it. The halo keeps
# the rows beside it clear of the rails that its obstructions cut.
set halo_x [expr {ceil($macro_halo / $site_width - 1e-9) * $site_width}]
set halo_y [expr {ceil($macro_halo / $row_height - 1e-9) * $row_height}]
set cut_x0 [expr {round(($keepout_x0 - $halo_x) * $dbu)}]
set cut_x1 [expr {round(($keepout_x1 + $halo_x) * $dbu)}]
set cut_y0 [expr {round(($keepout_y0 - $halo_y) * $dbu)}]
set cut_y1 [expr {round(($keepout_y1 + $halo_y) * $dbu)}]
set site_step [$site getWidth]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_step}]
  if {$row_y >= $cut_y1 || $row_y + [$site getHeight] <= $cut_y0} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x0 - $row_x) / $site_step}]
  set east_sites [expr {($row_end - $cut_x1) / $site_step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $cut_x1 $row_y $orient HORIZONTAL $east_sites $site_step
  }
}

set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, keep-out %.3f %.3f %.3f %.3f, utilization %.4f" \
  $die_width $die_height $core_area {*}$keepout $utilization]

write_db $pnr_dir/floorplan.odb
