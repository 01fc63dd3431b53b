source flow/setup.tcl
source flow/outline.tcl

set def_file $::env(CHECK_ROUTE_DEF)
read_def $def_file

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS: $message"
}

# PENDING ROWS
# A row covers a finding by its sign-off key, where only * is a wildcard, or by the project's own key.
set pending_keys {}
set handle [open signoff/pending]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^([^\s#]\S*)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $handle

proc judge {good key own_key message} {
  if {$good} {
    pass $message
    return
  }
  foreach row $::pending_keys {
    set pattern [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $row]
    if {[string match $pattern $key] || $row eq $own_key} {
      puts "PENDING: $message (signoff/pending row $row)"
      return
    }
  }
  fail $message
}

# CONSTRAINTS
# The SDC places its port budgets after the clock tree, as the flow's later stages do. The timer's
# messages are kept while it reads, so that an object it can't find is seen.
set ::clock_tree_built 1
utl::teeStringBegin
set sdc_error [catch {read_sdc constraints/pheasant_iser.func.sdc} sdc_message]
set sdc_text [utl::teeStringEnd]
set unmatched [regexp -all {not found} $sdc_text]
if {$sdc_error} {
  fail "the functional SDC does not read: $sdc_message"
} elseif {$unmatched > 0} {
  fail "the functional SDC names $unmatched objects that are not found"
} else {
  pass "every object that the functional SDC names is found"
}

# UNCONSTRAINED ENDPOINTS
# check_setup prints nothing when every endpoint is timed. It also lists the first stages of the
# reset synchronizers, which set_max_delay from their port times, so an endpoint that ends a
# max-delay path is counted as timed.
sta::redirect_string_begin
set setup_error [catch {check_setup -verbose -unconstrained_endpoints} setup_message]
set setup_text [sta::redirect_string_end]
set setup_lines [split [string trim $setup_text] "\n"]
set loose_ends {}
set max_delay_ends 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} [lindex $setup_lines 0] -> count]} {
  foreach line [lrange $setup_lines 1 end] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin ne "NULL" && 1 in [lmap end [find_timing_paths -to $pin -path_delay max] {$end is_path_delay}]} {
      incr max_delay_ends
    } else {
      lappend loose_ends [string trim $line]
    }
  }
}
if {$setup_error} {
  fail "check_setup stopped: $setup_message"
} elseif {[string trim $setup_text] eq ""} {
  pass "no unconstrained endpoint"
} elseif {![info exists count] || $count != [llength $setup_lines] - 1} {
  fail "unconstrained endpoints not counted: [lindex $setup_lines 0]"
} elseif {[llength $loose_ends] > 0} {
  fail "[llength $loose_ends] unconstrained endpoints"
  foreach name [lrange $loose_ends 0 9] {
    puts "  - $name"
  }
} else {
  pass "no unconstrained endpoint ($max_delay_ends timed by set_max_delay alone)"
}

# MACROS
# FinFET macros may not turn 90 degrees, and none may reach into the notch.
set die [$block getDieArea]
set notch_x [expr {round(($side_x - $notch_w) * $unit)}]
set notch_y [expr {round(($side_y - $notch_h) * $unit)}]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set problems {}
  if {$status ni {FIRM LOCKED}} {
    lappend problems "placement status $status"
  }
  if {$orient ni {R0 MY}} {
    lappend problems "orientation $orient"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend problems "in the notch"
  }
  if {[llength $problems] > 0} {
    incr bad_macros
    puts "  - macro $name: [join $problems {, }]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr bad_macros
      puts "  - macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[$block findInst u_thermal_sensor] eq "NULL"} {
  fail "the thermal sensor is missing"
} elseif {$bad_macros > 0} {
  fail "$bad_macros macro faults"
} else {
  pass "[llength $macros] macros fixed, R0 or MY, inside the die, clear of the notch and of each other"
}

# SUPPLIES
# Every power and ground pin must sit on the special net of its own name.
set supply_pins [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend names [$mterm getName]
      }
    }
    dict set supply_pins [$master getName] $names
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach pin [dict get $supply_pins [[$inst getMaster] getName]] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getName] ne $pin} {
      incr loose
      if {$loose <= 5} {
        puts "  - [$inst getName] $pin is on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins off their own net"
} else {
  pass "every power and ground pin is on its own supply net"
}

# The grid check starts from the ports. VDDA has none, as its bump feeds it from above.
foreach name {VDD VSS VDDA} {
  set options {}
  if {$name eq "VDDA"} {
    set options -dont_require_terminals
  }
  if {[$block findNet $name] eq "NULL"} {
    fail "supply net $name is missing"
  } elseif {[catch {check_power_grid -net $name {*}$options} connected] || !$connected} {
    fail "the $name grid has loose shapes or pins ($connected)"
  } else {
    pass "the $name grid is connected"
  }
}

# SIGNAL ROUTING
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "  - net [$net getName] has no routed wiring"
    }
  }
}
if {$signal_nets == 0} {
  fail "no signal net with two or more terminals"
} elseif {$unrouted > 0} {
  fail "$unrouted of $signal_nets signal nets unrouted"
} else {
  pass "all $signal_nets signal nets with two or more terminals are routed"
}

# FINISH LOG
set finish_log $::env(CHECK_ROUTE_FINISH_LOG)
set log_text ""
if {[file exists $finish_log]} {
  set handle [open $finish_log]
  set log_text [read $handle]
  close $handle
}

# ROUTER MARKERS
# The finish log must give the same count, so that an empty report left by a failed run is not taken as clean.
set drc_file $::env(CHECK_ROUTE_DRC)
if {![file exists $drc_file]} {
  fail "no router DRC report $drc_file"
} else {
  set handle [open $drc_file]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
  if {![regexp {FINISH: (\d+) DRC markers after fill} $log_text -> logged]} {
    fail "the finish log gives no DRC marker count"
  } elseif {$logged != $markers} {
    fail "the finish log counts $logged DRC markers, the report $markers"
  } else {
    judge [expr {$markers == 0}] pheasant_iser:routing:drc router_drc "$markers router DRC markers"
  }
}

# FINAL SLACK
if {[regexp {TIMING final: extraction refused} $log_text]} {
  fail "final timing comes from estimates, as extraction was refused"
}
set number {(-?[0-9]+\.[0-9]+)}
foreach corner {slow fast} letters {SS FF} {
  if {![regexp "TIMING final, $corner corner: setup WNS $number ps, TNS $number ps, hold WNS $number ps" $log_text -> setup tns hold]} {
    fail "no final timing line for the $corner corner"
    continue
  }
  if {$corner eq "slow"} {
    judge [expr {$setup >= 0}] pheasant_iser:slack:setup/func/SS flow_slack "setup WNS $setup ps at the slow corner"
  }
  judge [expr {$hold >= 0}] pheasant_iser:slack:hold/func/$letters flow_slack "hold WNS $hold ps at the $corner corner"
}

if {$failures > 0} {
  puts "ROUTE CHECK FAILED: $failures failures"
  exit 1
}
puts "ROUTE CHECK PASSED"
exit 0
