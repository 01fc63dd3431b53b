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

# Spare cells keep their sites and masters.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
set_global_routing_layer_adjustment M2-M7 0.05
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Sizes stay within each cell's footprint first, so that no cell of 1.2 has to move. Only if that
# leaves less than 10 ps at SS may cells grow, with a margin under the 1.2 layout's worst slack of
# +33 ps, so that paths the ECO did not touch keep their cells. Only hold misses are mended,
# since every other path met hold in 1.2.
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_cell_moves -skip_placing_again -skip_last_gasp \
  -match_cell_footprint
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "ECO: setup WNS %.1f ps at SS after repair within footprints" $worst]
if {$worst < 10.0} {
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_cell_moves -skip_placing_again -skip_last_gasp
}
repair_timing -hold -hold_margin 1 -hold_missed_only -max_buffer_percent 2

# LEGALIZE NEW AND GROWN CELLS ONLY
# A cell that kept its width, threshold swaps among them, stays where it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement

# A grown cell that legalization had to move takes back its old size and site, and only new
# cells are placed again, so that no cell of 1.2 moves.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr reverted
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: $reverted grown cells taken back to their 1.2 size and site"

# What those cells gave up is made good with buffers and threshold swaps, which keep every width.
if {$reverted > 0} {
  repair_timing -setup -setup_margin 20 -repair_tns 100 -sequence "buffer,vt_swap" -skip_last_gasp -skip_placing_again
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
set touched [dict create]
set added 0
set changed 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
    if {$location ne [$inst getLocation]} {
      lappend moved $name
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
puts "ECO: $added cells added, $changed resized or moved ([llength $moved] moved), $removed removed, [dict size $touched] nets to reroute"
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
