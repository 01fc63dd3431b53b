# SCAN CHAINS BY CLOCK BRANCH
# Chains stitched by location alone join flops of different leaf buffers on almost every link, and
# the derates of the unshared clock paths then cost a hold buffer at each scan input. Once the tree
# is built, every chain is stitched again in the order of a walk down its clock tree, so that a link
# leaves its leaf net only between neighbouring branches. Chains keep their clocks and ports.
set block [ord::get_db_block]

proc tree_walk {net x y} {
  upvar order order
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list $inst [$output getNet]]
        }
      }
    }
  }

  # Nearest first, from where the walk stands: flops of this net, then the branches below it.
  set items {}
  foreach flop $flops {
    lappend items [list flop $flop]
  }
  foreach branch $branches {
    lappend items [list branch {*}$branch]
  }
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [[lindex $items $index 1] getLocation] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind inst net_below
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $inst
      lassign [$inst getLocation] x y
    } else {
      lassign [tree_walk $net_below {*}[$inst getLocation]] x y
    }
  }
  return [list $x $y]
}

proc clock_order {port} {
  set order {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  tree_walk $net 0 0
  return $order
}

# The buffer that placement put between a scan port and the chain, if any.
proc net_buffer {net side} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
        (($side eq "input" && [$iterm isInputSignal]) || ($side eq "output" && [$iterm isOutputSignal]))} {
      return $inst
    }
  }
  return ""
}

proc port_side_net {net side} {
  set buffer [net_buffer $net $side]
  return [expr {$buffer eq "" ? $net : [[$buffer findITerm Y] getNet]}]
}

proc first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

# Cuts a clock's walk into chains of equal length.
proc cut_chains {flops count} {
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  return $chains
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr stitched
  }
}
set chains [concat [cut_chains [clock_order clk] 14] [cut_chains [clock_order apb_pclk] 1] [cut_chains [clock_order ts_clk] 1]]
set walked 0
foreach chain $chains {
  incr walked [llength $chain]
}
if {$walked != $stitched} {
  error "the clock walks reach $walked of $stitched scan flops"
}

set index 0
set links 0
set leaf_changes 0
foreach insts $chains {
  if {[llength $insts] == 0} {
    error "scan chain $index is empty"
  }
  # A chain must not end on a synchronizer's first stage, whose output is unstable in capture.
  set last [expr {[llength $insts] - 1}]
  for {set back $last} {$back >= 0 && [first_stage [lindex $insts $back]]} {incr back -1} {}
  if {$back < 0} {
    error "scan chain $index holds only synchronizer first stages"
  }
  if {$back != $last} {
    set tail [lindex $insts $back]
    set insts [concat [lreplace $insts $back $back] [list $tail]]
  }

  set previous [port_side_net [[$block findBTerm "scan_in\[$index\]"] getNet] input]
  set previous_leaf ""
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    incr links
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  # The port buffers stay, so the chain ends join the buffers' inner sides.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_buffer [net_buffer [$scan_out getNet] output]
  if {$port_buffer eq ""} {
    $scan_out disconnect
    $scan_out connect $previous
  } else {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
  }
  puts "SCAN: chain $index has [llength $insts] flops, last [[lindex $insts end] getName]"
  incr index
}
puts "SCAN: $links links, $leaf_changes of them between leaf nets"

# BUFFERS LEFT WITHOUT LOADS
# Repair had buffered some links of the old chains. Buffers whose nets lost every load go, and so
# do the buffers that fed only them.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0)} {
      continue
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "SCAN: $removed buffers without loads removed"
