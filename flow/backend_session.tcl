# LIBRARIES
# Setup is timed at the slow corner and hold at the fast one, both in one
# session. Timing views take one corner a session.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set corners [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : "slow fast"}]
set corner_libs [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
# A stage's own parasitics are read ahead of the constraints when given,
# because the port budgets pick their reference register as the SDC is read
# and must pick it on the extracted wires.
read_db $::env(STAGE_INPUT)
if {[info exists ::env(STAGE_PARASITICS)]} {
  read_spef $::env(STAGE_PARASITICS)
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated on M5, the lowest layer that clock trunks use.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# STEPS
foreach step $::env(STAGE_STEPS) {
  source $step
}

# RESULTS
if {[info exists ::env(STAGE_OUTPUT)]} {
  write_db $::env(STAGE_OUTPUT).odb
  if {[info exists ::env(STAGE_DEF)] && $::env(STAGE_DEF)} {
    write_def $::env(STAGE_OUTPUT).def
  }
}
