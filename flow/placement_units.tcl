# Units of the placement datapath, whose cell centroid the sensor must stay near.
set placement_units {u_rx_parse u_msg_tracker u_place_addr u_realign u_stage_buf u_axi_wr}

proc placement_centroid {} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set block [ord::get_db_block]
  set unit_per_um [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach unit $::placement_units {
      if {[string first "$unit." $name] == 0 || [string first "$unit/" $name] == 0} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cells of the placement units found"
  }
  return [list [expr {$sum_x / $count / $unit_per_um}] [expr {$sum_y / $count / $unit_per_um}] $count]
}
