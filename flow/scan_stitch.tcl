# SCAN STITCH BY LOCATION
# Chains never mix clocks: 14 on clk, one on apb_pclk, one on ts_clk. Each chain is ordered as a serpentine over its stripe.
set block [ord::get_db_block]
set chains_on_clk 14

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} apb_pclk {} ts_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops stay off the chains, so a metal-only ECO can wire them without breaking a chain.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] has no clock port root (found '$root')"
  }
  set location [$inst getLocation]
  dict lappend domains $root [list [lindex $location 0] [lindex $location 1] $inst]
}

# Orders flops by stripes of x, each stripe walked in y, alternating direction.
proc serpentine {flops stripes} {
  set by_x [lsort -integer -index 0 $flops]
  set per_stripe [expr {int(ceil([llength $by_x] / double($stripes)))}]
  set chains {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $by_x [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
    set rows [lsort -integer -index 1 $part]
    if {$stripe % 2} {
      set rows [lreverse $rows]
    }
    lappend chains $rows
  }
  return $chains
}

set chains [concat [serpentine [dict get $domains clk] $chains_on_clk] [serpentine [dict get $domains apb_pclk] 1] [serpentine [dict get $domains ts_clk] 1]]

# A chain must not end on a synchronizer's first stage, whose output is unstable in capture.
proc first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

set index 0
foreach chain $chains {
  set insts {}
  foreach flop $chain {
    lappend insts [lindex $flop 2]
  }
  if {[llength $insts] == 0} {
    error "scan chain $index is empty"
  }
  set last [expr {[llength $insts] - 1}]
  for {set back $last} {$back >= 0 && [first_stage [lindex $insts $back]]} {incr back -1} {}
  if {$back < 0} {
    error "scan chain $index holds only synchronizer first stages"
  }
  if {$back != $last} {
    set tail [lindex $insts $back]
    set insts [concat [lreplace $insts $back $back] [list $tail]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "SCAN: chain $index has [llength $insts] flops, last [[lindex $insts end] getName]"
  incr index
}
