set out $::env(FLOW_OUT)
set facts $::env(VIEWS_FACTS)
read_db $out/7_finish.odb

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $facts w]

proc um {value} {
  return [format %.4f [expr {$value / $::unit}]]
}

proc box_fields {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE
set polygon [$block getDieAreaPolygon]
set points {}
foreach point [$polygon getPoints] {
  lassign $point x y
  lappend points [um $x] [um $y]
}
puts $handle [join [concat outline $points] \t]

# SIGNAL PINS
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [join [concat pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [box_fields $box]] \t]
    }
  }
}

# SUPPLY STRAPS ON THE BUMP LAYERS
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $handle [join [concat supply [$net getName] $layer [box_fields $box]] \t]
      }
    }
  }
}

# SENSOR
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_sensor"} {
    puts $handle [join [concat sensor [$inst getName] [box_fields [$inst getBBox]]] \t]
  }
}
close $handle
puts "VIEWS: facts of [$block getName] written"
