# The second round also loads the typical corner, where sign-off found a slew miss on a pin that
# met the limit at SS.
set round $::env(ECO_ROUND)
if {$round == 2} {
  set flow_corners {slow SS typical TT fast FF}
}
source flow/setup.tcl
source flow/timing_setup.tcl
set input [dict get {0 6_route 1 6_trim 2 6_eco_1} $round]
read_db $out/$input.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer M5
read_parasitics $out/$input.spef
report_timing_summary "before ECO round $round"

# ECO ROUND
# Each round is a session of its own, which reads the database and extraction of the stage before,
# repairs on them, legalizes only new and resized cells, reroutes only their nets and extracts
# again.
proc eco_round {round output repairs} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set_global_routing_layer_adjustment M2-M7 0.05
  global_route -start_incremental
  uplevel #0 $repairs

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
  # A removed hold cell leaves no changed cell behind: the net that took its loads is routed again.
  foreach name $::trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  puts "ECO round $round: $added cells added, $changed resized, moved or removed, [dict size $touched] nets to reroute"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::out/$output.congestion.rpt
  report_overflow $::out/$output.congestion.rpt

  # The router can stop with a few markers that it cannot clear from its own wires. The nets of
  # each marker then lose their wires and are routed again from a fresh global route.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route \
      -bottom_routing_layer M2 \
      -top_routing_layer M7 \
      -droute_end_iter 64 \
      -output_drc $::out/$output.drc.rpt \
      -verbose 1
    set markers [count_markers $::out/$output.drc.rpt]
    puts "ROUTE: $markers router DRC markers after ECO round $round, call $call"
    if {$markers == 0 || $call == 3} {
      break
    }
    set handle [open $::out/$output.drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO round $round: [llength $names] nets at the markers routed again"
    global_route -end_incremental
  }
  check_antennas -report_file $::out/$output.antenna.rpt
  write_db $::out/$output.odb

  file delete $::out/$output.spef
  load_extracted_parasitics $::out/$output.spef "after ECO round $round"
  report_timing_summary "after ECO round $round"
}

# ROUND 0: HOLD CELLS THAT THE ROUTED LAYOUT NO LONGER NEEDS
# Hold is repaired at the clock tree on placement wires with 2 ps of margin, and again at global
# route with 5 ps, and each repair also pads ends that meet its margin narrowly. On the signoff-11
# layout the routed extraction left 6,409 of the 8,094 hold cells each with more hold slack than
# its own delay plus 8 ps at every corner (flow/hold_probe.tcl, run trim-probe). This round removes
# such cells one at a time on the route stage's extraction, those with the least delay at the fast
# corner first. A cell goes only if, with its loads moved onto its input net, every path through
# that net's driver keeps at least 8 ps of hold at the slow and fast corners (or what it had, if
# less) and 30 ps of setup at the slow corner (or what it had); otherwise its loads go back. The
# timer reads a moved load without its new wire, so a path can read less hold once it is routed
# again (run trial-17b: -10.9 ps at FF on two stage_buf write-data pins). Rounds 1 and 2 repair
# hold and setup on the new extraction. A cell on a chain that ends on a scan-in pin is kept, since
# the shift mode clocks those paths differently, as is one at a port, whose buffer the sign-off
# rules ask for, and one that the functional constraints leave untimed.
set trimmed_nets {}
proc trim_hold {floor setup_floor} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [reaches_scan_in [[$inst findITerm Y] getNet]]} {
      continue
    }
    set path_ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner fast -group_path_count 1]
    if {[llength $path_ends] == 0} {
      continue
    }
    set gain [hold_gain [lindex $path_ends 0] $name]
    if {$gain ne ""} {
      lappend candidates [list $name $gain]
    }
  }
  set candidates [lsort -real -index 1 [lsort -index 0 $candidates]]
  set removed 0
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net isSpecial] || [$out_net isSpecial]
        || [llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets [$in_net getName]] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set before [driver_slacks $driver]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    set after [driver_slacks $driver]
    set keep 0
    foreach {corner type} {slow min fast min slow max} slack $after old $before {
      set bound [expr {$type eq "min" ? min($floor, $old) : min($setup_floor, $old)}]
      if {$slack eq "" || $slack < $bound} {
        set keep 1
      }
    }
    if {$keep} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
      }
      continue
    }
    lappend ::trimmed_nets [$in_net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "ECO round 0: $removed of [llength $candidates] timed hold cells removed"
}

# Worst hold slack at the slow and fast corners and worst setup slack at the slow corner, in ps, of
# the paths through a driver pin; empty where no path is timed.
proc driver_slacks {driver} {
  set slacks {}
  foreach {corner type} {slow min fast min slow max} {
    set path_ends [find_timing_paths -through $driver -path_delay $type -corner $corner -group_path_count 1]
    lappend slacks [expr {[llength $path_ends] ? [get_property [lindex $path_ends 0] slack] : ""}]
  }
  return $slacks
}

# A hold cell's share of a path: its arrival at Y less that at A.
proc hold_gain {path_end name} {
  set arrival_a ""
  set arrival_y ""
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set arrival_a [get_property $point arrival]
    } elseif {$pin eq "$name/Y"} {
      set arrival_y [get_property $point arrival]
    }
  }
  if {$arrival_a eq "" || $arrival_y eq ""} {
    return ""
  }
  return [expr {$arrival_y - $arrival_a}]
}

# Whether a net reaches a scan flop's SI pin, directly or through hold cells.
proc reaches_scan_in {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[string match hold* [$inst getName]] && [reaches_scan_in [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

set repairs(0) {
  trim_hold 8.0 30.0
}

# ROUND 1 ON ROUND 0'S EXTRACTION
# Setup is repaired before hold, so that hold repair keeps the setup slack.
#
# With sign-off's extraction, the port budgets picked on it and gates timed input by input, this
# flow read the worst 100 hold paths of signoff-3's layout within 0.25 ps of sign-off at FF and
# SS. Hold is therefore repaired with 1 ps of margin. Output ports read up to 28 ps less hold here
# than in sign-off, which times their reference clock on the early side, and keep this reading.
#
# The functional constraints hold scan_en and test_mode at 0, and the timer then gives their nets
# fast-corner slews, so the test enables of the clock gates passed repair at 0.19 ns while sign-off
# measured 0.38 ns against 0.32. Design rules are repaired with the case analysis lifted, after
# hold repair, whose buffers on the TC write data broadcast reached 0.41 ns.
#
# Setup is repaired to 16 ps, for the releases' own target of +10 ps in sign-off. The final
# extraction read a completion-queue path 2.5 ps below this round's, and the swaps of round 2 can
# take a little more.
set repairs(1) {
  repair_timing -setup -setup_margin 16 -repair_tns 100
  repair_timing -hold -hold_margin 1 -max_buffer_percent 10
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ROUND 2 ON ROUND 1'S EXTRACTION
# Round 1 repairs on global-route wires. Detailed routing then lengthened some nets in the
# realign block, below the notch, so that 13 pins reached 0.40 ns of slew and one scan-in pin
# missed hold by 4 ps in sign-off. Round 2 repairs those on extracted wires and changes as few
# nets as it can, since that area is the most crowded of the die. Hold repair with 2 ps of margin
# added 42 buffers for two endpoints there and left three markers that three router calls could
# not clear, so each hold miss instead gets one delay cell in front of its pin. A second delay
# cell, for an endpoint at +0.9 ps, left a short there too, and repeated passes of slew repair
# diverged, since each reroute lengthened other nets.
#
# The releases' own target is +3 ps of hold at FF. A register launching a path under 3 ps is swapped
# below, but a path from an input port has no register to swap, so every register pin under 4 ps
# gets the delay cell, which keeps 1 ps in hand. Output ports are left, since sign-off reads them
# with more hold.
proc mend_hold {} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 4.0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {[info exists mended($name)] || [get_ports -quiet $name] ne ""} {
      continue
    }
    set mended($name) 1
    incr count
    insert_buffer -load_pins [list $pin] -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name hold_mend_$count -net_name hold_mend_net_$count
    puts [format "ECO round 2: delay cell in front of %s (%.1f ps)" $name [sta::time_sta_ui [$path_end slack]]]
  }
}

set repairs(2) {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  mend_hold
}

set output [dict get {0 6_trim 1 6_eco_1 2 6_eco} $round]
eco_round $round $output $repairs($round)

# THRESHOLD SWAPS
# Sign-off still read one scan-in pin 2 ps short of hold where this flow read +0.9 ps, and one pin
# at 0.326 ns of slew where this flow read 0.333 ns. A second delay cell there had left a short, so
# the last misses are mended by swapping thresholds, which keeps every footprint and wire. A
# register that launches a hold path under 3 ps becomes RVT, and a driver of a pin over 0.31 ns
# becomes SLVT.
proc swap_threshold {inst flavor} {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavor" name
  set swapped [[ord::get_db] findMaster $name]
  if {$name eq [$master getName] || $swapped eq "NULL"} {
    return 0
  }
  $inst swapMaster $swapped
  puts "ECO round $::round_name: [$inst getName] from [$master getName] to $name"
  dict set ::swapped_from [$inst getName] [$master getName]
  return 1
}
set swapped_from {}
set round_name $round

if {$round == 2} {
  set block [ord::get_db_block]
  foreach path_end [find_timing_paths -path_delay min -slack_max 3.0 -group_path_count 100 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      swap_threshold $inst R
    }
  }

  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_max_transition 310 [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $object] -filter "direction==output"] {
      swap_threshold [$block findInst [get_full_name [get_cells -of_objects $driver]]] SL
    }
  }
  set_max_transition 320 [current_design]

  # Sign-off limits clock-pin slew to 60 ps at TT, which neither the tree builder nor design repair
  # reads at that corner. A clock net whose pins read over 55 ps at TT on the extracted wires gets
  # an SLVT driver, which keeps the footprint and the wires.
  set_max_transition -clock_path 55 [all_clocks]
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner typical
  set text [utl::teeStringEnd]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {[get_pins -quiet $pin] eq "" || ![get_property [get_pins $pin] is_clock]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      swap_threshold [$block findInst [get_full_name [get_cells -of_objects $driver]]] SL
    }
  }
  set_max_transition -clock_path 320 [all_clocks]

  # Sign-off limits every port register's clock to 41.65 ps from the mean of all port registers.
  # A leaf that reaches port registers more than 25 ps after that mean at SS gets an SLVT driver,
  # as does the net above it, which takes about a third of the lateness off and moves no wire.
  set port_clocks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk|apb_pclk|ts_clk|rst_n|apb_presetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -flat]
    } else {
      set registers [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $registers {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        if {[get_name [get_property $clock_pin clocks]] eq "clk"} {
          dict set port_clocks [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
        }
      }
    }
  }
  set sum 0.0
  dict for {name arrival} $port_clocks {
    set sum [expr {$sum + $arrival}]
  }
  set port_mean [expr {$sum / max([dict size $port_clocks], 1)}]
  set late_drivers {}
  dict for {name arrival} $port_clocks {
    if {$arrival > $port_mean + 25.0} {
      set leaf [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
      lappend late_drivers [get_full_name [get_cells -of_objects $leaf]]
    }
  }
  foreach name [lsort -unique $late_drivers] {
    set leaf [$block findInst $name]
    swap_threshold $leaf SL
    set input [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    set parent [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    if {$parent ne ""} {
      swap_threshold [$block findInst [get_full_name [get_cells -of_objects $parent]]] SL
    }
  }
  puts [format "ECO round 2: %d port registers, mean clock arrival %.1f ps, %d late leaves" [dict size $port_clocks] $port_mean [llength [lsort -unique $late_drivers]]]

  # A faster clock driver brings its sinks' capture earlier, and a slower register launches
  # later. In one trial an SLVT gate of a TC macro took 22 ps off a write-data path and left it
  # 21 ps short, so a swap that leaves a setup endpoint under the floor is taken back. The floor
  # keeps 5 ps above the releases' own target of +10 ps: with a floor of 10 ps, run trial-17a kept
  # the swap of TC bank 3's gate at 10.4 ps, where the final extraction can read less.
  set setup_floor 15.0
  set taken_back 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 200 -endpoint_path_count 1] {
    set cells [list [get_cells -of_objects [$path_end pin]]]
    set start [get_property $path_end startpoint]
    if {![catch {get_cells -of_objects $start} start_cell] && $start_cell ne ""} {
      lappend cells $start_cell
    }
    set suspects {}
    foreach cell $cells {
      lappend suspects [get_full_name $cell]
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction==output"] {
          lappend suspects [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
    foreach name $suspects {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $swapped_from [$inst getName]]} {
        continue
      }
      set original [dict get $swapped_from [$inst getName]]
      $inst swapMaster [[ord::get_db] findMaster $original]
      dict unset swapped_from [$inst getName]
      incr taken_back
      puts [format "ECO round 2: %s back to %s (endpoint %s at %.1f ps)" [$inst getName] $original [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    }
  }
  puts "ECO round 2: $taken_back swaps taken back for setup"
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  write_db $out/$output.odb
  report_timing_summary "after the threshold swaps"
}
report_endpoints $out/$output
report_vt_share "after ECO round $round"
report_check_types -max_slew -max_capacitance -violators
