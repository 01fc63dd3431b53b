# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern u_thermal_sensor -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# BUMP SITES
# Flip-chip bumps on a 40 um grid for each rail, VSS offset from VDD by 20 um in both directions.
set bump_pitch 40.0
set vdd_offset 20.0
set vss_offset 40.0

# M8 and M9 carry only supplies. Each bump column and row gets a bundle of three straps at the
# layers' largest width (2 um) and their 1 um wide-metal spacing, which has a quarter of the
# resistance of the single 1.6 um strap of the first grid. VDD and VSS bundles stand 12 um apart.
set strap_m89 2.0
set m89_bundle {-3.0 0.0 3.0}
set feed_m89 1.6
source flow/sensor_supply.tcl
sensor_reserve

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
foreach shift $m89_bundle {
  foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $strap_m89 -spacing [expr {$bump_pitch / 2 - $strap_m89}] -pitch $bump_pitch -offset [expr {$vdd_offset + $shift}] -nets {VDD VSS}
  }
}
# EDGE STRAPS
# The bump grid leaves two bands far from a bump row of their own rail: the south edge, 40 um
# below the first VSS row, and the rows under the notch, 36 um above the last VDD row there. Each
# band gets its rail's M8 bundle, which the M9 straps above feed. The south bundle keeps 4 um from
# the edge, since the M7 ends of its vias broke the spacing to the M7 pins there.
foreach shift $m89_bundle {
  add_pdn_stripe -grid core -layer M8 -width $strap_m89 -offset [expr {8.0 + $shift}] -pitch $side_y -number_of_straps 1 -nets VSS
  add_pdn_stripe -grid core -layer M8 -width $strap_m89 -offset [expr {$notch_y - 5.0 + $shift}] -pitch $side_y -number_of_straps 1 -nets VDD
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# SRAM supply pins run on M4; the M5 straps that cross them carry the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# SENSOR KEEP-OUT
# Straps on M5 to M7 stop at the keep-out. The sensor's VSS comes from M8, its VDDA from its own M9 and M8 straps.
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances u_thermal_sensor -halo {5.0 5.0 5.0 5.0}
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen
sensor_draw
