source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals use M2 to M7 and reach the cell pins on M1. M8 and M9 carry only the grid. Every layer
# keeps a reserve of 5% only: the platform's 25% left 6,600 cells over capacity, most of them on
# M6 where the rx_ bus crosses the STG pair, and 5% left 23, all beside macro pins.
set_global_routing_layer_adjustment M2-M7 0.05
global_route -congestion_iterations 100 -congestion_report_file $out/6_route.congestion.rpt -verbose
report_overflow $out/6_route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary "after global route"

# REPAIR ON ROUTED ESTIMATES
# The flow's timer now reads hold within a fraction of a ps of sign-off on routed wires (record of
# the hold correlation), so hold is padded here only by what detailed routing still moves, about
# 5 ps, where the full detailed route still places the buffers' wires. The design rules are
# repaired again after it.
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
repair_design
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/6_route.congestion_eco.rpt
report_overflow $out/6_route.congestion_eco.rpt
estimate_parasitics -global_routing
report_timing_summary "after repair"

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -output_drc $out/6_route.drc.rpt \
  -verbose 1
check_antennas -report_file $out/6_route.antenna.rpt

puts "ROUTE: [count_markers $out/6_route.drc.rpt] router DRC markers"

# The database is written before extraction, which drops the router's patches.
write_db $out/6_route.odb

# ROUTED TIMING
# One extraction serves both corners, since the kit has one set of rules.
file delete $out/6_route.spef
load_extracted_parasitics $out/6_route.spef "after detailed route"
report_timing_summary "after detailed route"
report_endpoints $out/6_route
report_design_area
report_vt_share "after routing"
