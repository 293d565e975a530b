# DESIGN
# The flat derivative as the flat timing reads it, at SS only.
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)] {
  if {![file exists $file]} { error "levels clock: missing $file" }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# CLOCK PINS
# Every edge-triggered clock pin of a register or macro, by level. Clock
# gates are left out, as in the block's skew check.
proc level_of {name} {
  if {[regexp {^u_slice\[(\d)\]/} $name -> copy]} { return "u_slice\[$copy\]" }
  return top
}

proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue
    lappend pins [list $pin register [level_of [get_full_name $pin]]]
  }
  return $pins
}

# The SRAM macros' clock pins.
proc macro_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    lappend pins [list $pin macro [level_of [get_full_name $pin]]]
  }
  return $pins
}

# Latency of the rising edge, midway between early and late, in ps.
proc latency {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "levels clock: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port.
proc port_registers {} {
  set names [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    dict set names [get_full_name [$end instance]] [get_full_name [get_property $path startpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set names [get_full_name [$start instance]] [get_full_name [get_property $path endpoint]]
  }
  return $names
}

# MEASURE
set at_ports [port_registers]
set report [open $::env(CLOCK_REPORT) w]
set pin_report [open $::env(CLOCK_REPORT).pins w]
puts $report [format "%-10s %-10s %-8s %7s %9s %9s %9s %9s" clock level kind pins min_ps mean_ps max_ps spread_ps]
set misses 0
foreach clock [all_clocks] {
  set pins [clock_pins $clock]
  if {![llength $pins]} { error "levels clock: [get_name $clock] reaches no register" }
  if {[get_name $clock] eq "core_clk"} {
    set macros [macro_pins]
    if {[llength $macros] != 48} { error "levels clock: [llength $macros] SRAM clock pins, not 48" }
    lappend pins {*}$macros
  }
  set groups [dict create]
  foreach item $pins {
    lassign $item pin kind level
    set time [latency $pin $clock]
    puts $pin_report [format "%s %s %s %s %.1f" [get_name $clock] $level $kind [get_full_name $pin] $time]
    dict lappend groups "$level $kind" $time
    dict lappend groups "all $kind" $time
    if {$kind eq "register"} {
      dict set registers [get_full_name [$pin instance]] $time
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] {*}$group \
      [llength $times] $low $mean $high [expr {$high - $low}]]
  }

  # Port registers may lie 5% of the period or 30 ps from the mean of all
  # registers of their clock, whichever is more.
  set all [dict get $groups "all register"]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
  set worst 0.0
  set worst_name -
  set count 0
  dict for {name time} $registers {
    if {![dict exists $at_ports $name]} continue
    incr count
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_name "$name ([dict get $at_ports $name])"
    }
  }
  if {!$count} { error "levels clock: no port register on [get_name $clock]" }
  puts $report [format "%-10s port registers %d, farthest %.1f ps from the mean %.1f ps, limit %.1f ps: %s" \
    [get_name $clock] $count $worst $mean $limit $worst_name]
  if {$worst > $limit} {
    puts $report "MISS [get_name $clock] port register $worst_name lies [format %.1f $worst] ps from the mean"
    incr misses
  }
  set registers [dict create]
}
close $pin_report
close $report
puts "levels clock: $misses misses"
if {$misses} { exit 1 }
