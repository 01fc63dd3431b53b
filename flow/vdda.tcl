# VDDA FEED
# The bump site nearest the sensor carries VDDA. Its M9 strap runs from the pad to an M8 strap over the
# sensor's VDDA pins. The VDD strap under that site is kept out by obstructions while the grid is built.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sensor_box {} {
  set box [[[ord::get_db_block] findInst u_thermal_sensor] getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc vdda_site {} {
  lassign [sensor_box] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set site_x [expr {$::vdd_offset + round(($centre_x - $::vdd_offset) / $::bump_pitch) * $::bump_pitch}]
  set site_y [expr {$::vdd_offset + round(($centre_y - $::vdd_offset) / $::bump_pitch) * $::bump_pitch}]
  return [list $site_x $site_y]
}

# Pin shapes of one supply pin of the sensor, in die coordinates (um).
proc sensor_pin_boxes {pin} {
  set inst [[ord::get_db_block] findInst u_thermal_sensor]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  lassign [$inst getLocation] origin_x origin_y
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set rect [$geometry getBox]
      $transform apply $rect
      lappend boxes [list [[$geometry getTechLayer] getName] [expr {([$rect xMin] + $origin_x) / double($unit)}] [expr {([$rect yMin] + $origin_y) / double($unit)}] [expr {([$rect xMax] + $origin_x) / double($unit)}] [expr {([$rect yMax] + $origin_y) / double($unit)}]]
    }
  }
  return $boxes
}

proc vdda_path {} {
  lassign [vdda_site] site_x site_y
  set pins [sensor_pin_boxes VDDA]
  set pin_y0 1e9
  set pin_y1 -1e9
  set pin_x0 1e9
  set pin_x1 -1e9
  foreach pin $pins {
    lassign $pin layer x0 y0 x1 y1
    set pin_x0 [expr {min($pin_x0, $x0)}]
    set pin_x1 [expr {max($pin_x1, $x1)}]
    set pin_y0 [expr {min($pin_y0, $y0)}]
    set pin_y1 [expr {max($pin_y1, $y1)}]
  }
  set strap_y [expr {($pin_y0 + $pin_y1) / 2}]
  set half [expr {$::strap_m89 / 2}]
  set m9 [list [expr {$site_x - $half}] [expr {min($site_y - 8.0, $strap_y - $half)}] [expr {$site_x + $half}] [expr {max($site_y + 8.0, $strap_y + $half)}]]
  set m8 [list [expr {min($pin_x0, $site_x - $half)}] [expr {$strap_y - $half}] [expr {max($pin_x1, $site_x + $half)}] [expr {$strap_y + $half}]]
  return [list $m9 $m8 $pins]
}

set vdda_obstructions {}

proc vdda_reserve {} {
  lassign [vdda_path] m9 m8
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach layer {M9 M8} box [list $m9 $m8] spacing {2.0 2.0} {
    lassign $box x0 y0 x1 y1
    lappend ::vdda_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [um [expr {$x0 - $spacing}]] [um [expr {$y0 - $spacing}]] [um [expr {$x1 + $spacing}]] [um [expr {$y1 + $spacing}]]]
  }
}

proc via_array {swire via x0 y0 x1 y1 pitch} {
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $swire $via [um $x] [um $y] STRIPE
    }
  }
}

proc vdda_draw {} {
  foreach obstruction $::vdda_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  lassign [vdda_path] m9 m8 pins
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet VDDA]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach layer {M9 M8} box [list $m9 $m8] {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
  }

  lassign $m9 x0 - x1 -
  lassign $m8 - y0 - y1
  via_array $swire [$tech findVia VIA89] $x0 $y0 $x1 $y1 0.4
  foreach pin $pins {
    lassign $pin layer px0 py0 px1 py1
    via_array $swire [$tech findVia VIA78] $px0 [expr {max($py0, $y0)}] $px1 [expr {min($py1, $y1)}] 0.2
  }
  puts "VDDA: site [vdda_site], M9 $m9, M8 $m8"
}
