source flow/setup.tcl
read_db $::env(FLOW_OUT)/4_place.odb
set_layers
puts "ROUTABLE [check_routability -report_file $::env(FLOW_OUT)/crowded.rpt]"
