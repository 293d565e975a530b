# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".def"} {
  read_def $stage_input
} else {
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# STEPS
foreach step $::env(STAGE_STEPS) {
  source $step
}

# RESULTS
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
