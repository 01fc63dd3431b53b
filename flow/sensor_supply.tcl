# SENSOR SUPPLIES
# The bump site nearest the sensor carries VDDA. Its M9 strap drops to an M8 strap across the sensor's VDDA pins.
# A second M8 strap joins the sensor's VSS pins to the nearest VSS M9 strap. Obstructions keep the grid's own
# straps out of these paths while pdngen runs.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sensor_box {} {
  set box [[[ord::get_db_block] findInst u_thermal_sensor] getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc nearest_site {value offset} {
  return [expr {$offset + round(($value - $offset) / $::bump_pitch) * $::bump_pitch}]
}

proc vdda_site {} {
  lassign [sensor_box] x0 y0 x1 y1
  return [list [nearest_site [expr {($x0 + $x1) / 2}] $::vdd_offset] [nearest_site [expr {($y0 + $y1) / 2}] $::vdd_offset]]
}

# Pin shapes of one supply pin of the sensor, in die coordinates (um), as {x0 x1} spans.
proc sensor_pin_spans {pin} {
  set inst [[ord::get_db_block] findInst u_thermal_sensor]
  lassign [$inst getLocation] origin_x origin_y
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set spans {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend spans [list [expr {([$geometry xMin] + $origin_x) / double($unit)}] [expr {([$geometry xMax] + $origin_x) / double($unit)}]]
    }
  }
  return $spans
}

# Straps of the feed: {net layer x0 y0 x1 y1} boxes, and the pin spans that take vias from M8.
proc sensor_feed {} {
  lassign [sensor_box] sx0 sy0 sx1 sy1
  lassign [vdda_site] site_x site_y
  set half [expr {$::strap_m89 / 2}]
  set vdda_y [expr {$sy1 - 4.5}]
  set vss_y [expr {$sy0 + 4.5}]
  set vss_x [nearest_site [expr {($sx0 + $sx1) / 2}] $::vss_offset]
  set straps {}
  lappend straps [list VDDA M9 [expr {$site_x - $half}] [expr {min($site_y - 8.0, $vdda_y - $half)}] [expr {$site_x + $half}] [expr {max($site_y + 8.0, $vdda_y + $half)}]]
  lappend straps [list VDDA M8 [expr {min($sx0, $site_x - $half)}] [expr {$vdda_y - $half}] [expr {max($sx1, $site_x + $half)}] [expr {$vdda_y + $half}]]
  lappend straps [list VSS M8 [expr {min($sx0, $vss_x - $half)}] [expr {$vss_y - $half}] [expr {max($sx1, $vss_x + $half)}] [expr {$vss_y + $half}]]
  # The grid's VSS M9 strap stops at the keep-out, so the feed redraws it across the keep-out.
  lappend straps [list VSS M9 [expr {$vss_x - $half}] [expr {$sy0 - 7.0}] [expr {$vss_x + $half}] [expr {$sy1 + 7.0}]]
  return [list $straps $vss_x $vdda_y $vss_y]
}

set sensor_obstructions {}

proc sensor_reserve {} {
  lassign [sensor_feed] straps
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach strap $straps {
    lassign $strap net layer x0 y0 x1 y1
    if {$net eq "VSS" && $layer eq "M9"} {
      continue
    }
    lappend ::sensor_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [um [expr {$x0 - 2.0}]] [um [expr {$y0 - 2.0}]] [um [expr {$x1 + 2.0}]] [um [expr {$y1 + 2.0}]]]
  }
}

proc via_array {swire via x0 y0 x1 y1 pitch} {
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $swire $via [um $x] [um $y] STRIPE
    }
  }
}

proc sensor_draw {} {
  foreach obstruction $::sensor_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  lassign [sensor_feed] straps vss_x vdda_y vss_y
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set half [expr {$::strap_m89 / 2}]
  set wires [dict create]
  foreach net {VDDA VSS} {
    set supply [$block findNet $net]
    $supply setSpecial
    dict set wires $net [odb::dbSWire_create $supply ROUTED]
  }
  foreach strap $straps {
    lassign $strap net layer x0 y0 x1 y1
    odb::dbSBox_create [dict get $wires $net] [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
  }

  # M9 to M8 vias at the VDDA site and on the VSS strap that the feed reaches.
  lassign [vdda_site] site_x site_y
  via_array [dict get $wires VDDA] [$tech findVia VIA89] [expr {$site_x - $half}] [expr {$vdda_y - $half}] [expr {$site_x + $half}] [expr {$vdda_y + $half}] 0.4
  via_array [dict get $wires VSS] [$tech findVia VIA89] [expr {$vss_x - $half}] [expr {$vss_y - $half}] [expr {$vss_x + $half}] [expr {$vss_y + $half}] 0.4

  # M8 to M7 vias onto the sensor's supply pins.
  foreach net {VDDA VSS} strap_y [list $vdda_y $vss_y] {
    foreach span [sensor_pin_spans $net] {
      lassign $span x0 x1
      via_array [dict get $wires $net] [$tech findVia VIA78] $x0 [expr {$strap_y - $half}] $x1 [expr {$strap_y + $half}] 0.2
    }
  }
  puts "SENSOR SUPPLY: VDDA site ($site_x, $site_y), VSS strap at x $vss_x"
}
