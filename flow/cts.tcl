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

# SRAM CLOCK GATES
# Each SRAM is clocked through the clock gate of its wrapper. The gates leave the clock nets here,
# move to their SRAM's clock pin and join the tree after it is built, at a planned arrival.
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] has no clock gate on its clock pin"
  }
  # Free rows can lie tens of microns from an SRAM's pin, and an x1 gate would break the clock
  # slew limit over that wire.
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  lassign [lrange [[$inst findITerm clk] getAvgXY] 1 2] pin_x pin_y
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  set pin [$gate findITerm CLK]
  lappend sram_gates $gate [$pin getNet]
  $pin disconnect
}
puts "CTS: [expr {[llength $sram_gates] / 2}] SRAM clock gates taken off their clock nets"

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
foreach {gate root} $sram_gates {
  if {$root eq $clk_net} {
    lassign [$gate getLocation] x y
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
# Gates taken off clk rejoin the tree below the root.
set taken {}
foreach {gate root} $sram_gates {
  lappend taken $gate [expr {$root eq $clk_net ? $root_net : $root}]
}
set sram_gates $taken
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

# SRAM CLOCK ARRIVAL
# The macros need 50 ps of hold on every input at every corner. Clocked at the registers' depth,
# their pins took five or more hold buffers each, so each gate is fed from higher up the tree,
# through a copy of a tree buffer placed at the gate. The buffer is chosen per SRAM so that its pin
# sees the clock sram_lead ahead of the registers' mean at the fast corner:
# with 27 ps of clock-to-output, 8 ps of uncertainty and about 10 ps of derate on the unshared
# clock paths, a lead of 35 ps meets hold at FF from almost any register without delay cells.
set sram_lead 35.0
set unit [$block getDbUnitsPerMicron]

proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|thermal_sensor)} [get_property $cell ref_name]] || [get_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc sram_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins [[$iterm getInst] getName]/clk]
    }
  }
}

# Gates within 30 um of each other share one feed: a copy of a tree buffer, placed beside it and
# fed from its input net, then repeaters at most 50 um apart up to the group. Any buffer of the
# tree, the root buffer among them, can feed a group, and the one chosen is that whose input's
# arrival plus what the chain, the gate and the wires add comes nearest the target. That sum is
# first estimated as 60 ps and 0.34 ps/um of chain, and then taken from what the last pass measured.
proc tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match sram_clkbuf_* [$inst getName]]} {
        continue
      }
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

proc group_centre {gates} {
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
}

proc chain_length {source gates} {
  lassign [$source getLocation] source_x source_y
  lassign [group_centre $gates] group_x group_y
  return [expr {(abs($group_x - $source_x) + abs($group_y - $source_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc attach_group {name gates source} {
  set block [ord::get_db_block]
  lassign [$source getLocation] source_x source_y
  lassign [group_centre $gates] group_x group_y
  set length [chain_length $source $gates]
  set steps [expr {max(1, int(ceil($length / 50.0)))}]
  if {$length < 30.0} {
    set steps 0
  }
  set chain {}
  set previous [[$source findITerm A] getNet]
  set span_x [expr {$group_x - $source_x}]
  set span_y [expr {$group_y - $source_y}]
  set total [expr {abs($span_x) + abs($span_y)}]
  for {set step 0} {$step <= $steps} {incr step} {
    # Along x first, then y.
    set along [expr {$steps == 0 ? $total : $total * $step / double($steps)}]
    if {$along <= abs($span_x)} {
      set x [expr {$source_x + ($span_x < 0 ? -$along : $along)}]
      set y $source_y
    } else {
      set x $group_x
      set y [expr {$source_y + ($span_y < 0 ? -1 : 1) * ($along - abs($span_x))}]
    }
    set master [expr {$step == 0 ? [$source getMaster] : [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]}]
    set buffer [odb::dbInst_create $block $master "${name}_$step"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_${step}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
    set previous $net
  }
  foreach gate $gates {
    [$gate findITerm CLK] connect $previous
  }
  return $chain
}

proc detach_group {chain} {
  foreach buffer [lreverse $chain] {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Groups by single linkage over the legalized gates.
detailed_placement
set reach [expr {30.0 * $unit}]
set groups {}
foreach {gate root} $sram_gates {
  set joined {}
  set others {}
  foreach group $groups {
    set near 0
    foreach member [lindex $group 1] {
      lassign [$member getLocation] x0 y0
      lassign [$gate getLocation] x1 y1
      if {[lindex $group 0] eq $root && abs($x1 - $x0) + abs($y1 - $y0) <= $reach} {
        set near 1
      }
    }
    if {$near} {
      lappend joined {*}[lindex $group 1]
    } else {
      lappend others $group
    }
  }
  set groups [concat $others [list [list $root [concat $joined [list $gate]]]]]
}
puts "CTS: [llength $groups] groups of SRAM clock gates"

set root_buffer [$block findInst clk_root_buffer]
set candidates {}
set index 0
foreach group $groups {
  lassign $group root gates
  set chosen [tree_buffers $root]
  if {$root eq [[$root_buffer findITerm Y] getNet]} {
    lappend chosen $root_buffer
  }
  dict set candidates $index $chosen
  dict set fixed_cost $index 60.0
  incr index
}

set wire_cost 0.34
set sources {}
set chains {}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set target [expr {[register_mean] - $sram_lead}]
  set moved 0
  set index 0
  foreach group $groups {
    lassign $group root gates
    if {[dict exists $sources $index]} {
      set source [dict get $sources $index]
      set sum 0.0
      foreach gate $gates {
        set sum [expr {$sum + [get_property [sram_pin $gate] arrival_min_rise]}]
      }
      set added [expr {$sum / [llength $gates] - [get_property [get_pins [$source getName]/A] arrival_min_rise]}]
      dict set fixed_cost $index [expr {$added - $wire_cost * [chain_length $source $gates]}]
    }
    set best ""
    set best_score 1e9
    foreach candidate [dict get $candidates $index] {
      set length [chain_length $candidate $gates]
      set arrival [expr {[get_property [get_pins [$candidate getName]/A] arrival_min_rise] + [dict get $fixed_cost $index] + $wire_cost * $length}]
      set score [expr {abs($arrival - $target) + 0.05 * $length}]
      if {$score < $best_score} {
        set best $candidate
        set best_score $score
      }
    }
    if {![dict exists $sources $index] || [dict get $sources $index] ne $best} {
      if {[dict exists $chains $index]} {
        detach_group [dict get $chains $index]
      }
      dict set chains $index [attach_group "sram_clkbuf_$index" $gates $best]
      dict set sources $index $best
      incr moved
    }
    incr index
  }
  puts "CTS: pass $pass fed $moved groups of SRAM clock gates from another tree buffer"
  global_connect
  detailed_placement
}
estimate_parasitics -placement
set mean [register_mean]
set index 0
foreach group $groups {
  foreach gate [lindex $group 1] {
    set pin [sram_pin $gate]
    puts [format "CTS: %s clock in group %d from %s through %d buffers, %+.1f ps on the register mean at the fast corner" \
      [get_full_name $pin] $index [[dict get $sources $index] getName] [llength [dict get $chains $index]] [expr {[get_property $pin arrival_min_rise] - $mean}]]
  }
  incr index
}

# SCAN CHAINS
source flow/scan_restitch.tcl

# LEGAL PLACEMENT OF THE TREE
detailed_placement
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
report_timing_summary "after the clock tree"

# Hold is padded by 2 ps only. A larger margin pads over 10,000 short pipeline paths. The kit's
# delay cells are let in for hold alone, so that a path short by 30 ps takes one cell, not three.
set hold_margin 2
repair_timing -setup -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary "after repair"
report_clock_skew
report_design_area
report_vt_share "after the clock tree"
report_endpoints $out/5_cts

write_db $out/5_cts.odb
