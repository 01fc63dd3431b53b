# Cuts every row back to the edges of a box given in microns.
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
