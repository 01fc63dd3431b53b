source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/8_spares.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer M5
read_parasitics $out/8_spares.spef
report_timing_summary "before the repair"
set block [ord::get_db_block]

# FILL OUT
# The spare x1 gates and their long taps slow the changed paths at SS. Repair adds buffers and
# resizes drivers there, which needs free sites, so the fill comes out and goes back after.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ECO: $fill_removed fill cells removed"

# Unused spare cells keep their sites and masters. A spare that the ECO connected is a gate of
# the design, and may be sized where it fits in place.
set spares_free 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      }
    }
    if {!$used} {
      $inst setDoNotTouch 1
      incr spares_free
    }
  }
}
puts "ECO: $spares_free unused spare cells kept as they are"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CELLS OF 1.2 KEEP THEIR PLACES
# The resizer keeps a resized cell's centre. A cell of 1.2 that it resized goes back to its 1.2
# origin and orientation, and keeps a wider size only if that fits there beside the other cells
# of 1.2; otherwise it takes back its 1.2 size and is barred from further sizing. New cells
# (buffers, and the ECO's own cells named eco_new_*) may go anywhere, since legalization places
# them afterwards.
proc fit_in_place {block before} {
  set rows [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match eco_new_* $name]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
      continue
    }
    lassign [dict get $before $name] master location orient
    dict lappend rows [lindex $location 1] $inst
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match eco_new_* $name]} {
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation {*}$location
      lappend changed $inst
    }
  }
  set core [$block getCoreArea]
  set reverted 0
  set again 1
  while {$again} {
    set again 0
    foreach inst $changed {
      set name [$inst getName]
      lassign [dict get $before $name] master location orient
      # Cells of 1.2 at their 1.2 sites never overlap, so only a cell that grew can clash: one
      # that kept its width or shrank (a threshold swap, say) keeps its new master.
      if {$master eq [[$inst getMaster] getName] || \
          [[$inst getMaster] getWidth] <= [[[ord::get_db] findMaster $master] getWidth]} {
        continue
      }
      set box [$inst getBBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set clash [expr {$x1 > [$core xMax] || [$box yMax] > [$core yMax]}]
      foreach other [dict get $rows [lindex $location 1]] {
        if {$clash} {
          break
        }
        if {$other eq $inst} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax]} {
          set clash 1
        }
      }
      foreach macro $macros {
        if {$clash} {
          break
        }
        set other_box [$macro getBBox]
        if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
          set clash 1
        }
      }
      if {$clash} {
        puts "ECO: $name keeps its 1.2 size $master, since [[$inst getMaster] getName] does not fit in place"
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setDoNotTouch 1
        incr reverted
        set again 1
      }
    }
  }
  return [list [llength $changed] $reverted]
}

proc slow_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# REPAIR
set_global_routing_layer_adjustment M2-M7 0.05
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
lassign [fit_in_place $block $before] changed reverted
puts "ECO: design rule repair changed $changed cells of 1.2, $reverted of them taken back"
# Setup is repaired with a 30 ps margin, under the 1.2 layout's worst slack of +33 ps, so that paths
# that the ECO did not touch keep their cells. Each round keeps the sizes that fit in place and
# bars the rest, until a round takes nothing back or four rounds have run.
for {set round 1} {$round <= 4} {incr round} {
  # After the first round, the cells that did not fit are barred, and buffers and threshold swaps
  # make up for them.
  set sequence [expr {$round == 1 ? {} : {-sequence buffer,vt_swap}}]
  repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_cell_moves -skip_placing_again -skip_last_gasp {*}$sequence
  set worst [slow_wns]
  lassign [fit_in_place $block $before] changed reverted
  puts [format "ECO: setup round %d: WNS %.1f ps at SS, %d cells of 1.2 resized, %d of them taken back (WNS %.1f ps after)" \
    $round $worst $changed $reverted [slow_wns]]
  if {$reverted == 0} {
    break
  }
}
# Only hold misses are mended, since every other path met hold in 1.2.
repair_timing -hold -hold_margin 1 -hold_missed_only -max_buffer_percent 2
lassign [fit_in_place $block $before] changed reverted
puts [format "ECO: after hold repair, %d cells of 1.2 resized, %d taken back; setup WNS %.1f ps at SS" \
  $changed $reverted [slow_wns]]

# LEGALIZE NEW CELLS ONLY
# The ECO's own new cells from the spare stage are legalized again with the repair's buffers.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![string match eco_new_* [$inst getName]] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved_old 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
    incr moved_old
  }
}
if {$moved_old > 0} {
  error "ECO: $moved_old cells of 1.2 moved"
}
check_placement -verbose

# NETS TO REROUTE
set touched [dict create]
set added 0
set changed 0
set new_changed 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    if {[string match eco_new_* $name]} {
      incr new_changed
    } else {
      incr changed
      if {$location ne [$inst getLocation]} {
        lappend moved $name
      }
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "ECO: removed $name"
  }
}
foreach name $moved {
  puts "ECO: moved $name"
}
puts "ECO: $added cells added, $changed cells of 1.2 resized or moved ([llength $moved] moved), $removed removed, $new_changed new cells of the spare stage resized or moved, [dict size $touched] nets to reroute"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/8_repair.congestion.rpt
report_overflow $out/8_repair.congestion.rpt

for {set call 1} {$call <= 3} {incr call} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_end_iter 64 \
    -output_drc $out/8_repair.drc.rpt \
    -verbose 1
  set markers [count_markers $out/8_repair.drc.rpt]
  puts "ROUTE: $markers router DRC markers after the repair, call $call"
  if {$markers == 0 || $call == 3} {
    break
  }
  set handle [open $out/8_repair.drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $names] nets at the markers routed again"
  global_route -end_incremental
}
check_antennas -report_file $out/8_repair.antenna.rpt

# FILL BACK
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# OUTPUTS
write_db $out/7_finish.odb
write_def $out/final.def
write_verilog $out/final.v
drt::check_drc -output_file $out/final.drc.rpt
puts "FINISH: [count_markers $out/final.drc.rpt] DRC markers after the ECO"

# FINAL TIMING
file delete $out/final.spef
load_extracted_parasitics $out/final.spef final
report_timing_summary final
report_endpoints $out/final
report_design_area
report_vt_share final
