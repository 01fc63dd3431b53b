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
