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
# Cells draw their typical-corner power with the activity that the timer
# propagates from its default at the inputs, since the final netlist has no
# workload activity of its own. The SRAM macros draw the specification's
# figures in place of their Liberty power. A slice in the top draws nothing
# here: the chip's M8 feeds its supply pins directly, and its own run counts
# its drop from there, so the top's share is its own cells' drop.
set macro_mw {fakeram_256x128 2.0 fakeram7_64x256 2.0 fakeram_256x64 1.0 fakeram_32x46 0.4 ecs_slice 0.0}
set out [open $::env(IR_OUTPUT).power w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} { error "levels IR: no power figure for macro $master" }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  puts $out "[$inst getName] $master [dict get $macro_mw $master]"
}
close $out
report_power > $::env(IR_OUTPUT).cells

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
