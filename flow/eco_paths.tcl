# ROUTED TIMING OF THE CHANGED POINTS
# Reads the ECO's routed database and its flow extraction, and writes the worst setup and hold
# slack over the corners at each point that the patch changed (one pin a line in ECO_POINTS).
source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/7_finish.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
read_parasitics $out/final.spef

set handle [open $::env(ECO_POINTS)]
set names [split [string trim [read $handle]] \n]
close $handle
set report [open $::env(ECO_PATHS) w]
set missing 0
foreach name $names {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "ECO PATHS: no pin $name"
    incr missing
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $report [format "%s %.1f %.1f" $name $setup $hold]
}
close $report
if {$missing > 0} {
  error "ECO PATHS: $missing changed points have no pin in the layout"
}
puts "ECO PATHS: [llength $names] changed points written to $::env(ECO_PATHS)"
