source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers

# FILLER CELLS
# Each threshold flavour has its own implant layer, so gaps are filled in all three.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTING CHECK
drt::check_drc -output_file $out/final.drc.rpt
puts "FINISH: [count_markers $out/final.drc.rpt] DRC markers after fill"

# OUTPUTS
write_db $out/7_finish.odb
write_def $out/final.def
write_verilog $out/final.v

# FINAL TIMING
file delete $out/final.spef
load_extracted_parasitics $out/final.spef final
report_timing_summary final
report_endpoints $out/final
report_design_area
report_vt_share final
