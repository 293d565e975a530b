# LIBRARIES
# One corner a session, so that no corner's delays leak into another's.
set corner $::env(FLAT_CORNER)
set libs [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
# The top's netlist with every slice resolved by the slice's own netlist, and
# each copy's parasitics read under its instance.
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {![file exists $file]} { error "flat timing: missing $file" }
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# The trees are built, so port delays count from the mean clock arrival at
# the registers of the whole derivative.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints know no SRAM. Inside the slices the macros keep the
# derate that the slice's own constraints give their typical-only views.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# REPORTS
set report $::env(FLAT_REPORT)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} { error "flat timing: no $kind path found" }
set worst [get_property [lindex $paths 0] slack]
set out [open $report w]
puts $out [format "%s %s %s %.1f" $kind $::env(FLAT_MODE) $corner $worst]
close $out
report_checks -path_delay $check -group_path_count 10 -format end > $report.ends
report_checks -path_delay $check -fields {fanout cap slew} -digits 1 > $report.path
report_check_types -max_slew -max_capacitance -violators > $report.electrical
puts [format "flat timing: %s %s %s worst slack %.1f ps" $kind $::env(FLAT_MODE) $corner $worst]
