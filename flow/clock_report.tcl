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

# Each port register is grouped by the edge of its port as well, since the pins of an edge share
# a branch of the tree.
proc port_edge {name} {
  switch -regexp -- $name {
    {^(cmd_|cpl_|apb_)} { return west }
    {^(sgl_|pld_)} { return south }
    {^rx_} { return "notch horizontal" }
    {^tx_} { return "notch vertical" }
  }
  return other
}

set port_cells {}
foreach port $data_inputs {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      dict set port_cells [get_full_name $cell] [port_edge [get_name $port]]
    }
  }
}
foreach port $data_outputs {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      dict set port_cells [get_full_name $cell] [port_edge [get_name $port]]
    }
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
    dict lappend groups "$clock port registers, [dict get $port_cells $cell]" $pin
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

# The port-skew limit counts from the mean of every port register of the clock, so each group
# also gives its farthest pin from that mean.
set report [open $out/$stage.clock.txt w]
set header [format "%-36s %6s  %-6s %8s %8s %8s %8s %9s %9s" Group Pins Corner "Min" "Mean" "Max" "Spread" "Deviation" "From port"]
puts $report "Clock latency at $stage (ps)"
puts $report $header
puts $header
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  set clock [lindex $group 0]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    lassign [statistics $pins $property] low mean high spread deviation
    set from_port ""
    if {[dict exists $groups "$clock port registers"]} {
      set port_mean [lindex [statistics [dict get $groups "$clock port registers"] $property] 1]
      set from_port [format "%.1f" [expr {max($high - $port_mean, $port_mean - $low)}]]
    }
    set line [format "%-36s %6d  %-6s %8.1f %8.1f %8.1f %8.1f %9.1f %9s" $group [llength $pins] $corner $low $mean $high $spread $deviation $from_port]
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
