# SRAM CLOCK SLEW
# Sign-off limits the slew at the registers' clock pins. The SRAM clock pins are read here on the
# same extraction at TT, against the same 60 ps.
set flow_corners {typical TT}
source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
read_spef -corner typical $out/final.spef

set over 0
set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  puts [format "SRAM CLOCK SLEW %-48s %6.1f ps" [get_full_name $pin] $slew]
  if {$slew > 60.0} {
    incr over
  }
}
puts "SRAM CLOCK SLEW: $over of [llength $pins] SRAM clock pins over 60 ps at TT"
