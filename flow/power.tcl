source flow/setup.tcl
source flow/outline.tcl
read_db $out/1_floorplan.odb
source $out/sensor_position.tcl

# SENSOR AND KEEP-OUT
set sensor_w 24.0
set sensor_h 18.0
set halo 5.0
place_macro -macro_name u_thermal_sensor -location [list $sensor_x $sensor_y] -orientation R0
[[ord::get_db_block] findInst u_thermal_sensor] setPlacementStatus FIRM
set keep_out [list [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] [expr {$sensor_x + $sensor_w + $halo}] [expr {$sensor_y + $sensor_h + $halo}]]
create_blockage -region $keep_out

# Rows are cut back to the keep-out's edges, so that the grid's sensor halo finds no row inside it.
proc cut_rows_around {box} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set x0 [expr {round($x0 * $unit)}]
  set y0 [expr {round($y0 * $unit)}]
  set x1 [expr {round($x1 * $unit)}]
  set y1 [expr {round($y1 * $unit)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 || [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $spacing}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $spacing
    }
    set skip [expr {($x1 - $origin_x + $spacing - 1) / $spacing}]
    if {$skip < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $spacing}] $origin_y $orient HORIZONTAL [expr {$count - $skip}] $spacing
    }
  }
}
cut_rows_around $keep_out

# The top row under the notch would have its ground rail on the die edge, out of reach of the straps.
set notch_x [expr {$side_x - $notch_w}]
set notch_y [expr {$side_y - $notch_h}]
cut_rows_around [list $notch_x [expr {$notch_y - $row_h / 2}] $side_x $notch_y]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.0 -halo_width_y 1.0

# POWER GRID
source flow/pdn.tcl

write_db $out/3_power.odb
