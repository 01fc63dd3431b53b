source flow/setup.tcl
source flow/outline.tcl
source flow/placement_units.tcl
read_db $out/1_floorplan.odb
read_sdc constraints/pheasant_iser.func.sdc

# PROVISIONAL SENSOR
# The sensor waits at mid-height against the STG pair for this trial only.
set sensor_w 24.0
set sensor_h 18.0
set halo 5.0
set stg_x0 [expr {$side_x - 2 * 33.25 - $stg_channel}]
set sensor_x [expr {$stg_x0 - $halo - $sensor_w}]
place_macro -macro_name u_thermal_sensor -location [list $sensor_x 80.0] -orientation R0
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# TRIAL GLOBAL PLACEMENT
# The trial places as the real placement will, timing-driven at the same density, so that the
# centroid it gives is the one the sensor meets at placement.
load_rc
set_layers
global_placement -timing_driven -density $::env(PLACE_DENSITY)
set centroid [placement_centroid]
puts "TRIAL: placement datapath centroid [format {%.1f %.1f} {*}[lrange $centroid 0 1]] over [lindex $centroid 2] cells"

# The keep-out's east edge abuts the STG west column; its centre follows the centroid's height.
set sensor_y [snap [expr {[lindex $centroid 1] - $sensor_h / 2}] $row_h]
set sensor_y [expr {max($halo, min($sensor_y, 168.0 - $sensor_h - $halo))}]
set file [open $out/sensor_position.tcl w]
puts $file "set sensor_x [format %.3f $sensor_x]"
puts $file "set sensor_y [format %.3f $sensor_y]"
close $file

# SPARE SITES
# Four clusters sit on the response units' cells, and the Send register of hdr_build is taken as
# its beat registers u_hdr_build.tx_data* and u_hdr_build.skid_data*, which held the Send ITT bits
# that release 1.1 changed.
set block [ord::get_db_block]
set unit_per_um [$block getDbUnitsPerMicron]
set spare_units [dict create \
  rx_parse {u_rx_parse.*} \
  place_addr {u_place_addr.*} \
  resp_ctrl {u_resp_ctrl.*} \
  hdr_build_send {u_hdr_build.tx_data* u_hdr_build.skid_data*}]
set sums [dict create]
set unit_cells [dict create]
foreach unit [dict keys $spare_units] {
  dict set sums $unit {0.0 0.0 0}
}

# Grid of windows for the spread clusters
set window_count 5
set window_w [expr {$side_x / $window_count}]
set window_h [expr {$side_y / $window_count}]
set windows [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit_per_um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit_per_um}]
  set name [$inst getName]
  dict for {unit patterns} $spare_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [dict get $sums $unit] sum_x sum_y count
        dict set sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        dict lappend unit_cells $unit [list $x $y]
        break
      }
    }
  }
  set key [expr {min(int($x / $window_w), $window_count - 1)}],[expr {min(int($y / $window_h), $window_count - 1)}]
  if {![dict exists $windows $key]} {
    dict set windows $key {0.0 0.0 0}
  }
  lassign [dict get $windows $key] sum_x sum_y count
  dict set windows $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}

# A unit's centroid can fall on a macro column between two halves of the unit, so its site is the
# unit's own cell nearest the centroid, which stands in rows.
set spare_sites {}
dict for {unit sum} $sums {
  lassign $sum sum_x sum_y count
  if {$count == 0} {
    error "no cells found for spare unit $unit"
  }
  set centroid_x [expr {$sum_x / $count}]
  set centroid_y [expr {$sum_y / $count}]
  set nearest {}
  foreach cell [dict get $unit_cells $unit] {
    set distance [expr {hypot([lindex $cell 0] - $centroid_x, [lindex $cell 1] - $centroid_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 2]} {
      set nearest [list {*}$cell $distance]
    }
  }
  lappend spare_sites [list $unit {*}[lrange $nearest 0 1]]
  puts [format "TRIAL: spare site for %s at %.1f %.1f, %.1f um from the centroid of its %d cells" $unit {*}$nearest $count]
}

# The fullest windows come first. A window with under a fifth of the mean count is mostly macro
# or notch, and a centroid within 15 um of a chosen site adds nothing.
set min_spacing 15.0
set spread_count 12
set window_list {}
set total 0
dict for {key sum} $windows {
  lappend window_list $sum
  incr total [lindex $sum 2]
}
set min_cells [expr {0.2 * $total / ($window_count * $window_count)}]
set spread 0
foreach sum [lsort -integer -decreasing -index 2 $window_list] {
  lassign $sum sum_x sum_y count
  if {$spread == $spread_count || $count < $min_cells} {
    break
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set clear 1
  foreach site $spare_sites {
    if {hypot($x - [lindex $site 1], $y - [lindex $site 2]) < $min_spacing} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend spare_sites [list spread $x $y]
    incr spread
  }
}
if {$spread < $spread_count} {
  error "only $spread of $spread_count spread spare sites found"
}

set file [open $out/spare_sites.tcl w]
puts $file "set spare_sites \{"
foreach site $spare_sites {
  puts $file [format "  {%s %.3f %.3f}" {*}$site]
}
puts $file "\}"
close $file
