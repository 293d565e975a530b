lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, three thresholds, macros last: the first library sets the units.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# REGISTERS
# Registers stay one to one with the RTL, so that the register-by-register
# comparison and the scan chains see each of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 8

# DESIGN
# A level above hardened blocks names them in SYNTH_BLACKBOXES: their modules
# stay instances, timed by their Liberty views where these are read.
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
}
read_rtl -top $::env(DESIGN_NAME) {*}$blackboxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
# High effort met the clock that the default effort missed by 4.2%. The ECO's
# patched RTL is built at low effort (ECO_SYNTH_RUN), whose cones come out
# smallest to copy.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
synthesize -effort $effort -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$::env(DESIGN_NAME).v
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
