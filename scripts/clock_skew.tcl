proc fail {message} {
  puts stderr "clock skew: $message"
  exit 2
}

foreach name {TECH_LEF SC_LEF LIB_FILES FAST_LIB_FILES SDC_FILE SKEW_INPUT SKEW_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# DESIGN
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  if {[file extension $::env(SKEW_INPUT)] eq ".def"} {
    read_def $::env(SKEW_INPUT)
  } else {
    read_db $::env(SKEW_INPUT)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(PLATFORM_DIR)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} message]} {
  fail $message
}

# SINKS
# A sink is an edge-triggered register clock pin. Macros and clock gates
# are left out, as for the port budgets.
proc sinks {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# Latency of the rising edge, midway between early and late, in ps.
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no rising arrival of [get_name $clock] at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

# A clock port that drives registers directly has no tree.
proc check_tree {clock} {
  foreach port [get_property $clock sources] {
    set direct 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
      if {[get_property $pin is_register_clock]} {
        incr direct
      }
    }
    if {$direct > 1} {
      fail "[get_full_name $port] drives $direct register clock pins with no tree between"
    }
  }
}

# PORT REGISTERS
proc port_registers {} {
  set pins {}
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      foreach pin [get_pins -of_objects [$end instance] -filter "is_register_clock"] {
        dict set pins [get_full_name $pin] [get_full_name $port]
      }
    }
  }
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      foreach pin [get_pins -of_objects [$start instance] -filter "is_register_clock"] {
        dict set pins [get_full_name $pin] [get_full_name $port]
      }
    }
  }
  return $pins
}

# MEASURE
set report [open $::env(SKEW_REPORT) w]
set misses 0
if {[catch {
  set at_ports [port_registers]
  puts $report [format "%-6s %-10s %7s %9s %9s %9s %9s %6s %9s %9s  %s" \
    corner clock sinks min_ps mean_ps max_ps skew_ps ports offset_ps limit_ps worst_port_register]
  foreach clock [all_clocks] {
    check_tree $clock
    set pins [sinks $clock]
    if {![llength $pins]} {
      fail "[get_name $clock] reaches no register"
    }
    # Port registers may lie 5% of the period or 30 ps from the mean, whichever is more.
    set limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
    foreach corner {slow fast} {
      set times [dict create]
      foreach pin $pins {
        dict set times [get_full_name $pin] [latency $pin $clock $corner]
      }
      set values [dict values $times]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set worst 0.0
      set worst_pin "-"
      set ports 0
      dict for {name time} $times {
        if {![dict exists $at_ports $name]} continue
        incr ports
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin $name
        }
      }
      puts $report [format "%-6s %-10s %7d %9.1f %9.1f %9.1f %9.1f %6d %9.1f %9.1f  %s" \
        $corner [get_name $clock] [llength $values] $low $mean $high [expr {$high - $low}] $ports $worst $limit $worst_pin]
      if {$worst > $limit} {
        incr misses
      }
    }
  }
} message]} {
  close $report
  fail $message
}
close $report

if {$misses} {
  puts stderr "clock skew: $misses clock and corner pairs have port registers beyond the limit ($::env(SKEW_REPORT))"
  exit 1
}
