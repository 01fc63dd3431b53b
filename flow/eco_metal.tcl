source flow/setup.tcl
source flow/timing_setup.tcl
read_db $::env(ECO_BASE)/7_finish.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# SPARES AND LOADS ONTO THE PATCH NETS
# No cell is added, moved or resized. Only nets that gain or lose a pin lose their wires.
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
