set final $::env(FINAL_OUTPUT)

# FILL
# Filler cells only, in all three thresholds so that each gap takes the
# implant of its neighbours. Decap cells added after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# RESULTS
# Written before extraction, which drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $physical $final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef

# ROUTING CHECK
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
