# SPARE CELLS
source $out/spare_sites.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set unit_per_um [$block getDbUnitsPerMicron]

set spare_gates {
  inv INVx1 4
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  and2 AND2x2 1
  or2 OR2x2 1
  and3 AND3x1 1
  xor2 XOR2x2 1
  ao32 AO32x1 1
  oa332 OA332x1 2
  oa22 OA22x2 1
  ao221 AO221x1 1
  ao33 AO33x2 1
  oai22 OAI22x1 1
  oai21 OAI21x1 1
}
set flops_per_cluster 2
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]

# ROWS AND OBSTRUCTIONS
# Rows by their y, and the boxes of every cell already placed (macros, sensor, taps and endcaps).
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [lindex [$row getOrigin] 0]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A cluster fills a window 5.4 um wide a row at a time, rows nearest the window's centre first,
# within 2.7 um of it. Where macros, gaps or the sensor keep-out cover the site, windows are tried
# on a grid around it, nearest first, up to 60 um away.
set window_w [expr {round(5.4 * $unit_per_um)}]
set window_step_y [expr {round(1.08 * $unit_per_um)}]
set search_h [expr {round(2.7 * $unit_per_um)}]
set search_radius [expr {round(60.0 * $unit_per_um)}]

proc free_at {x y width boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $::row_height > $y0} {
      return 0
    }
  }
  return 1
}

# Returns {x y orient} for each cell in order, or nothing if the window cannot hold them all.
proc fill_window {cells left centre_y boxes} {
  set row_ys {}
  foreach y [dict keys $::rows_at] {
    set distance [expr {abs($y + $::row_height / 2 - $centre_y)}]
    if {$distance < $::search_h} {
      lappend row_ys [list $y $distance]
    }
  }
  set spots {}
  set pending $cells
  foreach entry [lsort -integer -index 1 $row_ys] {
    set y [lindex $entry 0]
    foreach row [dict get $::rows_at $y] {
      lassign $row row_x0 row_x1 orient site_w origin_x
      set x [expr {$origin_x + (max($left, $row_x0) - $origin_x + $site_w - 1) / $site_w * $site_w}]
      while {[llength $pending] > 0} {
        set width [[[lindex $pending 0] getMaster] getWidth]
        if {$x + $width > min($row_x1, $left + $::window_w)} {
          break
        }
        if {![free_at $x $y $width $boxes]} {
          incr x $site_w
          continue
        }
        lappend spots [list $x $y $orient]
        lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
        set pending [lrange $pending 1 end]
        incr x $width
      }
    }
    if {[llength $pending] == 0} {
      return $spots
    }
  }
  return {}
}

# CLUSTERS
set report [open $out/spares.txt w]
puts $report [format "%-10s %9s %9s %6s %6s  %s" cluster x_um y_um gates flops serves]
set total_gates 0
set total_flops 0
set index 0
foreach site $spare_sites {
  lassign $site serves site_x site_y
  set centre_x [expr {round($site_x * $unit_per_um)}]
  set centre_y [expr {round($site_y * $unit_per_um)}]
  set net [odb::dbNet_create $block spare_${index}_low]

  set cells {}
  for {set flop 0} {$flop < $flops_per_cluster} {incr flop} {
    set inst [odb::dbInst_create $block $flop_master spare_${index}_flop_$flop]
    foreach pin {D SI SE} {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm CLK] connect $clock_net
    lappend cells $inst
  }
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  lappend cells $tie
  set gates 0
  foreach {kind cell count} $spare_gates {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${index}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
      lappend cells $inst
      incr gates
    }
  }
  # Repair must not buffer the tie net's fanout, so the net is kept once every input is on it.
  $net setDoNotTouch 1

  set candidates {}
  for {set step_x [expr {-$search_radius / $window_w}]} {$step_x * $window_w <= $search_radius} {incr step_x} {
    for {set step_y [expr {-$search_radius / $window_step_y}]} {$step_y * $window_step_y <= $search_radius} {incr step_y} {
      set dx [expr {$step_x * $window_w}]
      set dy [expr {$step_y * $window_step_y}]
      if {hypot($dx, $dy) <= $search_radius} {
        lappend candidates [list [expr {$centre_x + $dx}] [expr {$centre_y + $dy}] [expr {hypot($dx, $dy)}]]
      }
    }
  }

  set best {}
  foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate window_x window_y
    set left [expr {$window_x - $window_w / 2}]
    set nearby {}
    foreach box $placed_boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 > $left && $x0 < $left + $window_w && $y1 > $window_y - $search_h - $row_height && $y0 < $window_y + $search_h + $row_height} {
        lappend nearby $box
      }
    }
    set best [fill_window $cells $left $window_y $nearby]
    if {[llength $best] > 0} {
      break
    }
  }
  if {$best eq {}} {
    error "spare cluster $index near ([format {%.1f %.1f} $site_x $site_y]) has no room within 60 um"
  }

  set min_x {}
  set max_x {}
  set min_y {}
  set max_y {}
  foreach inst $cells spot $best {
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed_boxes [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]]
    set min_x [expr {$min_x eq {} ? $x : min($min_x, $x)}]
    set min_y [expr {$min_y eq {} ? $y : min($min_y, $y)}]
    set max_x [expr {$max_x eq {} ? $x + [[$inst getMaster] getWidth] : max($max_x, $x + [[$inst getMaster] getWidth])}]
    set max_y [expr {$max_y eq {} ? $y + $row_height : max($max_y, $y + $row_height)}]
  }

  set place_x [expr {($min_x + $max_x) / 2.0 / $unit_per_um}]
  set place_y [expr {($min_y + $max_y) / 2.0 / $unit_per_um}]
  puts [format "SPARES: cluster spare_%d at %.3f %.3f (%.2f x %.2f um), %d gates, %d flops, tie, for %s" \
    $index $place_x $place_y [expr {($max_x - $min_x) / double($unit_per_um)}] [expr {($max_y - $min_y) / double($unit_per_um)}] \
    $gates $flops_per_cluster $serves]
  puts $report [format "%-10s %9.3f %9.3f %6d %6d  %s" spare_$index $place_x $place_y $gates $flops_per_cluster $serves]
  incr total_gates $gates
  incr total_flops $flops_per_cluster
  incr index
}
close $report
puts "SPARES: $index clusters, $total_gates gates, $total_flops flops"
