# Static drop estimate of VDD and VSS on a stage database, to judge grid changes before routing.
# The sign-off drop analysis runs on the routed layout with the workload's activity. This estimate
# takes a flat activity instead, so its figures are compared with each other, not with the limit.
set flow_corners {typical TT}
source flow/setup.tcl
source flow/outline.tcl
read_db $out/$::env(IR_STAGE).odb
read_sdc constraints/pheasant_iser.func.sdc
set_propagated_clock [all_clocks]

# LAYER RESISTANCE
# Sheet resistance is the platform's resistance per micron times the layer's minimum width. M8
# and M9 have no figure in the platform, so they take M7's sheet resistance.
set tech [ord::get_db_tech]
set per_um {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
dict for {layer ohms} $per_um {
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance [expr {$ohms * [$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

# ACTIVITY
# A tenth of the registers' data toggles each cycle, and the clock toggles twice a cycle.
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# BUMP FEED POINTS
# Each bump site feeds the M9 straps of its net under its 16 um pad, at three points along the strap.
proc feed_file {net offset file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {[$box yMin] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
      }
    }
  }
  set handle [open $file w]
  set count 0
  for {set x $offset} {$x < $::side_x} {set x [expr {$x + 40.0}]} {
    for {set y $offset} {$y < $::side_y} {set y [expr {$y + 40.0}]} {
      if {$x > $::notch_x && $y > $::notch_y} {
        continue
      }
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > 8.0 || $high < $y - 8.0 || $low > $y + 8.0} {
          continue
        }
        foreach dy {-7.0 0.0 7.0} {
          set point_y [expr {min(max($y + $dy, $low + 0.1), $high - 0.1)}]
          puts $handle [format "%.3f, %.3f, 1.0, %s" $strap_x $point_y [expr {$net eq "VDD" ? 0.7 : 0.0}]]
          incr count
        }
      }
    }
  }
  close $handle
  puts "IR: $count feed points of $net"
}

foreach net {VDD VSS} offset {20.0 40.0} {
  feed_file $net $offset $out/$::env(IR_STAGE).$net.vsrc
  analyze_power_grid -net $net -corner typical -vsrc $out/$::env(IR_STAGE).$net.vsrc -voltage_file $out/$::env(IR_STAGE).$net.voltage.csv
}
