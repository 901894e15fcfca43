source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $pnr_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SCAN SWAP
# Each plain flop becomes its scan twin of the same drive and threshold voltage. Until the chains are
# stitched the scan input follows the data input, so shift mode captures the same as functional mode.
# The reset synchronizers keep their flops, which have no scan twin anyway.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $scan_swap_pattern $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *${scan_swap_skip}* $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster [format $scan_swap_target $drive $vt]]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {[dict exists $nets D]} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"

write_db $pnr_dir/scan_swap.odb
