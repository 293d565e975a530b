lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 8

# UNITS
# Logic is optimized over the module borders as in the flat run, and each
# cell is then counted in the module that it came from.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
synthesize

# RESULTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/units.rpt
