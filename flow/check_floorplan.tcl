set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
source flow/outline.tcl
source flow/placement_units.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/thermal_sensor.lef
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

proc microns {value} {
  return [expr {$value / double($::unit)}]
}

# OUTLINE
set die [$block getDieArea]
if {abs([microns [$die xMax]] - $side_x) > 0.01 || abs([microns [$die yMax]] - $side_y) > 0.01} {
  fail "die is [microns [$die xMax]] x [microns [$die yMax]], outline says $side_x x $side_y"
} else {
  pass [format "die bounding box %.3f x %.3f um with a %.3f x %.3f um notch" $side_x $side_y $notch_w $notch_h]
}

# MACRO ORIENTATION
# FinFET macros may not turn 90 degrees; facing columns use R0 and MY.
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[$master getName] eq "thermal_sensor"} {
    continue
  }
  incr sram_count
  if {$orient ni {R0 MY}} {
    fail "macro $name is placed $orient"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
  }
}
if {$sram_count != 32} {
  fail "found $sram_count SRAM macros, expected 32"
} else {
  pass "32 SRAM macros, all R0 or MY"
}

# SENSOR KEEP-OUT
set sensor [$block findInst u_thermal_sensor]
if {$sensor eq "NULL" || ![$sensor isPlaced]} {
  fail "thermal sensor is missing or unplaced"
} else {
  set box [$sensor getBBox]
  set halo [expr {5.0 * $unit}]
  set keep_x0 [expr {[$box xMin] - $halo}]
  set keep_y0 [expr {[$box yMin] - $halo}]
  set keep_x1 [expr {[$box xMax] + $halo}]
  set keep_y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $keep_x0 && [$cell xMin] < $keep_x1 && [$cell yMax] > $keep_y0 && [$cell yMin] < $keep_y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  cell [$inst getName] lies in the sensor keep-out"
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells lie in the sensor keep-out"
  } else {
    pass "no cell within 5 um of the sensor"
  }

  # Sensor centre against the placement datapath's cell centroid.
  set centroid [placement_centroid]
  set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set distance [expr {hypot($centre_x - [lindex $centroid 0], $centre_y - [lindex $centroid 1])}]
  if {$distance > 30.0} {
    fail [format "sensor centre is %.1f um from the placement datapath centroid (limit 30)" $distance]
  } else {
    pass [format "sensor centre %.1f um from the placement datapath centroid (%.1f, %.1f)" $distance {*}[lrange $centroid 0 1]]
  }
}

# UTILIZATION
# The free area is the area of the rows left once macros, their halos, routing gaps and the sensor
# keep-out have cut them.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "UTILIZATION: placed cells %.0f um2 over a free area of %.0f um2, %.1f%%" $cell_area $free_area $utilization]
source $::env(START_AREA)
set start [expr {100.0 * $start_cell_area / $free_area}]
if {abs($start - 63.0) > 1.5} {
  fail [format "the scan netlist fills %.1f%% of the free area at the floorplan, not 63%% (within 1.5 points)" $start]
} else {
  pass [format "the scan netlist fills %.1f%% of the free area at the floorplan (63%% start)" $start]
}

# PIN SIDES
set misplaced 0
set tolerance [expr {0.5 * $unit}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS VDDA}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
      set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
      set layer [[$pin_box getTechLayer] getName]
      set placed 1
    }
  }
  if {!$placed} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  if {$layer ni {M4 M5 M6 M7}} {
    fail "port $name is on $layer, outside the signal layers M4 to M7"
    incr misplaced
  }
  if {[regexp {^(cmd_|cpl_|apb_|scan_|test_mode$|clk$|rst_n$|ts_clk$)} $name]} {
    set side west
    set good [expr {$x < 0.5}]
  } elseif {[regexp {^(sgl_|pld_)} $name]} {
    set side south
    set good [expr {$y < 0.5}]
  } elseif {[regexp {^rx_} $name]} {
    set side "notch horizontal edge"
    set good [expr {abs($y - $notch_y) < 0.5 && $x >= $notch_x + 3.9}]
  } elseif {[regexp {^tx_} $name]} {
    set side "notch vertical edge"
    set good [expr {abs($x - $notch_x) < 0.5 && $y >= $notch_y + 19.9}]
  } else {
    set side unknown
    set good 0
  }
  if {!$good} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "  port $name at ($x, $y) is not on the $side"
    }
  }
}
if {$misplaced > 0} {
  fail "$misplaced ports off their edge"
} else {
  pass "every port on its edge"
}

# SCAN CHAINS
# Chains are followed from scan_in to scan_out through any buffers or inverters that repair put in.
proc scan_loads {net} {
  set found_si {}
  set found_ports {}
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        lappend found_ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found_si $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list $found_si $found_ports]
}

set chain_flops 0
set on_chain [dict create]
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set ports {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] != 1} {
      if {[llength $loads] > 1} {
        fail "scan chain $index forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
      }
      break
    }
    set last [lindex $loads 0]
    if {[dict exists $on_chain [$last getName]]} {
      fail "scan chain $index loops at [$last getName]"
      break
    }
    incr length
    dict set on_chain [$last getName] 1
    set net [[$last findITerm QN] getNet]
  }
  if {$length == 0 || "scan_out\[$index\]" ni $ports} {
    fail "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\] ($length flops)"
  } elseif {[string match *stage1* [$last getName]]} {
    fail "scan chain $index ends on synchronizer first stage [$last getName]"
  }
  incr chain_flops $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    # Spare flops stay out of the chains, so that a metal-only change can take them.
    if {[dict exists $on_chain [$inst getName]]} {
      fail "spare flop [$inst getName] is on a chain"
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops without scan"
}
if {$chain_flops == $scan_flops && $scan_flops > 0} {
  pass "16 scan chains hold all $scan_flops scan flops"
} else {
  fail "chains hold $chain_flops flops of $scan_flops"
}

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry only supplies.
set high_wires 0
set in_nets 0
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) M[89] } $line]} {
    incr high_wires
  }
}
close $handle
if {$high_wires > 0} {
  fail "$high_wires signal wire segments use M8 or M9"
} else {
  pass "no signal wire on M8 or M9"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
