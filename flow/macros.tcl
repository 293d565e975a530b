source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIND MACROS
# Heap macros sit in u_pipe[p] ... u_eheap or u_fheap, flow-table banks in u_pipe[p] ... u_table;
# the level comes from the master, and level-3 macros and banks are numbered in name order. A flat
# netlist keeps the brackets of the hierarchy escaped.
set heap_pattern {^u_pipe\\?\[([0-9]+)\\?\][./].*u_([ef])heap[./]}
set table_pattern {^u_pipe\\?\[([0-9]+)\\?\][./].*u_table[./]}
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
  if {$level eq "table" && [regexp $table_pattern $name -> p]} {
    lappend found($p,table) $name
  } elseif {$level ne "table" && [regexp $heap_pattern $name -> p heap]} {
    lappend found($p,$level\_$heap) $name
  } else {
    error "macro $name ($master) matches no pipeline pattern"
  }
}

array set expected {leaf_e 1 leaf_f 1 l4_e 1 l4_f 1 l3_e 3 l3_f 3 table 2}
array unset macro
for {set p 0} {$p < $pipelines} {incr p} {
  foreach role [array names expected] {
    set names [lsort [expr {[info exists found($p,$role)] ? $found($p,$role) : {}}]]
    if {[llength $names] != $expected($role)} {
      error "pipeline $p has [llength $names] $role macros, expected $expected($role)"
    }
    if {$expected($role) == 1} {
      set macro($p,$role) [lindex $names 0]
    } else {
      for {set i 0} {$i < $expected($role)} {incr i} { set macro($p,$role$i) [lindex $names $i] }
    }
  }
}
if {[llength [array names found]] != 7 * $pipelines} { error "macros found for pipelines beyond $pipelines" }

# PLACEMENT GRID
# Macro pins are on M4 at multiples of the M4 pitch from the macro's origin, so the origin steps by that
# pitch in y and by a site in x.
set pin_step $::floorplan(pin_step)
set site_step $::floorplan(site_width)

proc place_sram {name x y orient} {
  upvar 1 pin_step pin_step site_step site_step macro_halo macro_halo dbu dbu block block
  set x [expr {floor($x / $site_step + 1e-6) * $site_step}]
  set y [expr {floor($y / $pin_step + 1e-6) * $pin_step}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

lassign [macro_size fakeram_256x128] leaf_w leaf_h
lassign [macro_size fakeram7_64x256] l4_w l4_h
lassign [macro_size fakeram_256x64] table_w table_h
lassign [macro_size fakeram_32x46] l3_w l3_h
set h $macro_halo
set H $::floorplan(die_h)
set l3_step $::floorplan(l3_step)

set x_leaf_e 0.0
set x_l4_e [expr {$::floorplan(l4_e_x) + $h}]
set x_l4_f [expr {$::floorplan(l4_f_x) + $h}]
set x_l3_f [expr {$x_l4_f + $l4_w - $l3_w}]
set x_leaf_f [expr {$::floorplan(leaf_f_x) + $h}]
set x_table_p0 [expr {$::floorplan(table_x) + $h}]
set x_table_p1 [expr {$::floorplan(die_w) - $table_w}]

# P0, BOTTOM EDGE
place_sram $macro(0,leaf_e) $x_leaf_e 0 MY
place_sram $macro(0,l4_e) $x_l4_e 0 R0
place_sram $macro(0,l4_f) $x_l4_f 0 MY
place_sram $macro(0,leaf_f) $x_leaf_f 0 R0
for {set i 0} {$i < 3} {incr i} {
  set y [expr {$l4_h + 2 * $h + $i * $l3_step}]
  place_sram $macro(0,l3_e$i) $x_l4_e $y R0
  place_sram $macro(0,l3_f$i) $x_l3_f $y MY
}

# P1, TOP EDGE
place_sram $macro(1,leaf_e) $x_leaf_e [expr {$H - $leaf_h}] MY
place_sram $macro(1,l4_e) $x_l4_e [expr {$H - $l4_h}] R0
place_sram $macro(1,l4_f) $x_l4_f [expr {$H - $l4_h}] MY
place_sram $macro(1,leaf_f) $x_leaf_f [expr {$H - $leaf_h}] R0
for {set i 0} {$i < 3} {incr i} {
  set y [expr {$H - $l4_h - 2 * $h - $l3_h - $i * $l3_step}]
  place_sram $macro(1,l3_e$i) $x_l4_e $y R0
  place_sram $macro(1,l3_f$i) $x_l3_f $y MY
}

# FLOW TABLES
# P0's banks stand in the zone above the strip and face the arm, P1's at the end of the arm face back
# along it.
place_sram $macro(0,table1) $x_table_p0 [expr {$H - $table_h}] MY
place_sram $macro(0,table0) $x_table_p0 [expr {$H - 2 * $table_h - 2 * $h}] MY
place_sram $macro(1,table1) $x_table_p1 [expr {$H - $table_h}] R0
place_sram $macro(1,table0) $x_table_p1 [expr {$H - 2 * $table_h - 2 * $h}] R0

# ROWS AROUND MACROS
# Row pieces narrower than a channel would get no tap, so they go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_min
