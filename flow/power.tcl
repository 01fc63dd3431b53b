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
create_blockage -region [list [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] [expr {$sensor_x + $sensor_w + $halo}] [expr {$sensor_y + $sensor_h + $halo}]]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.0 -halo_width_y 1.0

# POWER GRID
source flow/pdn.tcl

write_db $out/3_power.odb
