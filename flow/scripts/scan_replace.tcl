source $::env(FLOW_DIR)/scripts/open.tcl

# SCAN FLOP REPLACEMENT
# Every functional flop becomes the scan flop of the same drive and Vt, which
# keeps QN and its polarity. The reset synchronizers' DFFASRHQNx1 have no scan
# twin and stay off the chains. SI is tied to the flop's own QN until the
# chains are stitched, so that no input floats and the flop holds in shift.
# A scan flop takes over its flop's name and any placement that the floorplan
# gave it.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

global_connect

# CHECK
set functional 0
set synchronizer 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF*QN* $master_name] && ![string match DFFASRHQN* $master_name]} {
    incr functional
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr synchronizer
  }
}
puts "scan flops: $replaced replaced, $synchronizer reset synchronizer flops kept"
if {$functional > 0} {
  error "$functional functional flops have no scan flop"
}

write_db $::env(WORK_DIR)/scan.odb
