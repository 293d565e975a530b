# FIRST PLACEMENT
# A quick wire-length placement gives the flops the places by which the
# chains are cut and ordered.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits items {x y object} into count groups of near-equal size by cutting
# the longer side of their bounding box at the matching rank.
proc split_by_place {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first_count / $count))}]
  concat [split_by_place [lrange $sorted 0 $cut-1] $first_count] \
    [split_by_place [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# Orders a group in horizontal bands, left to right and back.
proc serpentine {items} {
  set ys [lmap item $items { lindex $item 1 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands [expr {max(1, int(sqrt([llength $items]) / 2))}]
  set band_height [expr {max(1, ([tcl::mathfunc::max {*}$ys] - $bottom) / $bands + 1)}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {($y - $bottom) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] {*}$item]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lrange $item 2 end }
}

proc port_place {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [$box xMin] [$box yMin]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that reaches its CLK pin through
# buffers, inverters and clock gates.
proc clock_sinks {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

set core_flops [clock_sinks clk]
# A level without the AXI clock has core chains only.
set axi_flops [expr {[$block findBTerm aclk] eq "NULL" ? {} : [clock_sinks aclk]}]
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
if {[llength $core_flops] + [llength $axi_flops] != $all_scan} {
  error "scan stitch: [llength $core_flops] core and [llength $axi_flops] AXI flops found of $all_scan scan flops"
}

# CHAINS
# The AXI clock's chains take the highest indices, as the shift constraints
# expect, and the core clock's the rest. Clock domains never share a chain.
set chain_count $::env(SCAN_CHAINS)
set axi_chain_count $::env(SCAN_AXI_CHAINS)
set core_chain_count [expr {$chain_count - $axi_chain_count}]
set max_length $::env(SCAN_MAX_LENGTH)
foreach {domain flops chains} [list core $core_flops $core_chain_count axi $axi_flops $axi_chain_count] {
  if {[llength $flops] > $chains * $max_length} {
    error "scan stitch: [llength $flops] $domain flops exceed $chains chains of $max_length"
  }
}

proc build_chains {flops indices} {
  set items [lmap inst $flops { list {*}[center $inst] $inst }]
  set groups [split_by_place $items [llength $indices]]

  # Groups and scan ports pair in order of height, since the ports stand on
  # one edge.
  set ranked_groups [lsort -real -index 0 [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}] $group
  }]]
  set ranked_ports [lsort -integer -index 0 [lmap index $indices {
    list [lindex [port_place "scan_in\[$index\]"] 1] $index
  }]]
  set chains {}
  foreach group $ranked_groups port $ranked_ports {
    set index [lindex $port 1]
    set order [lmap item [serpentine [lindex $group 1]] { lindex $item 2 }]
    if {[distance [center [lindex $order end]] [port_place "scan_in\[$index\]"]] <
        [distance [center [lindex $order 0]] [port_place "scan_in\[$index\]"]]} {
      set order [lreverse $order]
    }
    dict set chains $index $order
  }
  return $chains
}

# A level whose lower chains pass to hardened blocks numbers its own from
# SCAN_FIRST_CHAIN.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set core_indices {}
for {set index $first_chain} {$index < $first_chain + $core_chain_count} {incr index} {
  lappend core_indices $index
}
set axi_indices {}
for {set index [expr {$first_chain + $core_chain_count}]} {$index < $first_chain + $chain_count} {incr index} {
  lappend axi_indices $index
}
set chains [build_chains $core_flops $core_indices]
if {[llength $axi_indices]} {
  set chains [dict merge $chains [build_chains $axi_flops $axi_indices]]
}

# STITCHING
# scan_in feeds the first SI, each QN the next SI, and the last QN the buffer
# that drove the tied-off scan_out.
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set driver [expr {$tied eq "NULL" ? "NULL" : [$tied getFirstOutput]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$tied ne "NULL"} {
      $port disconnect
    }
    $port connect $previous
  }

  set domain [expr {$index < $first_chain + $core_chain_count ? "clk" : "aclk"}]
  puts $chain_file "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_file

# CLOCK GATE TEST ENABLES
set scan_en_net [port_net scan_en]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en_net} {
      $enable disconnect
      $enable connect $scan_en_net
    }
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate through a tree of buffers,
# each driving a cluster of at most 24 pins around it. The buffers are kept
# out of the placer's and the repair's rebuffering.
set scan_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set scan_fanout 24
set loads [lmap iterm [$scan_en_net getITerms] {
  list {*}[center [$iterm getInst]] $iterm
}]
set scan_buffers {}
set level 0
while {[llength $loads] > 1} {
  set groups [split_by_place $loads [expr {([llength $loads] + $scan_fanout - 1) / $scan_fanout}]]
  set inputs {}
  set number 0
  foreach group $groups {
    # Instance and net get different names: a netlist simulator rejects a cell named like a wire.
    set name "scan_en_tree_${level}_$number"
    set buffer [odb::dbInst_create $block $scan_buffer "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend scan_buffers $buffer
    [$buffer findITerm A] connect $scan_en_net
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr number
  }
  set loads $inputs
  incr level
}
foreach buffer $scan_buffers {
  $buffer setDoNotTouch 1
}
puts "scan stitch: [dict size $chains] chains, scan_en tree of $level levels"
