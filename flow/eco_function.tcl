# The functional ECO takes the signed-off layout with its fill, adds the copied logic of the
# changed registers, removes the logic that no longer drives anything, and routes only the nets
# whose pins changed. Every other cell keeps its place and every other net its wires.
source flow/setup.tcl
source flow/timing_setup.tcl
set base $::env(ECO_BASE)
set stage $::env(ECO_STAGE)
set block_input [dict get {patch 7_finish repair 8_patch finish 8_repair} $stage]
if {$stage eq "patch"} {
  read_db $base/$block_input.odb
} else {
  read_db $out/$block_input.odb
}
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]

# CHANGE RECORD
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Every net that gained or lost a pin loses its wires and is routed again.
proc reroute {touched output} {
  dict for {name net} $touched {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::out/$output.congestion.rpt
  report_overflow $::out/$output.congestion.rpt

  # The router can stop with markers that it cannot clear from its own wires. The nets of each
  # marker then lose their wires and are routed again from a fresh global route.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route \
      -bottom_routing_layer M2 \
      -top_routing_layer M7 \
      -droute_end_iter 64 \
      -output_drc $::out/$output.drc.rpt \
      -verbose 1
    set markers [count_markers $::out/$output.drc.rpt]
    puts "ROUTE: $markers router DRC markers after the $output stage, call $call"
    if {$markers == 0 || $call == 3} {
      break
    }
    set handle [open $::out/$output.drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    global_route -start_incremental
    foreach name $names {
      set net [$::block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: [llength $names] nets at the markers routed again"
    global_route -end_incremental
  }
}

# Only cells that are new or changed master are legalized.
proc legalize {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc touch_cells {before touched} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc report_changes {before label} {
  set added 0
  set changed 0
  set removed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  }
  foreach name [dict keys $before] {
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "ECO $label: $added cells added, $removed removed, $changed resized or moved"
}

if {$stage eq "patch"} {
  source $::env(ECO_PATCH)

  # FILL OUT, GLOBAL ROUTE OPEN
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  puts "ECO: $fill_removed fill cells removed"
  set before [snapshot]
  global_route -start_incremental
  set touched [dict create]

  # NETS OF THE PATCH
  # n: is a net of the copied logic, p: the layout's net on an instance pin, and b: a port, read
  # after its input buffer.
  set patch_nets [dict create]
  proc patch_net {key} {
    global block patch_nets touched
    lassign [split $key :] kind first
    if {$kind eq "n"} {
      if {![dict exists $patch_nets $first]} {
        dict set patch_nets $first [odb::dbNet_create $block "eco_net$first"]
      }
      return [dict get $patch_nets $first]
    }
    if {$kind eq "b"} {
      set net [[$block findBTerm $first] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
          break
        }
      }
      dict set touched [$net getName] $net
      return $net
    }
    set pin [string range $key [string last : $key]+1 end]
    set name [string range $key 2 [string last : $key]-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no instance $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_net_[$inst getName]_$pin"]
      $iterm connect $net
    }
    dict set touched [$net getName] $net
    return $net
  }

  proc key_location {key} {
    global block
    if {![string match p:* $key]} {
      return ""
    }
    set inst [$block findInst [string range $key 2 [string last : $key]-1]]
    if {$inst eq "NULL"} {
      return ""
    }
    return [$inst getLocation]
  }

  proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }

  # PLANNED PLACES
  # A changed register's logic goes to the middle of its leaves and the register; a new register
  # goes to the middle of its leaves.
  set planned [dict create]
  foreach group $eco_groups {
    lassign $group register gates leaves
    set points {}
    foreach leaf $leaves {
      set location [key_location $leaf]
      if {$location ne ""} {
        lappend points $location
      }
    }
    set inst [$block findInst $register]
    if {$inst ne "NULL"} {
      lappend points [$inst getLocation]
    }
    set place [centroid $points]
    dict set planned $register $place
    foreach gate $gates {
      if {![dict exists $planned $gate]} {
        dict set planned $gate $place
      }
    }
  }

  # NEW REGISTERS
  # Each is the scan flop of its synthesized master, clocked from the leaf net of its nearest
  # peer in the same unit on the same clock, and enters that peer's scan chain just ahead of it.
  set new_registers 0
  foreach register $eco_registers {
    lassign $register kind name master data output peers
    if {$kind ne "new"} {
      continue
    }
    regsub {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master {SDFHx\1_ASAP7_75t_\2} scan_master
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    lassign [dict get $planned $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set nearest ""
    set distance 0
    foreach peer $peers {
      set peer_inst [$block findInst $peer]
      if {$peer_inst eq "NULL" || ![string match SDFH* [[$peer_inst getMaster] getName]]} {
        continue
      }
      lassign [$peer_inst getLocation] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $peer_inst
        set distance $d
      }
    }
    if {$nearest eq ""} {
      error "ECO: new register $name has no scan peer in the layout"
    }
    set clock [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set chain [[$nearest findITerm SI] getNet]
    [$inst findITerm SI] connect $chain
    set q [odb::dbNet_create $block "eco_net_q$new_registers"]
    [$inst findITerm QN] connect $q
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect $q
    dict set touched [$chain getName] $chain
    dict set touched [$clock getName] $clock
    puts "ECO: new register $name ($scan_master) clocked from [$clock getName], scan ahead of [$nearest getName]"
    incr new_registers
  }

  # COPIED LOGIC
  foreach cell $eco_cells {
    lassign $cell name master pins source
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [dict get $planned $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  foreach cell $eco_cells {
    lassign $cell name master pins source
    set inst [$block findInst $name]
    foreach {pin key} $pins {
      [$inst findITerm $pin] connect [patch_net $key]
    }
  }

  # DATA INPUTS
  # A changed register's old data net is released, and the logic that then drives nothing is
  # removed, hold buffers included.
  set released {}
  foreach register $eco_registers {
    lassign $register kind name master data output peers
    set inst [$block findInst $name]
    set iterm [$inst findITerm D]
    if {$kind eq "changed"} {
      set old [$iterm getNet]
      $iterm disconnect
      lappend released [$old getName]
    }
    $iterm connect [patch_net $data]
  }

  set removed 0
  while {[llength $released] > 0} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      dict set touched [$net getName] $net
      continue
    }
    if {$driver ne "" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
          lappend released [$input getName]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  puts "ECO: [llength $eco_cells] cells copied, $new_registers registers added, $removed cells removed"

  # PORT BUFFER
  # Repair had left rx_data[154] with its first buffer 80 um from the pin, at the end of 82 um of
  # port net, where every other rx_ pin has one within 3 um, and the timing model read its arcs up
  # to 4.6 ps apart from the layout. It gets a buffer at its pin again.
  foreach port {rx_data[154]} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    set name [regsub -all {[^A-Za-z0-9]+} $port _]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_port_buffer_$name]
    $buffer setLocation $x [expr {$y - 1000}]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block eco_port_net_$name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    dict set touched [$net getName] $net
    puts "ECO: buffer at the pin of $port"
  }
  global_connect

  legalize $before
  set touched [touch_cells $before $touched]
  report_changes $before "patch"
  puts "ECO: [dict size $touched] nets to reroute"
  reroute $touched 8_patch
  check_antennas -report_file $out/8_patch.antenna.rpt
  write_db $out/8_patch.odb
  file delete $out/8_patch.spef
  load_extracted_parasitics $out/8_patch.spef "after the patch"
  report_timing_summary "after the patch"
  report_endpoints $out/8_patch
}

# REPAIR
# Setup with 15 ps of margin, which only the patched paths lack, then hold misses alone, then the
# design rules with the test inputs free, as in the layout's own ECO. The hold margin lies just
# under zero, because the repair otherwise pads every endpoint that meets hold narrowly, which
# added 435 buffers all over the layout.
if {$stage eq "repair"} {
  read_parasitics $out/8_patch.spef
  report_timing_summary "before repair"
  set before [snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin 15 -repair_tns 100
  repair_timing -hold -hold_margin -0.1 -max_buffer_percent 1
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  legalize $before
  set touched [touch_cells $before [dict create]]
  report_changes $before "repair"
  puts "ECO: [dict size $touched] nets to reroute"
  reroute $touched 8_repair
  check_antennas -report_file $out/8_repair.antenna.rpt
  write_db $out/8_repair.odb
  file delete $out/8_repair.spef
  load_extracted_parasitics $out/8_repair.spef "after repair"
  report_timing_summary "after repair"
  report_endpoints $out/8_repair
}

# FILL AND OUTPUTS
if {$stage eq "finish"} {
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  drt::check_drc -output_file $out/final.drc.rpt
  puts "FINISH: [count_markers $out/final.drc.rpt] DRC markers after fill"
  write_db $out/7_finish.odb
  write_def $out/final.def
  write_verilog $out/final.v
  file delete $out/final.spef
  load_extracted_parasitics $out/final.spef final
  report_timing_summary final
  report_endpoints $out/final
  report_design_area
  report_vt_share final
}
