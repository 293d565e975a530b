# SCAN SWAP
# Every plain flop becomes the scan flop of the same size, edge and threshold
# (DFFHQNx1 to SDFHx1), placed and wired as before, with SE on scan_en. The
# reset synchronizers keep their asynchronous-clear flops.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])u_sync[^./]*[./]stage} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set fence_group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$fence_group ne "NULL"} {
    $fence_group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept synchronizer flops kept"
