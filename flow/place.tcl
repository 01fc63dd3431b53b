source flow/setup.tcl
source flow/outline.tcl
source flow/placement_units.tcl
read_db $out/3_power.odb
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# DESIGN REPAIR
# Every port gets its own buffer, so port nets see a known drive and load.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Later repair removed the APB reset's port buffer, since the reset reaches only synchronizer first
# stages, so that buffer is made here if missing and kept from repair.
proc port_buffer {port} {
  foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
if {[port_buffer apb_presetn] eq ""} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net apb_presetn -buffer_name apb_presetn_buffer -net_name apb_presetn_buffered
}
set_dont_touch [get_cells [port_buffer apb_presetn]]
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $out/4_place.paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/4_place.worst.txt
report_design_area

set centroid [placement_centroid]
puts "PLACE: placement datapath centroid [format {%.1f %.1f} {*}[lrange $centroid 0 1]] over [lindex $centroid 2] cells"

write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
