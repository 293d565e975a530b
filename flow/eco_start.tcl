# START NETLIST
# The routed database's own netlist, without taps and fill, is the side of
# the comparison that the patch edits.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_START_NETLIST)
