source flow/setup.tcl
source flow/timing_setup.tcl
read_db $out/4_place.odb
read_sdc constraints/pheasant_iser.func.sdc
load_rc
set_layers
set_dont_use $dont_use

# CLOCK WIRE ESTIMATE
# The platform prices clock wire at 51 ohm/um, almost three times M5 (19 ohm/um), where the
# trees are routed. Its value would inflate insertion delay and the buffer count.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the 32 SRAMs on a macro tree of their own, clocked well ahead of
# the registers. Their pins leave the clock nets here and join the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}
puts "CTS: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off their clock nets"

# CLOCK ROOT
# The clk pin sits low on the west edge, far from the middle of the L. A root buffer is placed at
# the centroid of the clk sinks and a trunk joins it to the pin, so that the tree below the root
# reaches the port registers of the west, south and notch edges over similar distances.
set clk_net [$block findNet clk]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
foreach {inst root} $sram_clocks {
  if {$root eq $clk_net} {
    lassign [lrange [[$inst findITerm clk] getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set root_x [expr {int($sum_x / $sinks)}]
set root_y [expr {int($sum_y / $sinks)}]

set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_root_buffer]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
foreach iterm [$root_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $clk_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $root_net
  }
}
# SRAM clock pins taken off clk rejoin the tree below the root.
set taken {}
foreach {inst root} $sram_clocks {
  lappend taken $inst [expr {$root eq $clk_net ? $root_net : $root}]
}
set sram_clocks $taken
detailed_placement
lassign [$root_buffer getLocation] placed_x placed_y
set unit [$block getDbUnitsPerMicron]
puts [format "CTS: clk root buffer for %d sinks, centroid (%.1f, %.1f), placed at (%.1f, %.1f)" $sinks [expr {$root_x / double($unit)}] [expr {$root_y / double($unit)}] [expr {$placed_x / double($unit)}] [expr {$placed_y / double($unit)}]]

# CLOCK TREES
# The clk tree is built below its root buffer, and apb_pclk and ts_clk get their own trees from
# their west-edge pins. Large buffers keep the clk tree at about 400 ps of insertion.
set tree_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  {*}$tree_options

# Port budgets follow the built tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc constraints/pheasant_iser.func.sdc

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin (25 fF) gets a buffer of its own, a copy of the nearest leaf buffer of its
# clock, fed from the same net and placed at the pin, from where legalization takes it to the
# nearest free row. The SRAM then sits at the depth of the registers, and no leaf carries an
# SRAM on top of its registers. Only leaves that drive registers count, because clock gates
# hang higher up the tree.
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc leaf_drivers {root} {
  set drivers {}
  set nets [list $root]
  for {set at 0} {$at < [llength $nets]} {incr at} {
    set net [lindex $nets $at]
    set has_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        set has_sinks 1
      }
    }
    if {$has_sinks} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [tree_cell [$iterm getInst]]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
  }
  return $drivers
}

set unit [$block getDbUnitsPerMicron]
foreach {inst root} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach driver [leaf_drivers $root] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer found under [$root getName] for [$inst getName]"
  }

  set name "sram_clkbuf_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [[$nearest findITerm A] getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  puts [format "CTS: %s clock from a copy of %s, %.1f um away" [$inst getName] [$nearest getName] [expr {$nearest_distance / double($unit)}]]
}
global_connect

# LEGAL PLACEMENT OF THE TREE
detailed_placement
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
report_timing_summary "after the clock tree"

# Hold is padded by 2 ps only. A larger margin pads over 10,000 short pipeline paths.
set hold_margin 2
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary "after repair"
report_clock_skew
report_design_area
report_vt_share "after the clock tree"
report_endpoints $out/5_cts

write_db $out/5_cts.odb
