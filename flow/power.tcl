source flow/setup.tcl
source flow/outline.tcl
source flow/rows.tcl
read_db $out/1_floorplan.odb
source $out/sensor_position.tcl

# SENSOR AND KEEP-OUT
set sensor_w 24.0
set sensor_h 18.0
set halo 5.0
place_macro -macro_name u_thermal_sensor -location [list $sensor_x $sensor_y] -orientation R0
[[ord::get_db_block] findInst u_thermal_sensor] setPlacementStatus FIRM
set keep_out [list [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] [expr {$sensor_x + $sensor_w + $halo}] [expr {$sensor_y + $sensor_h + $halo}]]
# Rows are cut back to the keep-out's edges, so no cell lands in it and the grid's sensor halo finds no row.
cut_rows_around $keep_out

# The top row under the notch would have its ground rail on the die edge, out of reach of the straps.
cut_rows_around [list [expr {$notch_x - 0.5}] [expr {$notch_y - $row_h / 2}] $side_x $notch_y]

# Rails of the upper-left rows would end on the notch's vertical edge, against its end-of-line rule.
cut_rows_around [list [expr {$notch_x - 0.5}] $notch_y $notch_x $side_y]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.0 -halo_width_y 1.0

# SPARES
# Spare clusters go in before global placement, fixed on free sites near the trial's spare sites.
source flow/spares.tcl

# POWER GRID
source flow/pdn.tcl

write_db $out/3_power.odb
