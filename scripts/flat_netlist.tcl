# DESIGN
# The top's final netlist with every slice resolved by the slice's own final
# netlist, written as one flat module for the netlist testbenches.
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST)] {
  if {![file exists $file]} { error "flat netlist: missing $file" }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set instances [[ord::get_db_block] getInsts]
foreach inst $instances {
  if {[[$inst getMaster] getName] eq $::env(FLAT_BLOCK)} { error "flat netlist: [$inst getName] is left a block" }
}
set instances [llength $instances]
write_verilog $::env(FLAT_NETLIST)
puts "flat netlist: $instances instances written to $::env(FLAT_NETLIST)"
