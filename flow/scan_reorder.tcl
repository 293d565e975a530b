# SCAN REORDER
# The chains were cut and ordered by place before the tree existed, so a
# neighbour on the chain often hangs on another leaf, and most shift paths
# then needed a hold buffer. Each chain keeps its flops, its first and its
# last flop, and its middle is ordered again leaf by leaf: flops behind a
# clock gate of the leaf come before the leaf's plain flops, since they are
# clocked later.
set block [ord::get_db_block]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan reorder: no driver on the clock of [$inst getName]"
  }
  return [$driver getInst]
}

# Leaf net and gate net of a flop: the gate net is empty for a plain flop.
proc clock_group {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [clock_driver $inst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [list [[[$driver findITerm CLK] getNet] getName] [$clock_net getName]]
  }
  return [list [$clock_net getName] ""]
}

# The SDF flop whose SI the net reaches, through buffers and inverters.
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![string match scan_en* [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return ""
}

# Greedy order from a start point, nearest first.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [manhattan $here [lrange $item 0 1]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    set here [lrange $item 0 1]
  }
  return $order
}

proc group_start_distance {items here} {
  tcl::mathfunc::min {*}[lmap item $items { manhattan $here [lrange $item 0 1] }]
}

# CHAINS
# A level whose lower chains pass to hardened blocks numbers its own from
# SCAN_FIRST_CHAIN.
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set chains {}
for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
  set flop [next_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set order {}
  while {$flop ne ""} {
    if {[llength $order] > 100000} {
      error "scan reorder: chain $index does not end"
    }
    lappend order $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {[llength $order] < 3} {
    error "scan reorder: chain $index has [llength $order] flops"
  }
  dict set chains $index $order
}

# ORDER
set moved 0
set removed 0
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {index order} $chains {
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups [dict create]
  foreach inst [lrange $order 1 end-1] {
    lassign [clock_group $inst] leaf gate
    dict lappend groups $leaf [list {*}[inst_center $inst] $inst $gate]
  }

  # Leaves in nearest order, and in each leaf the gated flops, one gate
  # after another, ahead of the plain ones.
  set new_order [list $first]
  set here [inst_center $first]
  while {[dict size $groups]} {
    set best ""
    set best_distance -1
    dict for {leaf items} $groups {
      set distance [group_start_distance $items $here]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set items [dict get $groups $best]
    dict unset groups $best
    set gates [dict create]
    set plain {}
    foreach item $items {
      set gate [lindex $item 3]
      if {$gate eq ""} {
        lappend plain [lrange $item 0 2]
      } else {
        dict lappend gates $gate [lrange $item 0 2]
      }
    }
    while {[dict size $gates]} {
      set next_gate ""
      set gate_distance -1
      dict for {gate gate_items} $gates {
        set distance [group_start_distance $gate_items $here]
        if {$gate_distance < 0 || $distance < $gate_distance} {
          set next_gate $gate
          set gate_distance $distance
        }
      }
      set part [nearest_order [dict get $gates $next_gate] $here]
      dict unset gates $next_gate
      lappend new_order {*}$part
      set here [inst_center [lindex $part end]]
    }
    if {[llength $plain]} {
      set part [nearest_order $plain $here]
      lappend new_order {*}$part
      set here [inst_center [lindex $part end]]
    }
  }
  lappend new_order $last
  if {[llength $new_order] != [llength $order]} {
    error "scan reorder: chain $index has [llength $new_order] flops after ordering, [llength $order] before"
  }

  # STITCH
  # Every SI from the middle on is joined to the QN net of the flop before
  # it; the first SI and the last QN keep their ports' paths.
  set previous $first
  foreach inst [lrange $new_order 1 end] {
    set si [$inst findITerm SI]
    set source [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $source} {
      $si disconnect
      $si connect $source
      incr moved
    }
    set previous $inst
  }

  set domain [expr {$index < $first_chain + $chain_count - $::env(SCAN_AXI_CHAINS) ? "clk" : "aclk"}]
  puts $chain_file "chain $index $domain [llength $new_order]"
  foreach inst $new_order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_file

# Buffers and inverters that drove only shift paths are left without loads.
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [$inst isDoNotTouch]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan reorder: [dict size $chains] chains, $moved scan inputs moved, $removed unloaded buffers removed"
