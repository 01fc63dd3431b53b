source flow/setup.tcl
source flow/timing_setup.tcl
read_db $::env(ECO_BASE)/7_finish.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# NEW CELLS
# A group that no spare cluster in reach could take comes as new cells at the centroid of its
# pins. The fill comes out, every other cell is locked, the new cells are legalized into the free
# sites nearest that point, and the fill goes back. No cell of 1.2 moves.
set new_count [llength $eco_new_cells]
if {$new_count > 0} {
  set removed_fill 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
  set status [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach cell $eco_new_cells {
    lassign $cell name master_name x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set moved_old 0
  dict for {name old_status} $status {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $places $name]} {
      incr moved_old
    }
    $inst setPlacementStatus $old_status
  }
  if {$moved_old > 0} {
    error "ECO: legalizing the new cells moved $moved_old cells of the layout"
  }
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  set far 0.0
  foreach cell $eco_new_cells {
    lassign $cell name master_name x y
    set location [[$block findInst $name] getLocation]
    set distance [expr {abs([lindex $location 0] / double($dbu) - $x) + abs([lindex $location 1] / double($dbu) - $y)}]
    set far [expr {max($far, $distance)}]
  }
  puts [format "ECO: %d new cells legalized, at most %.1f um from their group's centroid; %d fill cells replaced" \
    $new_count $far $removed_fill]
}

# SPARES AND LOADS ONTO THE PATCH NETS
# Beside the new cells, no cell is added, moved or resized. Only nets that gain or lose a pin lose
# their wires.
global_route -start_incremental
set touched [dict create]
set created 0
foreach connection [concat $eco_spare_pins $eco_load_pins] {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name in the layout"
  }
  # The spare gates are kept from repair by dont_touch, which also bars edits.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [$old_net isDoNotTouch]} {
    $old_net setDoNotTouch 0
  }
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] $old_net
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  $iterm connect $net
  dict set touched $net_name $net
}
puts "ECO: [llength $eco_spare_pins] spare pins and [llength $eco_load_pins] load pins connected, $created nets created"

# Nets that the patch left with a driver and no load keep their wires.
set cut 0
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    incr cut
  }
}
puts "ECO: [dict size $touched] nets routed again, $cut driver nets left without loads"
set handle [open $out/8_eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/8_eco.congestion.rpt
report_overflow $out/8_eco.congestion.rpt

# The router can stop with markers that it cannot clear from its own wires. The nets at each
# marker then lose their wires and are routed again.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_end_iter 64 \
    -output_drc $out/8_eco.drc.rpt \
    -verbose 1
  set markers [count_markers $out/8_eco.drc.rpt]
  puts "ROUTE: $markers router DRC markers after the ECO, call $call"
  if {$markers == 0 || $call == 3} {
    break
  }
  set handle [open $out/8_eco.drc.rpt]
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
check_antennas -report_file $out/8_eco.antenna.rpt
global_connect

# OUTPUTS
write_db $out/8_spares.odb
drt::check_drc -output_file $out/8_spares.drc.rpt
puts "ECO: [count_markers $out/8_spares.drc.rpt] DRC markers after the spare connections"

# TIMING OF THE CHANGED PATHS
file delete $out/8_spares.spef
load_extracted_parasitics $out/8_spares.spef "after the spare connections"
report_timing_summary "after the spare connections"
set handle [open $out/8_spares_paths.txt w]
close $handle
dict for {name net} $touched {
  report_checks -through [get_nets $name] -path_delay min_max -format end >> $out/8_spares_paths.txt
}
