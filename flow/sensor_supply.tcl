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
  set half [expr {$::feed_m89 / 2}]
  set grid_half [expr {[lindex $::m89_bundle end] + $::strap_m89 / 2}]
  set vdda_y [expr {$sy1 - 4.5}]
  set vss_y [expr {$sy0 + 4.5}]
  set vss_x [nearest_site [expr {($sx0 + $sx1) / 2}] $::vss_offset]
  set straps {}
  lappend straps [list VDDA M9 [expr {$site_x - $half}] [expr {min($site_y - 8.0, $vdda_y - $half)}] [expr {$site_x + $half}] [expr {max($site_y + 8.0, $vdda_y + $half)}]]
  lappend straps [list VDDA M8 [expr {min($sx0, $site_x - $half)}] [expr {$vdda_y - $half}] [expr {max($sx1, $site_x + $half)}] [expr {$vdda_y + $half}]]
  lappend straps [list VSS M8 [expr {min($sx0, $vss_x - $grid_half)}] [expr {$vss_y - $half}] [expr {max($sx1, $vss_x + $grid_half)}] [expr {$vss_y + $half}]]
  # The grid's VSS M9 straps stop at the keep-out, so the feed redraws them across the keep-out.
  foreach shift $::m89_bundle {
    lappend straps [list VSS M9 [expr {$vss_x + $shift - $::strap_m89 / 2}] [expr {$sy0 - 7.0}] [expr {$vss_x + $shift + $::strap_m89 / 2}] [expr {$sy1 + 7.0}]]
  }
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
    # The VDDA strap stands in the VDD bundle's place, so the whole bundle is kept out around it.
    if {$net eq "VDDA" && $layer eq "M9"} {
      set middle [expr {($x0 + $x1) / 2}]
      set reach [expr {[lindex $::m89_bundle end] + $::strap_m89 / 2}]
      set x0 [expr {$middle - $reach}]
      set x1 [expr {$middle + $reach}]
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
  set half [expr {$::feed_m89 / 2}]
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
  foreach shift $::m89_bundle {
    set strap_x [expr {$vss_x + $shift}]
    via_array [dict get $wires VSS] [$tech findVia VIA89] [expr {$strap_x - $::strap_m89 / 2}] [expr {$vss_y - $half}] [expr {$strap_x + $::strap_m89 / 2}] [expr {$vss_y + $half}] 0.4
  }

  # M8 to M7 vias onto the sensor's supply pins.
  foreach net {VDDA VSS} strap_y [list $vdda_y $vss_y] {
    foreach span [sensor_pin_spans $net] {
      lassign $span x0 x1
      via_array [dict get $wires $net] [$tech findVia VIA78] $x0 [expr {$strap_y - $half}] $x1 [expr {$strap_y + $half}] 0.2
    }
  }
  vdd_strap_restore $site_x [lindex [lindex $straps 0] 3] [lindex [lindex $straps 0] 5]
  puts "SENSOR SUPPLY: VDDA site ($site_x, $site_y), VSS strap at x $vss_x"
}

# VDD STRAP AROUND THE VDDA SITE
# The grid drops the VDD M9 strap of the VDDA site's column beyond the VDDA strap too, which left
# the next VDD bump of that column with no strap under it. The missing lengths are drawn again,
# 2 um clear of the VDDA strap, with vias onto every VDD M8 strap that they cross.
proc m9_spans {net x} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set spans {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box xMin] <= [um $x] && [$box xMax] >= [um $x]} {
        lappend spans [list [expr {[$box yMin] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
      }
    }
  }
  return [lsort -real -index 0 $spans]
}

proc vdd_strap_restore {site_x vdda_y0 vdda_y1} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]
  # The router sees the notch as an obstruction, so the straps stop 1 um short of its edge.
  set top [expr {($site_x > $::notch_x ? $::notch_y : $::side_y) - 1.0}]
  set wanted [list [list 0.0 [expr {$vdda_y0 - 2.0}]] [list [expr {$vdda_y1 + 2.0}] $top]]
  set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]

  # Each strap of the bundle is checked on its own, since the grid keeps some pieces of some straps.
  foreach shift $::m89_bundle {
    set strap_x [expr {$site_x + $shift}]
    set x0 [expr {$strap_x - $::strap_m89 / 2}]
    set x1 [expr {$strap_x + $::strap_m89 / 2}]

    # Lengths of the wanted spans that no VDD M9 shape covers yet
    set missing {}
    foreach span $wanted {
      lassign $span low high
      foreach have [m9_spans VDD $strap_x] {
        lassign $have have_low have_high
        if {$have_high <= $low || $have_low >= $high} {
          continue
        }
        if {$have_low > $low} {
          lappend missing [list $low $have_low]
        }
        set low [expr {max($low, $have_high)}]
      }
      if {$high - $low > 1.0} {
        lappend missing [list $low $high]
      }
    }

    set m8_straps {}
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMin] <= [um $x0] && [$box xMax] >= [um $x1]} {
          lappend m8_straps [list [expr {[$box yMin] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
        }
      }
    }

    # A length that crosses no VDD M8 strap would float, so it is left out.
    foreach span $missing {
      lassign $span low high
      set crossings {}
      foreach strap $m8_straps {
        if {[lindex $strap 0] >= $low && [lindex $strap 1] <= $high} {
          lappend crossings $strap
        }
      }
      if {[llength $crossings] == 0} {
        continue
      }
      odb::dbSBox_create $wire [$tech findLayer M9] [um $x0] [um $low] [um $x1] [um $high] STRIPE
      foreach strap $crossings {
        via_array $wire [$tech findVia VIA89] $x0 [lindex $strap 0] $x1 [lindex $strap 1] 0.4
      }
      puts [format "SENSOR SUPPLY: VDD M9 strap at x %.1f drawn again from %.1f to %.1f" $strap_x $low $high]
    }
  }
}
