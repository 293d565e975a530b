source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIND MACROS
# Heap macros sit in u_pipeline ... u_eheap or u_fheap, flow-table banks in
# u_pipeline ... u_table; level-3 macros and banks are numbered in name order.
set heap_pattern {^u_pipeline[./].*u_([ef])heap[./]}
set table_pattern {^u_pipeline[./].*u_table[./]}
array set level_of_master {
  fakeram_256x128 leaf
  fakeram7_64x256 l4
  fakeram_32x46 l3
  fakeram_256x64 table
}

array unset found
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists level_of_master($master)]} { error "macro $name has an unknown master $master" }
  set level $level_of_master($master)
  if {$level eq "table" && [regexp $table_pattern $name]} {
    lappend found(table) $name
  } elseif {$level ne "table" && [regexp $heap_pattern $name -> heap]} {
    lappend found($level\_$heap) $name
  } else {
    error "macro $name ($master) matches no pattern"
  }
}

array set expected {leaf_e 1 leaf_f 1 l4_e 1 l4_f 1 l3_e 3 l3_f 3 table 2}
array unset macro
foreach role [array names expected] {
  set names [lsort [expr {[info exists found($role)] ? $found($role) : {}}]]
  if {[llength $names] != $expected($role)} {
    error "the slice has [llength $names] $role macros, expected $expected($role)"
  }
  if {$expected($role) == 1} {
    set macro($role) [lindex $names 0]
  } else {
    for {set i 0} {$i < $expected($role)} {incr i} { set macro($role$i) [lindex $names $i] }
  }
}
if {[llength [array names found]] != 7} { error "macros found beyond one pipeline" }

# PLACEMENT GRID
# Macro pins are on M4 at multiples of the M4 pitch from the macro's origin,
# so the origin steps by that pitch in y and by a site in x.
set pin_step $::floorplan(pin_step)
set site_step $::floorplan(site_width)

proc place_sram {name x y orient} {
  upvar 1 pin_step pin_step site_step site_step macro_halo macro_halo dbu dbu block block
  set x [expr {floor($x / $site_step + 1e-6) * $site_step}]
  set y [expr {ceil($y / $pin_step - 1e-6) * $pin_step}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

lassign [macro_size fakeram7_64x256] l4_w l4_h
lassign [macro_size fakeram_32x46] l3_w l3_h
lassign [macro_size fakeram_256x64] table_w table_h
set h $macro_halo
set x_l4_e [expr {$::floorplan(l4_e_x) + $h}]
set x_l4_f [expr {$::floorplan(l4_f_x) + $h}]
set x_l3_f [expr {$x_l4_f + $l4_w - $l3_w}]
set x_leaf_f [expr {$::floorplan(leaf_f_x) + $h}]

# HEAP BAND
# Flush with the bottom edge, which is the die's outer edge in every copy.
place_sram $macro(leaf_e) 0 0 MY
place_sram $macro(l4_e) $x_l4_e 0 R0
place_sram $macro(l4_f) $x_l4_f 0 MY
place_sram $macro(leaf_f) $x_leaf_f 0 R0
for {set i 0} {$i < 3} {incr i} {
  set y [expr {$l4_h + 2 * $h + $i * $::floorplan(l3_step)}]
  place_sram $macro(l3_e$i) $x_l4_e $y R0
  place_sram $macro(l3_f$i) $x_l3_f $y MY
}

# FLOW TABLES
# Both banks face the status corner, bank 0 nearer to it.
place_sram $macro(table0) $::floorplan(bank_b_x) $::floorplan(bank_y) MY
place_sram $macro(table1) $::floorplan(bank_a_x) $::floorplan(bank_y) MY

# ROWS AROUND MACROS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_min
