source flow/setup.tcl
source flow/timing_setup.tcl
set stage $::env(CLOCK_STAGE)
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers

# PARASITICS
# A routed stage reads the extraction that it wrote, a placed one is estimated with clock wires
# on M5 as in the tree step.
if {[file exists $out/$stage.spef]} {
  read_spef -corner slow $out/$stage.spef
  read_spef -corner fast $out/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# PIN GROUPS
# Port registers are the first registers behind every data input and the last ones ahead of
# every data output. Clock, reset and test ports are left out.
proc control_port {name} {
  foreach pattern {clk apb_pclk ts_clk rst_n apb_presetn scan_en test_mode scan_in* scan_out*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set data_inputs {}
foreach port [all_inputs] {
  if {![control_port [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![control_port [get_name $port]]} {
    lappend data_outputs $port
  }
}

set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
    dict set port_cells [get_full_name $cell] 1
  }
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set clock [get_name [get_property $pin clocks]]
  if {[regexp {^(fakeram|thermal_sensor)} [get_property $cell ref_name]] || [llength $clock] != 1} {
    continue
  }
  dict lappend groups "$clock registers" $pin
  set cell [get_full_name $cell]
  if {[dict exists $port_cells $cell]} {
    dict lappend groups "$clock port registers" $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    dict lappend groups "clk SRAM clock pins" [get_pins [$inst getName]/clk]
  }
}

# LATENCY AND SKEW
# Latency at the slow corner is the late arrival and at the fast corner the early one, derates
# included. Spread is the latest less the earliest pin of a group, and deviation the farthest
# pin from the group's mean.
proc statistics {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  set deviation [expr {max($high - $mean, $mean - $low)}]
  return [list $low $mean $high [expr {$high - $low}] $deviation]
}

set report [open $out/$stage.clock.txt w]
set header [format "%-26s %6s  %-6s %8s %8s %8s %8s %9s" Group Pins Corner "Min" "Mean" "Max" "Spread" "Deviation"]
puts $report "Clock latency at $stage (ps)"
puts $report $header
puts $header
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    lassign [statistics $pins $property] low mean high spread deviation
    set line [format "%-26s %6d  %-6s %8.1f %8.1f %8.1f %8.1f %9.1f" $group [llength $pins] $corner $low $mean $high $spread $deviation]
    puts $report $line
    puts "CLOCK: $line"
  }
}

# SRAMS AGAINST THE REGISTERS
puts $report ""
puts $report [format "%-44s %8s %8s" "SRAM clock pin" "Slow" "Fast"]
foreach pin [dict get $groups "clk SRAM clock pins"] {
  puts $report [format "%-44s %8.1f %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set sram [lindex [statistics [dict get $groups "clk SRAM clock pins"] $property] 1]
  set registers [lindex [statistics [dict get $groups "clk registers"] $property] 1]
  set line [format "SRAM clock pins against clk registers, %s corner: %+.1f ps on the mean" $corner [expr {$sram - $registers}]]
  puts $report $line
  puts "CLOCK: $line"
}
close $report

report_clock_latency
report_clock_skew
report_clock_skew -hold
