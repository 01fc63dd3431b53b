# HOLD SLACK OF LISTED ENDPOINTS
# Reads the routed layout with the finish stage's extraction at the fast corner, as the ECO sets
# the timer up, and gives the hold slack of each endpoint pin named in HOLD_PINS.
set flow_corners {fast FF}
source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
read_spef -corner fast $out/final.spef

set handle [open $::env(HOLD_PINS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "HOLD $name missing"
    continue
  }
  puts [format "HOLD %s %.4f" $name [expr {[get_property $pin slack_min] / 1000.0}]]
}
