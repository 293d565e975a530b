# DESIGN
foreach name {IR_DATABASE IR_SDC IR_SPEF IR_SOURCES IR_OUTPUT IR_LIB_FILES} {
  if {![info exists ::env($name)]} { error "levels IR: $name is not set" }
}
foreach file [list $::env(IR_DATABASE) $::env(IR_SDC) $::env(IR_SPEF) $::env(IR_SOURCES)] {
  if {![file exists $file]} { error "levels IR: missing $file" }
}
read_db $::env(IR_DATABASE)
foreach lib $::env(IR_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)

# POWER
# Two power models. With IR_INSTANCE_POWER, every instance draws what the
# level's own sign-off run gave it for the workload (power/instances.tsv), as
# sign-off's IR check uses it. Without it, the cells draw their
# typical-corner power with the activity that the timer propagates from its
# default at the inputs, since the final netlist carries no workload
# activity, and the SRAM macros draw the specification's figures in place of
# their Liberty power. A slice in the top draws nothing: the chip's M8 feeds
# its supply pins directly and its own analysis counts its drop from there,
# so the top's share is its own cells' drop.
report_power > $::env(IR_OUTPUT).cells
if {[info exists ::env(IR_INSTANCE_POWER)]} {
  set table [open $::env(IR_INSTANCE_POWER)]
  if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "levels IR: $::env(IR_INSTANCE_POWER) has another header"
  }
  set total 0.0
  set count 0
  while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name master internal switching leakage power
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
    incr count
  }
  close $table
  if {$count != [llength [[ord::get_db_block] getInsts]]} {
    error "levels IR: $::env(IR_INSTANCE_POWER) lists $count instances, not the layout's"
  }
  puts "levels IR: [format %.2f [expr {$total * 1e3}]] mW from $::env(IR_INSTANCE_POWER)"
} else {
  set macro_mw {fakeram_256x128 2.0 fakeram7_64x256 2.0 fakeram_256x64 1.0 fakeram_32x46 0.4 ecs_slice 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_mw $master]} { error "levels IR: no power figure for macro $master" }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# FEED POINTS
# Where the chip's M8 straps cross the M7 straps, as the sign-off
# configuration lists them. Each source is a 0.5 um square at the typical
# supply.
set supply 0.7
set text [read [open $::env(IR_SOURCES)]]
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {![regexp "sources.$net = \\\[(\[^\n\]*)\\\]" $text -> points]} {
    error "levels IR: no sources of $net in $::env(IR_SOURCES)"
  }
  set file $::env(IR_OUTPUT).$net.vsrc
  set vsrc [open $file w]
  foreach {match x y} [regexp -all -inline {\["M7", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    puts $vsrc "$x,$y,0.5,$volts"
  }
  close $vsrc
  if {![file size $file]} { error "levels IR: no feed point of $net in $::env(IR_SOURCES)" }
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_OUTPUT).$net.csv
}
