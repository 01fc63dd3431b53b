source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer M5
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef
report_timing_summary "before the ECO"

# CELLS BEFORE THE ECO
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_global_routing_layer_adjustment M2-M7 0.05
global_route -start_incremental

# SETUP FIRST
# Setup is repaired on the extracted wires before hold, so that hold repair keeps the setup slack.
repair_timing -setup -repair_tns 100

# HOLD ON EXTRACTED PARASITICS
# Sign-off's timer put the clock of the TC SRAMs up to 10 ps later at FF than this flow does, and
# found 5 ps hold misses at their data pins where the flow saw +1.6 ps. Hold is repaired here with
# 15 ps of margin, which setup slack of about 25 ps allows.
set eco_hold_margin 15
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10

# DESIGN RULES, TEST ENABLES INCLUDED
# The functional constraints hold scan_en and test_mode at 0, and the timer then gives their nets
# fast-corner slews, so the test enables of the clock gates passed repair at 0.19 ns while sign-off
# measured 0.38 ns against 0.32. Design rules are repaired with the case analysis lifted, after
# hold repair, whose buffers on the TC write data broadcast reached 0.41 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# LEGALIZE NEW AND RESIZED CELLS ONLY
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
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
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
puts "ECO: $added cells added, $changed resized, moved or removed, [dict size $touched] nets to reroute"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/6_eco.congestion.rpt
report_overflow $out/6_eco.congestion.rpt

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -output_drc $out/6_eco.drc.rpt \
  -verbose 1
check_antennas -report_file $out/6_eco.antenna.rpt
puts "ROUTE: [count_markers $out/6_eco.drc.rpt] router DRC markers after the ECO"
write_db $out/6_eco.odb

# TIMING AFTER THE ECO
file delete $out/6_eco.spef
load_extracted_parasitics $out/6_eco.spef "after the ECO"
report_timing_summary "after the ECO"
report_endpoints $out/6_eco
report_vt_share "after the ECO"
