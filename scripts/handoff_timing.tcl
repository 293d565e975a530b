# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# DESIGN
# The flow's own constraints need the clock tree flag before they are read,
# as in the flow's sessions after the tree. The hand-off SDC is read without it.
# A timing model is timed in a wrapper of its own name, with no parasitics.
read_verilog $::env(CHECK_NETLIST)
link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : $::env(DESIGN_NAME)}]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
if {$::env(CHECK_FLOW_SDC)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc path_figures {text} {
  if {[string match "*No paths found*" $text]} {
    return none
  }
  set figures {}
  foreach {label pattern} {
    slack {\n\s*(-?[0-9.]+)\s+slack \(}
    crpr {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism}
    delay {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(?:input|output) external delay}
  } {
    if {[regexp $pattern $text -> value]} {
      lappend figures $label $value
    } elseif {$label eq "slack"} {
      error "no slack in the path report:\n$text"
    }
  }
  return $figures
}

# WORST SLACK
set report [open $::env(CHECK_REPORT) w]
puts $report "sdc $::env(CHECK_SDC)"
foreach {label delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path is timed"
  }
  puts $report [format "worst %s %.3f" $label [get_property [lindex $paths 0] slack]]
}

# PARASITICS
# Drivers without parasitics are counted, and those of them that drive a
# load are what matters.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr loaded
  }
}
puts $report "unannotated drivers $unannotated loaded $loaded"

# CLOCK CROSSINGS
# Worst paths between the two clocks, which the alignment of the clock pins
# spends.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} continue
    foreach {label delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts $report [format "crossing %s %s %s %.3f" $launch $capture $label [get_property [lindex $paths 0] slack]]
      }
    }
  }
}

# PORT PATHS
# Each port's worst path, with the external delay as applied and the common
# clock credit that the timer gave it. The flow's constraints time each
# external register at a register inside, so its port paths share clock tree
# with that register and get the common part back as reconvergence credit,
# which the hand-off's plain numbers cannot give. Each port of the flow's
# constraints is therefore timed again without that credit ("plain"): the
# worst path without credit can start at another register than the worst
# path with it, so taking the credit off the latter's slack is not enough.
proc port_figures {option port delay} {
  with_output_to_variable text \
    [list report_checks $option $port -path_delay $delay -format full_clock_expanded -digits 3]
  return [path_figures $text]
}
set port_paths {}
foreach {direction ports option} [list in [all_inputs -no_clocks] -from out [all_outputs] -to] {
  set by_name [dict create]
  foreach port $ports {
    dict set by_name [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    foreach delay {max min} {
      lappend port_paths [list $name $direction $delay $option [dict get $by_name $name]]
    }
  }
}
set figures [dict create]
foreach path $port_paths {
  lassign $path name direction delay option port
  dict set figures $path [port_figures $option $port $delay]
}
# The credit is turned off once for all ports, since each change retimes the design.
if {$::env(CHECK_FLOW_SDC)} {
  sta::set_crpr_enabled 0
  foreach path $port_paths {
    lassign $path name direction delay option port
    if {[dict get $figures $path] eq "none"} continue
    set plain [port_figures $option $port $delay]
    if {$plain eq "none"} {
      error "$name $delay: no path without reconvergence credit"
    }
    dict lappend figures $path plain [dict get $plain slack]
  }
  sta::set_crpr_enabled 1
}
foreach path $port_paths {
  lassign $path name direction delay
  puts $report "port $name $direction $delay [dict get $figures $path]"
}
close $report
